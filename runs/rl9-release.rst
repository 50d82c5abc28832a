Release 1.4: the change signed off
==================================

These runs sign off the change of release 1.4, the dropped-acknowledgment
count cleared by a group read of field 3 (interface specification, section
Dropped acknowledgments), made in metal only on each grade's base (runs ME3
and ME4, record "Spare flops off the clock trees, and the budget split read
as the sign-off reads"). Every run was made at 8 threads.

The top's frozen check (S28)
----------------------------

``signoff run signoff/rps_top_eco.toml --record`` on the project's build of
31e4538 read SIGNOFF FAIL with two failed checks:

* frozen: the sign-off refuses a start that is the final layout itself. The
  top's changed DEF is its base's byte for byte (run MO2), so the check has no
  pair of layouts to compare.
* levels: the partition had no sign-off run of its own in that build, so the
  top's run could not take the partition's GDS as judged. Its power then
  counted no partition (12.1 mW), so its record rows were dropped.

::

    ERROR frozen       0 of 1 items passed, 16 s
            error run: frozen.start is the final layout itself
    FAIL  levels       0 of 1 items passed, 0 s
            fail rps_bank: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL rps_top_eco (not signed off): 28 passed; failed: frozen, levels; not applicable: antenna, rebuilt, faults, record

Every other check passed, with setup +53.3 ps and hold +10.0 ps, the base's
figures (S24). Commit 5d7209a takes the ``[frozen]`` section off both
grades' top configurations of the change. The top's frozen check is
therefore not applicable in the runs below; the project's metal-only check
of the top (``make check_metal_only BLOCK=rps_top``), which every ``make
signoff`` of the change runs, compares the two layouts instead, and the
partition, where the change is, keeps its frozen check.

The change's sign-off at 937.5 MHz (MS11, S31, S32)
---------------------------------------------------

``make signoff THREADS=8 SIGNOFF_OPTIONS=--record SIGNOFF_RUN=MS11`` on a
clean clone of 5d7209a took 104 minutes, part of them beside MS12.

* It rebuilt the base from ``rtl/`` and the change from ``eco/``, and every
  final DEF came out byte for byte as the project build's and MS10's:
  partition base bfc96dcf, partition change 7a8d5cf9, top base and change
  ac2841e5.
* The routed, changed partition was proved against the changed RTL: 1,055 of
  1,055 compare points, none open.
* S31, the changed partition: SIGNOFF PASS, 28 checks, the frozen check
  among them; setup +37.3 ps, hold +10.3 ps, 55.2 mW, the figures of S27.
* S32, the top with the changed partitions: SIGNOFF PASS, 28 checks; setup
  +53.3 ps, hold +10.0 ps, 454.0 mW. Its frozen check is not applicable.
* Every own step passed: both levels' floorplan and spare checks, the
  metal-only check of both levels, the SLVT share (4.8% and 19.1%), flat
  timing (T20), the scan exception proof (SX8), the budget split (BT20, 0
  sides over budget), scan shift through 18 chains, the four-state runs,
  the latency table (9 cycles) and the IR sum (1.70% and 2.03% against 3%).

Flat timing and the budget split repeat T17's and BT17's figures: setup
+41.9 ps at SS and hold +10.0 ps at FF, skew 53.7 and 38.9 ps, partitions'
spread 35.5 ps and the top's own 42.5 ps at SS (limits 70 and 50 ps),
insertion 444.1 ps and trunk 311.5 ps. The least sides of the split are
+35.5 ps inside setup (``ack_*`` inputs at SS), +36.8 ps outside setup (scan
outputs at SS), +18.9 ps inside hold and +13.2 ps outside hold (scan inputs
at FF). The budget tables of ``doc/budgets.rst`` equal MS11's line for line
but for the run's name.

=================================  ======================  ==================
937.5 MHz                          partition               top
=================================  ======================  ==================
clusters, cells                    26, 468                 60, 720
reach (limit 20 and 40 um)         15.6 um                 29.4 um
spares used                        31                      0
spares left                        411                     660
utilization with / without spares  55.67% / 55.04%         66.77% / 66.70%
=================================  ======================  ==================

