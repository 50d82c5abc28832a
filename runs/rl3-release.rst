Release 1.1
===========

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record`` ran on a clean checkout
of commit 771691a (run MS3) and took 63 minutes. It rebuilt both levels from
their RTL, read SIGNOFF PASS on the partition (S13) and on the top with its
eight partitions (S14), wrote both levels' figures into ``runs/signoff.csv``,
and passed every project check:

.. code-block:: text

   SIGNOFF PASS rps_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rps_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   EQUIVALENCE PASS: 1055 of 1055 compare points proved, none open
   PASS SS     func  setup WNS, ps                      12.3   limit >= 0.0
   PASS FF     func  hold WNS, ps                       10.1   limit >= 0.0
   PASS SS     func  skew, ps                           83.1   limit <= 100.0
   budget table: build/budget/budgets.rst written for run BT1, 0 sides over budget
   scan shift: 18 chains, 3937 cycles at 10000 ps, pattern seed 1
   PASS latency table: 9 cycles on every bank and port, limit 11
   PASS ir sum VSS: 2.03% (0.56% rps_bank + 1.46% rps_top), limit 3.0%
   signoff: every step passed

``make signoff`` labels its budget table BT1 by default. Its session files were
turned into ``doc/budgets.rst`` as run BT11, and its flat timing and scan
exception proof are runs T10 and SX3. The final DEFs of both levels are byte
for byte those of runs R8 and BT10, built at the same commit and thread count
in the working build.

==============================  ================  ================
figure                          S11, S12 (1.0)    S13, S14 (1.1)
==============================  ================  ================
partition setup, hold           +110.1, +12.6 ps  +50.4, +10.3 ps
top setup, hold                 +17.6, +12.3 ps   +32.0, +10.1 ps
flat setup SS, hold FF          +22.6, +10.0 ps   +12.3, +10.1 ps
insertion, skew at SS           485.2, 61.1 ps    495.1, 83.1 ps
top cells after the ECO         37,253            35,464
partition cells after the ECO   12,635            12,461
SLVT share, partition and top   4.6%, 14.2%       5.0%, 14.1%
top mutants, control            17 of 20          19 of 20
sides over budget               11 (BT4)          0 (BT11)
==============================  ================  ================

Flat timing of 1.0 read the router's own extraction and the top's port delays
in the router's sense; 1.1's reads the sign-off's extraction in the sign-off's
sense, so the two columns differ in method as well as layout. The partition's
setup moved from its migration outputs to an internal adder path into the
state buffer as its port budgets tightened.

Release runs
------------

Commit 420286f is tagged ``v1.1``. Its changes after 771691a touch only the
README, the notes, the run records and ``runs/signoff.csv``. On a checkout of
the tag, with MS3's build, ``signoff run signoff/NAME.toml --release`` ran at
each level in turn:

.. code-block:: text

   SIGNOFF PASS rps_bank: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rps_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The record check compared each level's figures with the rows that MS3 wrote
into ``runs/signoff.csv`` and found them equal. ``make handoff`` then wrote
every view of both levels from the same build and read them back in
OpenROAD (run H4):

.. code-block:: text

   PASS rps_bank func setup SS: +50.4 ps read back, +50.4 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
   PASS rps_bank func hold FF: +10.3 ps read back, +10.3 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
   PASS rps_top func setup SS: +32.0 ps read back, +32.0 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
   PASS rps_top func hold FF: +10.1 ps read back, +10.1 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
   (the shift mode alike)
   handoff: every read-back passed

The partition's handed-off constraints carry each corner's own hold budgets.
The typical corner's views were written but not read back.
