Spare flops off the clock trees, and the budget split read as the sign-off reads
==================================================================================

Run MS7 left two of the base's own checks failed at 937.5 MHz: flat timing's
partitions' spread (77.9 ps against the plan's 70 ps share) and the scan
outputs' outside setup (-4.5 ps). These runs trace both and rebuild the base
of both grades. They were made at 8 threads, on commit 45a8b75 with the
changes named (TR2, SP2, SP3) and on 85cbe2e (SP4).

Partition spread (TR2, SP2)
---------------------------

The partition's own tree had widened, not the top's. Each bank's skew in flat
timing rose from 61.0 ps (MS5, release 1.3) to 73.5 ps (MS7), and its latest
flop from 445.1 to 470.3 ps. The 22 spare flops were sinks of the tree
builder. They have no paths, but they moved its clusters, and the latest
sink became ``u_migration.gen_entry[11].count[2]``.

Run TR2 built the tree without them and then hung each spare flop on the
leaf net whose buffer stands nearest. In the project's builds that buffer
stands 1.1 to 34.9 um from the flop (SP4, SP3).

=====================================  ==========  ==========  ==========
partition, 937.5 MHz                   MS5 (1.3)   MS7         TR2
=====================================  ==========  ==========  ==========
own skew after routing, ps             77.5        89.1        51.4
flat: partitions' spread at SS, ps     63.0        77.9        36.0
flat: skew at SS, ps                   63.0        77.9        51.7
flat: setup WNS at SS, ps              +10.0       +53.6       +40.7
=====================================  ==========  ==========  ==========

The same change at the top hung nine spare flops on the one leaf of a
17-register branch among the spine's stages (``clknet_0_clock_branch2_registers``)
in the project's build (run SP2). They arrived at up to 455.2 ps, 8 ps past
the top's other registers, and flat timing failed the top's own spread at
58.7 ps against 50 ps. The top's spare flops now get branches of their own at
the taps (12 to 19 flops each), delayed to the registers' aim like every
other branch. The top's clock stage then adds 279 delay buffers, against 270
in MS7.

Scan outputs' budget (TR2, SP3, SP4)
------------------------------------

The top's own timing met the far banks' scan outputs by more than 100 ps, so
the shortfall lay in the split. Its figures differed from a session that
resolves the top's port delays as flat timing does by about 40 ps on every
path into a top port. ``scripts/budget_timing.tcl`` read the top's
constraints with their reference pins unresolved, and the layout tool's
timer then takes the reference register's early arrival under an output's
``-max`` delay, where the sign-off takes the late one. Flat timing, the ECO
and now the split resolve them alike. The top's repair of the far banks' scan
wires had also changed with the spare cells, from eight SLVT buffers
(229 ps, MS5) to six LVT ones (259 ps, TR2).

Before the reading was found, TR2's figures (-4.7 ps outside, +63.3 ps inside)
moved the scan outputs' share from 830 to 865 ps by the rule of the
integration notes, half the difference to the nearest 5 ps. The next layout
(SP3) met that but read bank 0's ``ack_ready`` 12.1 ps short outside, with
+147.3 ps inside. Its path at the top runs 700 ps from the south end to the
acknowledgment count of the spine's first stage, and its share moved from 765
to 845 ps. The 1 GHz grade met every side on its first layout (SP3) and keeps
its budgets.

Base layouts (SP4, SP3)
-----------------------

============================  ====================  ====================
flat timing                   937.5 MHz (SP4)       1 GHz (SP3)
============================  ====================  ====================
setup WNS at SS, ps           +42.0                 +13.6
hold WNS at FF, ps            +10.0                 +10.1
insertion delay at SS, ps     444.1                 446.0
skew at SS / FF, ps           53.7 / 38.9           54.4 / 39.4
partitions' spread, ps        35.5 (limit 70)       51.8 (limit 70)
top's own spread, ps          42.5 (limit 50)       44.8 (limit 50)
middles apart, ps             -14.7 (within 20)     -6.0 (within 20)
trunk at SS, ps               311.5 (limit 335)     298.2 (limit 335)
budget split                  every side met        every side met
final DEFs, partition / top   bfc96dcf / ac2841e5   3b850115 / 9ae84e8c
============================  ====================  ====================