The metal-only check of both levels, from MS11's log::

    PASS cells: 34876 in the base, 0 added, 0 removed
    PASS masters: 0 cells of another master
    PASS places: 0 cells moved, turned or of another status
    PASS pins: 173 pins, 0 changed
    PASS base layers: 17 layers below the first metal, 3104843 shapes in the base, 0 layers differ
    rps_bank_eco: 0 failed
    PASS cells: 173125 in the base, 0 added, 0 removed
    PASS masters: 0 cells of another master
    PASS places: 0 cells moved, turned or of another status
    PASS pins: 713 pins, 0 changed
    PASS base layers: 17 layers below the first metal, 19264733 shapes in the base, 0 layers differ; inside rps_bank not compared
    rps_top_eco: 0 failed

The sign-off's verdicts and the end of the make::

    PASS  frozen       7 of 7 items passed, 128 s
    SIGNOFF PASS rps_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rps_top_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    budget table: build/budget_eco/budgets.rst written for run MS11, 0 sides over budget
    PASS ir sum VDD: 1.70% (0.56% rps_bank_eco + 1.14% rps_top_eco), limit 3.0%
    PASS ir sum VSS: 2.03% (0.56% rps_bank_eco + 1.46% rps_top_eco), limit 3.0%
    signoff: every step passed

The records of S31 and S32 are in ``runs/signoff.csv`` under
``rps_bank_eco`` and ``rps_top_eco``; the partition's equal S27's.

The change's sign-off at 1 GHz (MS12, S29, S30)
-----------------------------------------------

``make signoff GRADE=1ghz SIGNOFF_OPTIONS=--record SIGNOFF_RUN=MS12`` ran on a
clean clone of 31e4538. The clone was moved on to 5d7209a while the
partition's sign-off ran, before the top's began, so the top's run read the
configuration without ``[frozen]``. The two commits differ only in the top's
sign-off configurations and the run table. The make took 113.5 minutes, part
of them beside S28.

* It rebuilt the base from ``rtl/`` and the change from ``eco/``, and every
  final DEF came out byte for byte as the project build's: partition base
  3b850115, partition change 60a8f036, top base and change 9ae84e8c.
* The routed, changed partition was proved against the changed RTL: 1,055 of
  1,055 compare points, none open.
* S29, the changed partition: SIGNOFF PASS, 28 checks, the frozen check
  among them; setup +18.3 ps, hold +10.0 ps, 58.8 mW.
* S30, the top with the changed partitions: SIGNOFF PASS, 28 checks; setup
  +24.5 ps, hold +10.1 ps, 482.9 mW. Its frozen check is not applicable.
* Every own step passed: both levels' floorplan and spare checks, the
  metal-only check of both levels, the SLVT share (3.8% and 14.2%), flat
  timing (T19), the scan exception proof (SX7), the budget split (BT19, 0 sides
  over budget), scan shift through 18 chains, the four-state runs, the
  latency table (9 cycles) and the IR sum (1.80% and 2.16% against 3%).

Flat timing and the budget split repeat T18's and BT18's figures, since the
layouts are the same: setup +13.6 ps at SS and hold +10.1 ps at FF, skew 54.4
and 39.4 ps, partitions' spread 51.8 ps and the top's own 44.8 ps at SS
(limits 70 and 50 ps), insertion 446.0 ps and trunk 298.2 ps. The budget
tables of ``doc/budgets.rst`` equal MS12's line for line but for the run's
name.

Spares of the change, as ``make check_spares`` printed them:

=================================  ======================  ==================
1 GHz                              partition               top
=================================  ======================  ==================
clusters, cells                    23, 414                 60, 720
reach (limit 20 and 40 um)         15.3 um                 27.3 um
spares used                        30                      0
spares left                        361                     660
utilization with / without spares  55.32% / 54.76%         66.76% / 66.69%
=================================  ======================  ==================

The metal-only check of both levels, from MS12's log::

    PASS cells: 33789 in the base, 0 added, 0 removed
    PASS masters: 0 cells of another master
    PASS places: 0 cells moved, turned or of another status
    PASS pins: 173 pins, 0 changed
    PASS base layers: 17 layers below the first metal, 3078558 shapes in the base, 0 layers differ
    rps_bank_1ghz_eco: 0 failed
    PASS cells: 173680 in the base, 0 added, 0 removed
    PASS masters: 0 cells of another master
    PASS places: 0 cells moved, turned or of another status
    PASS pins: 713 pins, 0 changed
    PASS base layers: 17 layers below the first metal, 19272690 shapes in the base, 0 layers differ; inside rps_bank not compared
    rps_top_1ghz_eco: 0 failed

