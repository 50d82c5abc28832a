First mutant run
================

M1 drew 30 mutants over all modules and 20 more in control logic from the
whole design and ran the testbench's nine runs on each. It caught 23 of the 30
(26 needed) and 15 of the 20 (14 needed).

.. code-block:: text

   fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent)
   survivor 11 (all): rtl/rps_bank_drain.sv:100: u_bank2.release_pulse[1] stuck at 1
   survivor 26 (all): ... in the logic of u_bank0.u_migration.entry_flip_retired

Most survivors sat in one bank, one port or one table entry that the directed
tests never reached: the tests used one bank where the design has eight, and
never filled an in-flight table or the pending-write buffer. The bench now
loops its directed scenarios over every bank and port, fills every bank's
in-flight table (34 migrations per bank) twice, streams group writes at the
groups the sweep is about to visit, makes decisions on exact packet counts in
every counter macro and on load patterns whose largest link moves.

M2, on the strengthened bench (commit 5b96737):

==================================  ==========  ==========
draw                                M1          M2
==================================  ==========  ==========
top, all modules (26 needed)        23 of 30    27 of 30
top, control logic (14 needed)      15 of 20    17 of 20
partition, all modules (26 needed)  not run     20 of 30
partition, control logic            not run     18 of 20
==================================  ==========  ==========

The partition's own draw still misses and stands in the pending list. Its
survivors need exact hysteresis checks, decisions on the byte threshold,
windows of 2^16 and longer with their spacing checked, and long stretches of
``mode_ready`` low. The top's three survivors are a release stuck at 1 that
the reorder buffer's one-per-cycle release hides, an inverted clock on one
entry's clock gate that loads the same data half a cycle later, and one entry's
flip-retired bit that no test has reached.

M3 (commit e09ef97) added exact hysteresis scripts over nine sweep visits
for 52 groups, decisions one byte either side of the byte threshold, a
saturated byte counter and a window of 2^16 with its visit spacing checked.
The partition's draw then caught 28 of 30 and 18 of 20, and the top's stayed
at 27 and 17. The bench's nine runs take 25.6 s together. One survivor, a
bit of the mode-change wait count that only 16 waiting answers would reach,
is believed unreachable, because a port's 16-entry reorder buffer lets at most
15 answers of one bank wait behind an older request; that is reasoning, not a
proof.
