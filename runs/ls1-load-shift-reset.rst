Load shift reset and the memories' derate in flat timing
========================================================

Two faults were found in release 1.4 by reading it against the interface
specification and the requirements (design review, rows R55 and R56). The
load shift stage reset to another value than ``LOAD_SHIFT``, and the flat
sessions timed the partitions' memories at the cells' 5% derate. The first
is mended in metal only at the top, as a second change on the base, and the
second in the flat sessions' scripts. Every run was made at 8 threads unless
stated.

The load filter after a reset (LR1)
-----------------------------------

``u_load_shift_stage`` carries ``LOAD_SHIFT`` from the configuration decoder
to the load monitor. Its stages came from the control pipeline, which reset
every stage to 0, while the register resets to 3. The monitor's sixteen
per-link copies of the shift have no reset and follow the stage, so they
held 0 when the monitor left reset. The first filter step then used a shift
of 0 and set each average to its sample, and from there a shift of 3 leaves
it in place. A load of 207 held across a reset gave an index of 207, where
the specification's filter from 0 settles at 206.

The control pipeline now takes a reset value, and the load shift stage
resets to 3 (``eco/load_shift_reset.patch``). We read every other stage and
copy that carries a configuration value across the spine or into a bank:

* the banks' copies of the global registers (``rps_bank_config``) reset to
  the decoder's reset values;
* the load index stages of each pair and the banks' ``load_level`` copy
  carry the filter's output, which resets to 0 with the filter;
* the other control stages carry valid, release and status bits.

None has the fault.

The testbench's new run ``load_reset`` holds link 3 at 255 for 1,500 cycles
and at 207 from then on, resets the block for 8 to 27 cycles with the load
held, writes ``QUIET_PERIOD`` 0, ``HYSTERESIS`` 1, ``PACKET_THRESHOLD`` 0,
``BYTE_THRESHOLD`` 0xFFFFF, ``LOAD_THRESHOLD`` 207 and ``WINDOW_LOG2`` 12, and
sends one 64-byte lookup of a fresh group of fanout 6 in every bank about
150 cycles before its visit. It computes the index from the specification's
formula from 0, and the index that the filter would have kept through the
reset, and fails when the two give one decision. Each bank's marker must
carry the mode that the index from 0 gives. Eight forced groups per bank
find the sweep's phase first, since the specification leaves it free after
a ``WINDOW_LOG2`` write.

Run LR1 ran it in the simulator on release 1.4's RTL with the new testbench
(a) and on the change (b), and built both in Verilator:

=====================================  ========================  ==========================
run                                    release 1.4's RTL (a)     with the change (b)
=====================================  ========================  ==========================
``load_reset``, seeds 1 to 40          BENCH FAIL on every seed  BENCH PASS on every seed
``load_reset``, Verilator, seeds 1-3   fail, 16 errors each      pass
``load_reset``, ``SPINE_STAGES`` 2     fail, 16 errors each      pass (seeds 1 to 3)
``reset``, ``config``, ``random``      not run                   pass (``random +seed=2``)
=====================================  ========================  ==========================

::

    ERROR cycle 6725: bank 0 group 448: marker new mode 2, expected 1 for index 206 against LOAD_THRESHOLD 207
    ...
    ERROR cycle 6729: bank 7 group 447: marker new mode 2, expected 1 for index 206 against LOAD_THRESHOLD 207
    BENCH FAIL 16 errors in test load_reset

The 16 errors are the eight markers' modes and the reference model's
rejection of each. The two-stage runs used a scratch copy of the testbench
with ``rps_top #(.SPINE_STAGES (2))``, in which the ``latency`` run reads
11 cycles as it should; that copy is not part of the project. The reference
model has no load filter. It takes the load's part of each decision from a
hint that a directed run gives, so a random run can't judge a filter fault.

The change in metal only (ME5, ME6)
-----------------------------------

Each of bits 0 and 1 of the stage registers a NOR of the register's inverted
output and the inverted spine reset. ``eco/rps_top.tcl`` takes a spare NAND
of the same inverted bit and a spare inverter's running reset, and gives the
NAND the NOR's output net, so the stage keeps the buffers that the base's
repairs put ahead of it. Bit 2 resets to 0, as the register's bit 2 does.
The script fails when a bit is not driven by such a NOR.