The sign-off's verdicts and the end of the make::

    PASS  frozen       7 of 7 items passed, 127 s
    SIGNOFF PASS rps_bank_1ghz_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    N/A   frozen       the configuration freezes nothing
    SIGNOFF PASS rps_top_1ghz_eco: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    budget table: build/budget_1ghz_eco/budgets.rst written for run MS12, 0 sides over budget
    PASS ir sum VDD: 1.80% (0.59% rps_bank_1ghz_eco + 1.21% rps_top_1ghz_eco), limit 3.0%
    PASS ir sum VSS: 2.16% (0.60% rps_bank_1ghz_eco + 1.56% rps_top_1ghz_eco), limit 3.0%
    signoff: every step passed

The records of S29 and S30 are in ``runs/signoff.csv`` under
``rps_bank_1ghz_eco`` and ``rps_top_1ghz_eco``. The lock check is not
applicable in a clone outside the project folder.

Hand-off of the 1 GHz change (H8)
---------------------------------

``make handoff ECO=1 GRADE=1ghz THREADS=4`` on MS12's build wrote each
level's GDS, LEF, timing views, netlist, extraction and constraints by mode
and corner, and read them back in a fresh timing session for each mode and
corner, in 22 minutes. Every figure came back at S29's and S30's::

    PASS rps_bank func setup SS: +18.3 ps read back, +18.3 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
    PASS rps_bank func hold FF: +10.0 ps read back, +10.0 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
    PASS rps_bank shift setup SS: +1627.7 ps read back, +1627.7 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
    PASS rps_bank shift hold FF: +10.0 ps read back, +10.0 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
    PASS rps_top func setup SS: +24.5 ps read back, +24.5 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
    PASS rps_top func hold FF: +10.1 ps read back, +10.1 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
    PASS rps_top shift setup SS: +3590.2 ps read back, +3590.2 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
    PASS rps_top shift hold FF: +10.1 ps read back, +10.1 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
    handoff: every read-back passed

Hand-off of the 937.5 MHz change (H9)
-------------------------------------

``make handoff ECO=1 THREADS=4`` on MS11's build, in 22 minutes, read every
view back at S31's and S32's figures. The partition's setup reads +37.3 ps
against the sign-off's +37.2 ps, whose report holds 0.03725 ns: the two lie
less than 0.05 ps apart::

    PASS rps_bank func setup SS: +37.3 ps read back, +37.2 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
    PASS rps_bank func hold FF: +10.3 ps read back, +10.3 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
    PASS rps_bank shift setup SS: +1678.1 ps read back, +1678.1 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
    PASS rps_bank shift hold FF: +10.3 ps read back, +10.3 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
    PASS rps_top func setup SS: +53.3 ps read back, +53.3 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
    PASS rps_top func hold FF: +10.0 ps read back, +10.0 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
    PASS rps_top shift setup SS: +3619.5 ps read back, +3619.5 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
    PASS rps_top shift hold FF: +10.0 ps read back, +10.0 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
    handoff: every read-back passed

Release runs (RL9 to RL12)
--------------------------

On MS11's build, after its make had ended, ``signoff run
signoff/rps_bank_eco.toml -j 8 --release`` (RL9, 25 minutes) and ``signoff
run signoff/rps_top_eco.toml -j 8 --release`` (RL10, 50 minutes) each wrote
into a folder of their own. Both read SIGNOFF PASS with the release bars; the
record check compared their figures with S31's and S32's rows::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rps_bank_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rps_top_eco: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

On MS12's build, ``signoff run signoff/rps_bank_1ghz_eco.toml -j 8
--release`` (RL11, 25 minutes) read SIGNOFF PASS, its record compared with
S29's rows::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rps_bank_1ghz_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Later, on the same build, ``signoff run signoff/rps_top_1ghz_eco.toml -j 8
--release`` (RL12, 56 minutes; the checkout unchanged at c5ca362, whose
layout flow, constraints and sign-off configurations are 5d7209a's) read
SIGNOFF PASS, its record compared with S30's rows. Setup +24.5 ps, hold
+10.1 ps, 482.95 mW, as in S30::

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rps_top_1ghz_eco: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Its mutation check kept the same two survivors as RL10 (survivors 18 and
107; README, section Known misses and limits), and its design rule check ran
on 240 of the die's 1,197 windows, as RL10's did. With RL12 both levels of
both grades have passed with ``--release``, and release 1.4 is complete.