Unresolved, SP4's split read the scan outputs 4.8 ps short. Resolved, they
keep +36.7 ps outside and +56.2 ps inside. The top's own spread has the least
share left at both grades, 7.5 and 5.2 ps.

Spare cells and the change on the rebuilt base (ME3, ME4, MO2)
--------------------------------------------------------------

The partition's placement changed with its budgets and clock, so its squares
of logic and its clusters changed too. ``make check_spares`` on the final
layouts, and the change made again by the same script (``make gds ECO=1``):

=========================================  ====================  ====================
figure                                     937.5 MHz             1 GHz
=========================================  ====================  ====================
partition clusters, cells                  26, 468               23, 414
partition reach, um (limit 20)             15.6                  15.3
partition utilization, with / without      55.67% / 55.04%       55.32% / 54.76%
top clusters, cells                        60, 720               60, 720
top reach, um (limit 40)                   29.4                  27.3
top utilization, with / without            66.77% / 66.70%       66.76% / 66.69%
change: spares used, left (partition)      31, 411 (ME3)         30, 361 (ME4)
change: nets, wire added                   61, 902.5 um          60, 665.1 um
change: WNS base to change, ps             36.1 to 36.1          16.7 to 16.7
change: hold WNS, ps                       10.5                  10.6
least setup slack through a changed net    +100.1 ps             +46.6 ps
router violations                          0                     0
own proof against the changed RTL          1,055 of 1,055        1,055 of 1,055
top: spares used, left                     0, 660                0, 660
=========================================  ====================  ====================

The stage's own timing reads its extraction of the routed base. The top takes
the changed partition's views and keeps its base layout: its changed DEF is
the base's byte for byte at both grades (ac2841e5, 9ae84e8c). The partition's
changed DEFs are 7a8d5cf9 and 60a8f036. ``make check_metal_only`` passed at
both levels of both grades (MO2): no cell added, removed, moved or of another
master, the pins unchanged, and 17 layers below the first metal equal.

The sign-off's frozen, structure and proof checks alone (``signoff run
--only frozen,structure,equiv``) passed on both grades' changed partitions
(PF1, PF2): no cell added, removed, resized or moved, 63 and 61 nets
rerouted, and the partition proved against the changed RTL. A partial run
signs nothing off. The change's whole sign-off is still to run.

Flat timing and the budget split of both levels with the change, in the
project's build (``make flat_timing budget_table ECO=1``), met every figure at
both grades:

=====================================  ====================  ====================
flat timing of the change              937.5 MHz (T17)       1 GHz (T18)
=====================================  ====================  ====================
setup WNS at SS / FF, ps               +41.9 / +248.3        +13.6 / +220.0
hold WNS at SS / FF, ps                +24.7 / +10.0         +24.1 / +10.1
skew at SS / FF, ps                    53.7 / 38.9           54.4 / 39.4
partitions' spread at SS, ps           35.5                  51.8
top's own spread at SS, ps             42.5                  44.8
budget split                           every side met        every side met
                                       (BT17)                (BT18)
=====================================  ====================  ====================

Base sign-off at 937.5 MHz (MS8, S23, S24)
------------------------------------------

``make signoff BASE=1 SIGNOFF_OPTIONS=--record`` on a clean clone of 85cbe2e
took 86 minutes. It rebuilt both final DEFs byte for byte as SP4's
(bfc96dcf, ac2841e5) and signed off the base:

* S23, the partition: SIGNOFF PASS, 27 checks, setup +38.6 ps, hold +10.3 ps,
  55.2 mW.
* S24, the top: SIGNOFF PASS, 28 checks, setup +53.3 ps, hold +10.0 ps,
  453.9 mW.