=============================  ===================  ===================
figure                         ME5, 937.5 MHz       ME6, 1 GHz
=============================  ===================  ===================
spare cells used               4 (c06, c34)         4 (c40, c41)
nets changed                   10                   10
wire added                     15.7 um              92.8 um
router violations              0                    0
setup WNS, base / change       +55.7 / +55.7 ps     +26.3 / +25.5 ps
hold WNS, base / change        +10.0 / +10.0 ps     +9.8 / +9.8 ps
least setup through a change   +271.3 ps            +313.6 ps
=============================  ===================  ===================

The figures are the stage's own, on the router's extraction. The final
DEFs came out byte for byte again in MS13 and MS14 (fa9dbd17 and 8738e86b).

.. image:: ../doc/images/rps_top_eco_nets.png
   :width: 120

The memories' derate in flat sessions (TD1)
-------------------------------------------

Flat timing, the budget split and the scan exception proof read the top's
constraints, which derate every cell and net by 5%. The partition's
constraints give the three memory masters 0.90 and 1.10, since their typical
view serves every corner, but no flat session applied that. Each session now
takes the memory list and its two derate lines from the partition's
constraints of the same grade and mode, and fails unless it finds three such
lines and 56 memories. Flat timing lists the worst setup and hold slack out
of and into the memories.

Run TD1 timed the layouts with the top's change both ways, at SS and FF in
both modes:

======================================  ===============  ===============  ===============  ===============
figure                                  937.5 MHz, 5%    937.5 MHz, 10%   1 GHz, 5%        1 GHz, 10%
======================================  ===============  ===============  ===============  ===============
setup WNS at SS, functional             +41.9 ps         +41.9 ps         +13.7 ps         +13.7 ps
hold WNS at FF, functional              +10.0 ps         +10.0 ps         +10.1 ps         +10.1 ps
setup out of the memories, SS           +163.7 ps        +152.8 ps        +78.5 ps         +67.6 ps
hold out of the memories, FF            +190.8 ps        +179.9 ps        +188.9 ps        +178.0 ps
setup into the memories, SS             +84.0 ps         +84.0 ps         +104.5 ps        +104.5 ps
hold into the memories, FF              +20.6 ps         +20.6 ps         +19.9 ps         +19.9 ps
======================================  ===============  ===============  ===============  ===============

The derate lengthens the memories' clock-to-output arcs by 10.9 ps at SS
and leaves the paths into them alone, and no worst path of either grade runs
out of a memory. On release 1.4's layouts, before the top's change, the
derate moved no setup or hold figure of flat timing either. With the memory
lines taken out of the partition's functional constraints the session
stopped, as it must::

    Error: flat_timing.tcl, 84 memory derate: 1 lines of constraints/rps_bank.func.sdc name the memories, where 3 must
    FAIL SS_func: exit 1, log build/flat_eco/SS_func.log

Both changes signed off at 937.5 MHz (MS13, S33, S34)
-----------------------------------------------------

``make signoff SIGNOFF_OPTIONS=--record SIGNOFF_RUN=MS13`` on a clean clone of
b0a0a97 took 57 minutes, beside MS14.

* It rebuilt the base from ``rtl/`` and both changes from ``eco/``: partition
  base bfc96dcf and change 7a8d5cf9 as in MS11, top base ac2841e5, and the
  top's change fa9dbd17, as ME5's.
* S33, the changed partition: SIGNOFF PASS, 28 checks, the frozen check
  among them; setup +37.3 ps, hold +10.3 ps, 55.2 mW, S31's figures.
* S34, the changed top: SIGNOFF PASS, 29 checks, now with the frozen check
  (0 cells added, removed, resized or moved, 15 nets rerouted); setup
  +54.9 ps, hold +10.0 ps, 454.0 mW. The proof took the changed RTL's
  synthesis and proved 6,850 of 6,850 registers and 171 of 171 outputs, and
  its gate-level runs passed every bench run, ``load_reset`` among them, on
  the synthesized and the routed netlist.
* Every own step passed: both levels' floorplan and spare checks (the top
  used 4 spares and keeps 656), the metal-only check of both levels, the
  SLVT share (4.8% and 19.1%), flat timing (T21), the scan exception proof
  (SX9), the budget split (BT21, 0 sides over budget), scan shift through 18
  chains, the four-state runs, the latency table (9 cycles) and the IR sum
  (1.70% and 2.03% against 3%).

