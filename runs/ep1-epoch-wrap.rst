A group's epoch past 7 and back to 0
====================================

A flip that writes only bits [2:0] of the new epoch into the group's state
word (the flip word of ``rps_bank_lookup``) passed every bench run of commit
8067145. With it planted there, the sign-off's bench passed all 10 runs of
the top's configuration and all 12 of the change's (run EP1). Bit 3 of the
stored epoch then keeps the old epoch's value, so the fault shows only after
a group's epoch goes from 7 to 8 or from 15 to 0, and the directed migration
steps took no group past three migrations. After a group's eighth migration
the fault shows at the top's ports in every word that carries the epoch: the
answers to lookups and group reads of the group, and the new epoch in its
next marker and mode change message. Every run was made at 8 threads unless
stated.

The test (EP1)
--------------

The migration run now ends with one plain group in each bank, picked as the
next group that its sweep visits, with two destinations. Each is forced to
fabric, then to egress and fabric in turn, 16 times in all. The bench writes
the next forced mode as soon as the group read after a mode change is
answered, so every visit of the group starts a migration, and the 16
migrations take 16 windows of 4,096 cycles. Each port sends a request in 10%
of cycles, 60% of them to these groups, so the reference model judges their
answers throughout the migrations. After each mode change a group
read must answer the new mode and the epoch that the bench counts, so it
reads 8 after the eighth migration and 0 after the sixteenth. The marker
sequence reaches 16.

Run EP1 ran the migration run on the base RTL and on a copy with the fault:

=====================================  ===========================  ==============================================
run                                    base RTL                     with the fault
=====================================  ===========================  ==============================================
migration, simulator, seed 1           BENCH PASS, 122,711 cycles   BENCH FAIL, 8,094 errors
migration, Verilator, seeds 1 to 9     pass, 122,692 to 126,752     fail on seeds 1 to 5 (8,005 to 8,241 errors);
                                       cycles                       seeds 6 to 9 not run
group read after the 8th migration     new mode, epoch 8            epoch 0 in all eight banks
the other 11 runs of the change's      pass                         pass (FL1)
configuration, Verilator
=====================================  ===========================  ==============================================

In the simulator's run on the fault the first error comes at cycle 85,505, a
lookup answered with epoch 0 by a group whose eighth flip had retired:

::

   ERROR cycle 85505: lookup of group 3263 on port 2 (request at 85495): mode 2 epoch 0 is not in the group's sequence (mode 2 epoch 8, 0 migrations known)
   ERROR cycle 85584: group 3263 after migration 8: mode 2 epoch 0, expected mode 2 epoch 8

The migration run of the top's configuration grew from 65,189 to 126,752
cycles in the sign-off's Verilator build, and from 4.0 to 6.2 s. All runs of the top's configuration
took 30.9 s together before and 31.2 s after, those of the change's
configuration 35.4 s before and 30.8 s after, with other work on the machine
in both, against the sign-off command's 40 s. The two change patches were
regenerated against the longer test file, and only their hunk positions and
index lines differ.

The fault in the sign-off (FL1)
-------------------------------

``tests/cases/flip_epoch_bit3.patch`` holds the fault. Each of the four
partition configurations lists it as a fault that the migration run must
catch, and the change's configurations rebuild the patched sources before the
runs. The top's configurations run the same bench on the same partition RTL
and do not list it.

Run FL1 was ``signoff run CONFIG --only faults`` on two of them:

=============================  ======  ================================================
configuration                  time    result
=============================  ======  ================================================
``signoff/rps_bank.toml``      77 s    PASS, caught by ``bench:run/test=migration``,
                                       8,178 errors
``signoff/rps_bank_eco.toml``  75 s    PASS, the same; the 11 other runs pass on the
                                       fault
=============================  ======  ================================================

Both levels' mutant draws and coverage are unchanged (CI4): top 29 of 30 and
19 of 20 (survivors 18 and 107), partition 28 of 30 and 18 of 20 (survivors
7, 17, 101 and 102), lines 100% at both levels, branches 98.5% and 97.7%.

CI trials (CI4, CI5)
--------------------

``.ci/run`` with an empty HOME on a clean clone of 958eb41 passed every step,
exit 0, in 1,060 s. The same on 4f3147d, whose commits after 958eb41 change
only documents, passed in 1,077 s (CI5).

Sign-off after the change (MS15, MS16)
--------------------------------------

``make signoff`` and ``make signoff GRADE=1ghz`` with ``--record``, each on a
clean clone of 958eb41, rebuilt every layout byte for byte: at 937.5 MHz the
partition's base bfc96dcf and change 7a8d5cf9 and the top's ac2841e5 and
fa9dbd17, at 1 GHz 3b850115, 60a8f036, 9ae84e8c and 8738e86b. Both grades'
gate-level runs passed the longer migration run on the synthesized and routed
netlists, and each partition run's faults check caught the planted fault.

=========================  ==========================================  ==========================================
figure                     937.5 MHz (MS15, 50 min)                    1 GHz (MS16, 52 min)
=========================  ==========================================  ==========================================
partition                  S37: SIGNOFF PASS, 29 checks with faults,   S39: SIGNOFF PASS, 29 checks with faults,
                           +37.3 / +10.3 ps                            +18.3 / +10.0 ps
top                        S38: SIGNOFF PASS, 29 checks, +54.9 /       S40: SIGNOFF PASS, 29 checks, +24.5 /
                           +10.0 ps, 454.0 mW                          +10.1 ps, 482.9 mW
recorded figures           the same rows as S33 and S34                the same rows as S35 and S36
flat timing                T23: +41.9 / +10.0 ps, spreads 35.5 and     T24: +13.7 / +10.1 ps, spreads 51.8 and
                           42.5 ps                                     44.8 ps
scan exception, budgets    SX11 passes; BT23 gives BT21's tables       SX12 passes; BT24 gives BT22's tables
project checks             every step passed                           every step passed
=========================  ==========================================  ==========================================

The verdicts, from the runs' logs (the clones have no lock folder, so the
lock check judged nothing there; ``signoff lock`` passes in the project):

::

   MS15  PASS  faults       1 of 1 items passed, 51 s
   MS15  SIGNOFF PASS rps_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   MS15  PASS  gatesim      24 of 24 items passed, 879 s
   MS15  SIGNOFF PASS rps_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   MS16  PASS  faults       1 of 1 items passed, 52 s
   MS16  SIGNOFF PASS rps_bank_1ghz_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, record
   MS16  PASS  gatesim      24 of 24 items passed, 816 s
   MS16  SIGNOFF PASS rps_top_1ghz_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record

The mutant draws and coverage of all four runs are those of MS13 and MS14,
with the same survivors. The hand-off views were not made again, since no
layout changed.

Not run
-------

* The marker sequence has 5 bits and wraps from 31 to 0 at a group's 32nd
  migration. A group starts at most one migration in a window of at least
  4,096 cycles, and every run is shorter than 32 windows, so no run shows a
  fault in that wrap.
* The bench does not override parameters, so the epoch steps ran with one
  spine stage only.
* The fault entry of the 1 GHz base configuration has not run, since only
  ``make signoff BASE=1`` runs that configuration whole.
