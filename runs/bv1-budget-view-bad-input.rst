Budget view on a bad input
==========================

The abstract stage writes the partition's budget view by rewriting the hold
checks in each budgeted input's pin block of the fast timing view. Before
commit 1c2d08a it passed over a budget whose port had no pin block, so a
renamed or dropped input would have reached the top without its budget and
without a message. The view is now not written, and the stage fails with the
names of those inputs.

Run BV1 loaded the two procedures that write the view (``write_budget_view``
and ``block_end``) from flow/abstract.tcl at commit 5222582, which is
unchanged there since 1c2d08a, into a plain Tcl shell (tclsh 8.6.16). They
ran on release 1.2's fast view of the partition (``rps_bank_fast.lib``,
sha256 172b167a...) with the 81 requirements of its budget view report, once
as read and twice on a bad input. The same cases were run on the procedure
of commit c0b101f for comparison. The small harness was not committed.

=================================  ========  ==========================  ==========================
case                               budgets   c0b101f                     1c2d08a
=================================  ========  ==========================  ==========================
as read                            81        (not run)                   81 written, exit 0, view
                                                                         equal to the release's
                                                                         budget view byte for byte
invented input ``req_parity``      82        81 written, exit 0          error, exit 1, no view
``scan_in[1]`` pin block removed   81        80 written, exit 0          error, exit 1, no view
=================================  ========  ==========================  ==========================

.. code-block:: none

   case invented_port: 82 budgeted inputs, view rps_bank_fast.lib
   abstract: 1 inputs with a hold budget have no pin in rps_bank_fast.lib: req_parity
   exit 1

   case removed_pin: 81 budgeted inputs, view removed_pin.lib
   abstract: 1 inputs with a hold budget have no pin in removed_pin.lib: scan_in[1]
   exit 1

   (c0b101f) case invented_port: 81 inputs take their budget, 0 reach no register
   exit 0

Unchecked: the failure was seen in the procedure alone, not through ``make
abstract``, so the stage's exit on this error was not exercised. On release
1.2's partition, ``make abstract`` passes the check (81 of 81 inputs) and
writes the same views as before, byte for byte, at 4 threads.

The same commits gave one reader for the figures taken from the constraints
(flow/sdc_figures.tcl) and one procedure for the registers that lead a clock
branch. At 4 threads on release 1.2's databases, the partition's abstract,
the top's clock stage and the budget split's session figures came out byte
for byte as before these commits.
