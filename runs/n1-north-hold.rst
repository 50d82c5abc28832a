Hold repair at the north end
============================

After release 1.0 the top's north-end inputs (``fabric_load``, ``ack_valid``,
``ack_data``, ``marker_ready`` and ``mode_ready``, 218 endpoints) kept 25.7 to
69.1 ps of hold slack at FF in the sign-off's timing, against the ECO's margin
of 10 ps. N1 and N2 rerun the top's ECO, final and GDS stages on the routed
database of release 1.0, which the rebuild reproduced exactly. The floorplan,
routing and constraints are unchanged.

Chain
-----

We followed ``fabric_load[16]`` through its four hold cells to
``u_load_monitor.link_load[16]`` at FF. The ECO's view is its database and
extraction read as ``flow/eco.tcl`` reads them (both corners, constraints read
again on the extracted arrivals). The sign-off's view is OpenROAD on the
sign-off's own layout and extraction with the committed constraints, which
gives the same slack as its ``slack`` check.

=========================================  =====  ========
point at FF, ps                            ECO    sign-off
=========================================  =====  ========
reference pin clock arrival (input delay)  208.6  216.7
``input10682/Y`` (port buffer)             229.1  236.8
``hold16544/Y`` (HB3)                      259.2  266.4
``hold16545/Y`` (HB4)                      294.0  300.8
``hold17672/Y`` (HB1)                      307.3  313.9
``hold18725/Y`` (HB1), data arrival        320.0  326.5
clock at ``link_load[16]/CLK``             263.1  278.2
uncertainty                                10.0   10.0
clock reconvergence pessimism              0.0    0.0
library hold time                          -4.5   -4.5
slack                                      +51.4  +42.8
=========================================  =====  ========

Both read the same constraints and derates (0.95 early, 1.05 late). Two
differences remain:

- Reference pin. The port delays count from the register nearest the mean
  clock arrival. With both corners loaded the ECO picks
  ``response_port[1].u_reorder_buffer.buffer_entry[6].data[16]``, while the
  sign-off, which times FF alone, picks
  ``u_foot_delay0.register_stage[2].stage_data[2]``, 8.1 ps later.
- Extraction. The router's own extraction reads the clock trunk faster than
  the sign-off's OpenROAD extraction. The north-end leaf arrives 15.1 ps
  later in the sign-off, and ``u_bank1/clk`` 9.9 ps later.

The views therefore differ by 8.6 ps on this chain, in the sign-off's
disfavour, and neither explains the padding. The ECO's own timing also kept
the chain 41 ps over its margin.

Cause
-----

The padding comes from the hold repair. On the routed extraction the chain
started at -47.9 ps and needed 57.9 ps. The functional repair first added HB3
and HB4 (63.7 ps), which met the margin. A later pass of the same call added
``hold17672``, and the shift mode's repair (by the cell's number) added
``hold18725``, both to an end that already met the margin. The router's hold repair keeps slack in hand by
default and goes on padding ends that meet the margin. Run again with its
verbose table, the functional repair reached a worst hold slack of +12.4 ps
at iteration 10 of 24 and still added 1,316 of its 2,155 cells after that.
Every class overshot in the ECO's own timing: the lookup inputs ended at
+42.9 to +75.1 ps, and the register paths that had missed the margin at a
median of +36.8 ps. At the north end the padding was also shared, because
``mode_ready`` and ``marker_ready`` fan out to many registers.

Fix
---

- ``repair_round`` passes the router's hold options from ``tools/tools.mk``,
  which asks its hold repair to pad only the ends under the margin (N1,
  commits 2eaedd1 and 614e593). The ECO then added 659 hold cells instead of
  2,372, and its worst hold was 10.0 ps.
- N1 failed the sign-off's hold check by 0.5 ps at ``u_bank1/req_data[38]``, a
  spine register into bank 1 without hold cells. The ECO read it at +11.6 ps,
  and the sign-off's extraction of the same layout read 9.9 ps more clock
  latency at ``u_bank1/clk``. The overshoot had hidden this gap. The ECO now
  times the routed database on OpenROAD's extraction of the routed DEF, which
  ``flow/extract.tcl`` writes as the sign-off does, as it did for the hand-off
  (``route.spef``; N2, commits 728606f and 3f6e874). On the sign-off's
  parasitics the ECO's view of ``u_bank1/req_data[38]`` equals the sign-off's
  (-0.5 ps on N1's layout). The ECO's report after the repair still comes from
  the router's own extraction.

Results
-------

All figures are from the sign-off's timing (``signoff run --only slack``)
unless a row names the flow. Hold cells are instances named ``hold``. The
north-end count follows each input through its port buffer and hold cells.

=========================================  ===================  ====================  ====================
figure, ps or count                        release 1.0          N1                    N2
=========================================  ===================  ====================  ====================
hold cells in the top                      2,403                690                   707
hold cells on north-end input chains       606                  336                   326
north-end hold at FF, min / median / max   25.7 / 42.3 / 69.1   5.3 / 13.8 / 42.6     17.0 / 23.4 / 79.7
north-end setup at SS, min / median / max  44.5 / 83.6 / 147.0  92.2 / 146.4 / 214.1  25.9 / 122.4 / 186.9
top setup WNS at SS                        +17.6                +12.9                 +25.9
top hold WNS at FF                         +12.3                -0.5                  +10.0
standard cells (ECO report)                37,253               35,540                35,559
ECO hold WNS, own extraction (flow)        +12.4                +10.0                 +5.5
final report setup / hold WNS (flow)       +32.9 / +12.4        +36.3 / +1.6          +12.6 / +5.5
=========================================  ===================  ====================  ====================

The flow's rows read the router's own extraction. The final stage read it
once and kept the reference pin that the constraints had picked before
extraction, 18.7 ps earlier at FF than the sign-off's, so its port hold read
-5.1 ps on N2's layout. It now reads the extraction at each corner and the
constraints again, as the ECO does (commit ef98821, N2's column; the other
columns are the old reading). The remaining gap to the sign-off's +10.0 ps is the extraction's.

On the chain, N2 leaves HB3 and HB4 and +19.6 ps of hold at FF. Its north-end
hold floor of 17.0 ps is the margin plus the reference pin's 8 ps. Of the 218
north-end registers, 189 gained setup at SS and two behind ``marker_ready``
lost under 4 ps. The 27 behind ``mode_ready`` (the mode merge's buffer and
output word) lost from 44.5 to 143.4 ps down to 25.9 to 74.3 ps, because the
repair now pads their shared enable cone with one HB4. Before, the cells stood
behind the last gate of each path (two HB1 for ``merged_data[0]``). They stay
above the ECO's 20 ps setup margin.

Left open
---------

- The sign-off's ``timing`` group passed on N2 (8 checks, among them
  ``slack``, ``clocks`` and ``electrical``), and only ``slack`` was run on
  the layout before and on N1. No whole sign-off run was made, and flat
  timing across both levels was not rerun. Flat timing and the final report
  still read the router's own extraction of both levels.
- The partition's ECO takes both changes at its next rebuild. It was not
  rerun here.
- The hold repairs of the clock tree and routing stages, which only the
  partition uses, still keep slack in hand.
- With both corners loaded, the reference pin of the port delays is 8 ps
  early at FF against the sign-off's choice, so the inputs keep about 8 ps
  over the margin.