S32 read the top's setup at +53.3 ps, and S34 reads +54.9 ps, on
``marker_ready`` into the marker merge. The router rerouted 15 nets where the
change touched 10, and what moved the figure by 1.6 ps was not traced.
Flat timing repeats T20's figures (setup +41.9 ps at SS, hold +10.0 ps at
FF, skew 53.7 and 38.9 ps, spreads 35.5 and 42.5 ps), and the least sides
of the split are BT20's.

Both changes signed off at 1 GHz (MS14, S35, S36)
-------------------------------------------------

``make signoff GRADE=1ghz SIGNOFF_OPTIONS=--record SIGNOFF_RUN=MS14`` on
another clean clone of b0a0a97 took 57 minutes.

* Partition base 3b850115 and change 60a8f036 as in MS12, top base
  9ae84e8c, and the top's change 8738e86b, as ME6's.
* S35: SIGNOFF PASS, 28 checks; setup +18.3 ps, hold +10.0 ps, 58.8 mW.
* S36: SIGNOFF PASS, 29 checks with the frozen check (10 nets rerouted);
  setup +24.5 ps, hold +10.1 ps, 482.9 mW, and the proof of 6,850 registers.
* Every own step passed: SLVT 3.8% and 14.2%, flat timing (T22: setup
  +13.7 ps at SS, hold +10.1 ps at FF, spreads 51.8 and 44.8 ps), SX10,
  BT22 (0 sides over budget; outside setup +69.7 ps and outside hold
  +14.3 ps at their least, against BT19's +69.9 and +13.5 ps), and the IR
  sum (1.80% and 2.16%).

Both tops' synthesis now comes from the changed RTL, and the sign-off's
proof compares the routed netlist with it. It has 22,658 cells at 937.5 MHz
and 23,289 at 1 GHz, against the base's 22,560 and 22,549. The layouts
are the base's, so only the proof's reference changed.

The sign-off's verdicts and the end of each make::

    PASS  frozen       7 of 7 items passed, 166 s
    SIGNOFF PASS rps_bank_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rps_top_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    budget table: build/budget_eco/budgets.rst written for run MS13, 0 sides over budget
    PASS ir sum VDD: 1.70% (0.56% rps_bank_eco + 1.14% rps_top_eco), limit 3.0%
    PASS ir sum VSS: 2.03% (0.56% rps_bank_eco + 1.46% rps_top_eco), limit 3.0%
    signoff: every step passed

    PASS  frozen       7 of 7 items passed, 155 s
    SIGNOFF PASS rps_bank_1ghz_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rps_top_1ghz_eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
    budget table: build/budget_1ghz_eco/budgets.rst written for run MS14, 0 sides over budget
    PASS ir sum VDD: 1.80% (0.59% rps_bank_1ghz_eco + 1.21% rps_top_1ghz_eco), limit 3.0%
    PASS ir sum VSS: 2.16% (0.60% rps_bank_1ghz_eco + 1.56% rps_top_1ghz_eco), limit 3.0%
    signoff: every step passed

The records of S33 to S36 are in ``runs/signoff.csv`` under the four
``_eco`` names, and ``doc/budgets.rst`` holds BT21's and BT22's tables.

Hand-off (H10, H11)
-------------------

``make handoff ECO=1``, and the same with ``GRADE=1ghz``, ran on MS13's and
MS14's builds. Every level, mode and corner read back within 0.05 ps of the
sign-off's figures (tolerance 2.0 ps)::

    PASS rps_top func setup SS: +54.9 ps read back, +54.9 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
    PASS rps_top func hold FF: +10.0 ps read back, +10.0 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
    handoff: every read-back passed

    PASS rps_top func setup SS: +24.5 ps read back, +24.5 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
    PASS rps_top func hold FF: +10.1 ps read back, +10.1 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
    handoff: every read-back passed

Shared lookups (RF2)
--------------------

Commit 33c71ec moves the register and driver lookups, which both levels'
edits had in identical copies, into the ECO stage. Rerun on MS13's and MS14's
builds, the ECO stage of both levels wrote the same final DEFs byte for byte
(7a8d5cf9, fa9dbd17, 60a8f036 and 8738e86b) with the same spares, and flat
timing wrote the same reports at both grades.

Not run
-------

* No run with ``--release`` was made of the load shift change, and it has no
  tag.
* ``load_reset`` was not run on the base's routed netlist, so only the RTL
  runs of LR1 show it failing. On the changed top's synthesized and routed
  netlists the sign-off's gate-level runs passed it from four start states
  at both grades (S34, S36).
* ``load_reset`` with two spine stages ran on a scratch copy of the
  testbench only, since the sign-off runs the testbench as committed.
