Release 1.2
===========

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record SIGNOFF_RUN=MS4`` ran on a
clean checkout of commit 8e0aaee (run MS4) and took 78 minutes, part of it
beside a CI trial. It rebuilt both levels from their RTL, read SIGNOFF PASS on
the partition (S15) and on the top with its eight partitions (S16), wrote both
levels' figures into ``runs/signoff.csv``, and passed every project check:

.. code-block:: text

   EQUIVALENCE PASS: 1055 of 1055 compare points proved, none open
   SIGNOFF PASS rps_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rps_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   PASS SS     func  setup WNS, ps                      10.0   limit >= 0.0
   PASS SS     func  skew, ps                           63.0   limit <= 100.0
   PASS FF     func  hold WNS, ps                       10.2   limit >= 0.0
   PASS FF     func  skew, ps                           44.9   limit <= 100.0
   budget table: build/budget/budgets.rst written for run MS4, 0 sides over budget
   scan shift: 18 chains, 3937 cycles at 10000 ps, pattern seed 1
   PASS latency table: 9 cycles on every bank and port, limit 11
   PASS ir sum VSS: 2.03% (0.56% rps_bank + 1.46% rps_top), limit 3.0%
   signoff: every step passed

A first run at commit dbca28d stopped after the partition's layout. The
abstract stage copies the constraints into the abstract folder without their
driving cells, and the copy's line that sources the hold budgets no longer
found its file (``couldn't read file "build/rps_bank/abstract/rps_bank.hold.sdc"``),
so the partition had no views and the top could not start. Commit 8e0aaee
writes the sourced file into the copy. The partition's views of release 1.1
then came out byte for byte, and MS4 ran from a fresh clone.

Its flat timing and scan exception proof are runs T14 and SX4. The final
DEFs are byte for byte those of run R12 (top) and release 1.1 (partition), so
T14 reads what T13 read.

==============================  ================  ================
figure                          S13, S14 (1.1)    S15, S16 (1.2)
==============================  ================  ================
partition setup, hold           +50.4, +10.3 ps   +50.4, +10.3 ps
top setup, hold                 +32.0, +10.1 ps   +25.9, +10.2 ps
flat setup SS, hold FF          +12.3, +10.1 ps   +10.0, +10.2 ps
insertion at SS                 495.1 ps          445.1 ps
skew at SS, at FF               83.1, 100.8 ps    63.0, 44.9 ps
top's hold cells                687               542
top cells after the ECO         35,464            35,047
clock delay buffers at the top  323               218
SLVT share, partition and top   5.0%, 14.1%       5.0%, 13.5%
power on the workload, TT       452.2 mW          452.5 mW
top mutants, control            19 of 20          19 of 20
least budget margin             +1.1 ps (BT11)    +18.7 ps (BT14)
==============================  ================  ================

The 1.1 column's hold cells (instances named ``hold``) were counted on run
R13, the top of 1.1 rebuilt from its tag, whose final DEF is MS3's byte for
byte. The block's power rose by 0.3 mW, in the top's own logic and clock.
The top's setup at sign-off fell from +32.0 to +25.9 ps, and flat timing's
from +12.3 to +10.0 ps on ``marker_ready`` into the marker merge, whose
input the ECO padded for hold at FF.

Release runs
------------

On MS4's checkout (commit 8e0aaee) and build, ``signoff run signoff/NAME.toml
--release`` ran at each level in turn, each into a folder of its own:

.. code-block:: text

   SIGNOFF PASS rps_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rps_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check compared both levels with the rows of S15 and S16 (RL5 and
RL6, 23.9 and 51.8 minutes).

``make handoff`` then wrote every view of both levels and read them back
against the sign-off reports of MS4 (run H5):

.. code-block:: text

   PASS rps_bank func setup SS: +50.4 ps read back, +50.4 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
   PASS rps_bank func hold FF: +10.3 ps read back, +10.3 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
   PASS rps_top func setup SS: +25.9 ps read back, +25.9 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
   PASS rps_top func hold FF: +10.2 ps read back, +10.2 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
   handoff: every read-back passed

The hand-off constraints now resolve their reference pins through the same
procedure as the timing sessions. On release 1.1's partition the four
hand-off SDC files came out as before but for ``write_sdc``'s date line.

``make budget_table BUDGET_RUN=BT14`` on the same build wrote
``doc/budgets.rst``: every side of every group meets at every position, at SS
and FF, in both modes. The least margins in the functional mode are +18.7 ps
(inside hold of the scan inputs at FF), +21.0 ps (outside setup of the scan
outputs at SS) and +23.2 ps (outside hold of the scan inputs at FF).

Run R13 rebuilt the top of release 1.1 from its tag, in a build folder of its
own beside the partition of this release, whose final DEF is 1.1's. Its final
DEF is MS3's byte for byte (md5 9437079d...), so 1.1 stays buildable from its
tag. The tags ``v1.0`` and ``v1.1`` were set again at their recorded commits
(dddc528 and 420286f), because this checkout did not carry them.

A CI trial (``make tool_check`` and ``make ci THREADS=4`` with an empty HOME) on
a clean clone of commit 8e0aaee passed in 37 minutes, beside MS4.

The layout pictures in ``doc/images`` were drawn from MS4's layouts by ``make
doc_pictures``.

What was not run
----------------

The typical corner was not split or judged for skew. No sign-off
configuration runs the partition pin bench, so partition survivors 7 and 17
and top survivor 107 still count (run M6).