* Every own step passed: the proof against the RTL, the floorplan and spare
  checks of both levels, the SLVT share (4.8% and 19.1%), flat timing, the
  scan exception proof, the budget split (every side met), scan shift of 18
  chains, the four-state runs, the latency table and the IR sum (1.70% and
  2.03% against 3%).

Their records replace MS7's rows in ``runs/signoff.csv``. The lock check is
not applicable in a clone outside the project folder.

Base sign-off at 1 GHz (MS9, S25, S26)
--------------------------------------

``make signoff BASE=1 GRADE=1ghz SIGNOFF_OPTIONS=--record`` on a clean clone
of 500abee, whose flow and constraints are 85cbe2e's, took 89 minutes. It
rebuilt both final DEFs byte for byte as SP3's (3b850115, 9ae84e8c):

* S25, the partition: SIGNOFF PASS, 27 checks, setup +16.7 ps, hold +9.8 ps,
  58.8 mW.
* S26, the top: SIGNOFF PASS, 28 checks, setup +24.5 ps, hold +10.1 ps,
  482.9 mW.
* Every own step passed, as in MS8: SLVT 3.8% and 14.2%, every side of the
  budget split met, scan shift of 18 chains, and an IR sum of 1.80% and
  2.16% against 3%.

Their records replace release 1.3's 1 GHz rows in ``runs/signoff.csv``. The
verdicts of MS8 and MS9, as the sign-off printed them::

    SIGNOFF PASS rps_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rps_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS rps_bank_1ghz: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rps_top_1ghz: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    budget table: build/budget_1ghz/budgets.rst written for run MS9, 0 sides over budget
    signoff: every step passed

The change's sign-off at 937.5 MHz, stopped (MS10, S27)
-------------------------------------------------------

``make signoff SIGNOFF_OPTIONS=--record`` on a clean clone of 814a2c0 rebuilt
the base and applied the change. The partition's base and changed final DEFs
came out byte for byte as the project build's (bfc96dcf, 7a8d5cf9), and so
did the top's (ac2841e5). The changed partition then read SIGNOFF PASS
(S27, 28 checks, the frozen check among them: setup +37.3 ps, hold +10.3 ps,
55.2 mW)::

    PASS  frozen       7 of 7 items passed, 100 s
    SIGNOFF PASS rps_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The top's sign-off run was stopped 20 minutes in, at the end of the working
session, with every check that had finished passed. The top's verdict and
the own steps of ``make signoff`` were not reached, so the change is not
signed off at either grade. S27's record is in ``runs/signoff.csv``.

Random run with seed 1 (SD1)
----------------------------

``+test=random +seed=1`` fails in the project's simulator with 437 errors on
the base sources and 432 on the change's. Seeds 2 and 3 pass on both. The
first error is at cycle 13197, a lookup of group 434 held after its last
acknowledgment. Bank 2 started that group's migration at cycle 13016 with
destination set 0x0890AEB9. At cycle 13060 a group write gave the group
0x0890A6F6, which has the same number of destinations, and the marker came
out at cycle 13066. The reference model takes the last set written before the
marker whose count matches, so it acknowledged the wrong destinations. The
RTL dropped those acknowledgments, as it must, and the group stayed held to
the end of the run. The sign-off's bench draws another sequence from the same
seed (148 markers against 161) and passes. No project target runs
``random`` in the simulator. The model is not mended in release 1.4 (design
review, row R53).

CI trials (CI2, CI3)
--------------------

``make tool_check`` and ``make ci THREADS=4`` with an empty HOME on a clean
clone passed every step: in 47.5 minutes on 45a8b75 (CI2) and in 49.5 minutes
on 07610df, after the clock, budget and constraint changes (CI3).

Commit ba4b548 lets the partition's memory clock pins and spare flops share
one search for the nearest leaf. Both grades rebuilt from it to the same
clock databases and final DEFs (RF1), so MS8's and MS9's figures stand.
