Partition budgets that both sides meet
======================================

Run BT3 had split every partition pin at a uniform budget of 590 ps outside
and found 11 sides over budget: the migration outputs, the scan ports in
both modes, and four hold sides near 0 ps. The flat paths all met, so each
level leaned on the slack that the other happened to leave.

The split itself
----------------

BT3 launched an input at the partition's mean late arrival for setup and
mean early arrival for hold, and captured an output at the same senses.
The partition's own timing does otherwise. Its reference pin is launched
late for setup and early for hold, but captures an output early for setup
and late for hold, as a partition-alone report at FF shows:

.. code-block:: text

   output marker_valid, setup:  1143.9 ^ u_lookup.read_word[47]/CLK   (early arrival)
   output marker_valid, hold:     90.9 ^ u_lookup.read_word[47]/CLK   (late arrival)
   input req_data[7], hold:       77.3 ^ u_lookup.read_word[47]/CLK   (early arrival)

At the top the partition's arrivals also carry the derates of the top's
trunk, so the early and late arrivals at a partition's ``clk`` pin differ by
26.3 ps at FF in bank 0. The partition's view sees one arrival there, and
the top's timing of that view charges the spread to the top.
``scripts/budget_timing.tcl`` now times each side that way (commit 9b0766d).
The inside hold of ``req_data[7]`` in bank 0 then reads 23.2 ps, against
19.2 ps for the partition alone on the same layout. The old split read
-3.2 ps there.

The functional-mode scan inputs
-------------------------------

The top's worst path in S12 ran from ``scan_in[12]`` into bank 5 with
``scan_en`` held at 0. Flat timing showed why: every load of a partition's
``scan_in`` pin is the SI pin of a chain head, and the Liberty of the scan
flop has SI checks without a condition beside those that require SE. Left
out, no path remains. ``make scan_exception`` proves this on both levels
flat at SS and FF, and the top's functional constraints now declare the
setup paths through those pins false. Hold through them stays timed.

.. code-block:: text

   PASS SS chain heads: 16 scan flops behind 16 pins
   PASS SS max paths through the scan inputs: 0 found
   PASS SS min paths through the scan inputs: 0 found
   PASS SS control, scan_en at 1: 16 paths found
   (FF alike)

Run SX2 held ``scan_en`` at 1 instead (``SCAN_EXCEPTION_ENABLE=1``), and the
proof failed on all 16 pins at both corners.

Budgets
-------

BT4 timed MS2's layouts with the new split, the uniform 590 ps and the scan
exception in place. Each group's budget was then moved until its worst slack
over the eight positions was equal on both sides, rounded to 5 ps. The
table and the reasoning are in the integration notes, section Partition
budgets, and in the partition's constraints (commit 6957350). Both levels
were then laid out again from their constraints (run R4), and BT5 split the
new layouts:

=========================================  ==============  ===========
figure                                     BT4 (590 ps)    BT5
=========================================  ==============  ===========
sides over budget                          11              0
least setup slack, outside                 -855.8 (shift)  +19.8
least setup slack, inside                  +129.9          +72.6
least hold slack, outside                  -7.3            +8.1
least hold slack, inside                   +23.2           +14.9
=========================================  ==============  ===========

The least margins fell on the marker outputs (setup, outside) and the
request inputs (hold, outside). The top's repair follows the partition's
view, not its budgets, so the top's share is kept only because the
partition's view now asks for it. ``make signoff`` runs ``make
budget_table`` and fails when a side is over budget.

=====  ==========  ==================================  ==========
run    level       figure                              value
=====  ==========  ==================================  ==========
R4     rps_bank    setup, hold after the ECO stage     +35.3, +10.7 ps
R4     rps_top     setup, hold after the ECO stage     +23.5, +12.4 ps
TS4    rps_bank    sign-off timing groups, setup/hold  +41.8, +10.3 ps
TS5    rps_top     sign-off timing groups, setup/hold  +46.1, +12.2 ps
T8     both        flat setup SS, hold FF              +24.1, +8.5 ps
T8     both        insertion, skew                     471.8, 63.4 ps
=====  ==========  ==================================  ==========

The partition's worst setup path moved from the migration outputs to an
internal adder path into the state buffer (+41.8 ps in TS4, from +110.1 ps
in S11). Its slack changed with the placement, not with a budget. TS4 and
TS5 ran only the sign-off's timing groups (corners, parasitics, slack,
clocks, electrical, sdc, constrained, exceptions). The exception matched
paths in the top's functional mode, and nothing was left unconstrained.

The second step
---------------

A review of these runs (design review, rows R26 to R29) found that the
split took outputs in the layout tool's sense, where the sign-off's timer
adds the reference pin's late arrival to every ``-max`` delay and its early
one to every ``-min`` delay, and that hold was read at FF only. Run BT6
split R4's layouts again with outputs in the sign-off's sense, hold read at
SS and FF, and every port group split in shift as well (commit 165374b). At
SS five output groups were then short of their outside hold, by up to
48.9 ps on the response of bank 0: the top's registers behind them are
clocked up to 65 ps later, late against early, than the partition's. Every
``-max`` and fast-corner ``-min`` was set again for equal margins, and those
outputs got a slow-corner ``-min`` of their own.

Each level repairs hold against its own timing, and the next runs showed
what that does to a hold budget:

=====  ======  =======================================================  =============================
run    layout  change before it                                         least outside hold, FF
=====  ======  =======================================================  =============================
BT7    R5      BT6's budgets (working tree, not committed)              -0.5 ps, request inputs
BT8    R6      request, release and reset hold budgets 10 to 15 ps      +4.3 ps, request inputs
               lower (c659c82)
BT9    R7      the top's hold repair pads only ends under its margin    -9.4 ps, release inputs
               (N1, N2); the sign-off's extraction for the split
BT10   R8      the top's ECO repairs with 35 ps of hold uncertainty at  +1.1 ps, request inputs
               the partitions' ``clk`` pins (771691a)
=====  ======  =======================================================  =============================

The partition's repair leaves its inputs some 25 ps of hold in the split,
and a top that repairs only to the partition's view keeps no more than its
margin over that, so lowering a budget moved the partition's padding and the
top gave back as much. The extra uncertainty at the partitions' pins makes
the top pad its own side. In BT10 every side of every group meets its
budget at both corners and in both modes.

=====  ==========  ==================================  ==========
run    level       figure                              value
=====  ==========  ==================================  ==========
R8     rps_top     ECO, on the router's extraction     setup +16.3, hold +6.0 ps; 35,464 cells
T9     both        flat setup SS, hold FF              +12.3, +10.1 ps
T9     both        insertion, skew                     495.1, 83.1 ps
=====  ==========  ==================================  ==========

From T9 on, flat timing reads the sign-off's extraction of each level's final
DEF and times the top's ports in the sign-off's sense. On R6's layouts the
lookup outputs' flat hold at FF read -1.2 ps in the layout tool's sense and
+12.4 ps in the sign-off's. Skew reads 83.1 ps on the sign-off's extraction,
where the router's own read 70.0 ps on R6. The ECO's hold of +6.0 ps is on the
router's extraction, which reads the top's clock trunk 10 to 15 ps faster at
FF than the sign-off's (run N1).
