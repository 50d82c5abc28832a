Kahala-RPS integration notes
============================

Kahala-RPS is the multicast replication-point selector of the chip. It is
delivered as one hard block, ``rps_top``, which contains eight hardened copies
of the partition ``rps_bank`` and 56 SRAMs. The chip places it with the
ingress pipes abutting its south edge and with the fabric scheduler and the
egress logic reached from its north edge.

The ports and their behaviour are given in the Kahala-RPS interface
specification. The floorplan, clocking and power grid are derived in the
Kahala-RPS plan. These notes give what the block needs from the chip and what
the chip gets from us. The partition stands at its 3:2 outline and the top
around it. The layout figures come from the layouts of release 1.2, which
``make signoff`` built on a clean checkout (run MS4): the clock figures from
their flat timing (run T14) and the rest from their sign-off runs (S15 and
S16). Release 1.3 rebuilt those layouts byte for byte (run MS5). The 1 GHz
grade's figures come from its own ``make signoff`` (run MS6). The budget and
clock arrival tables of both grades are the splits of release 1.4's changed
layouts (runs BT17 and BT18).

Outline and pins
----------------

The block is a rectangle of 203.04 x 564.84 um. The LEF of the hand-off is the
reference for its outline and pins.

==========  ======================================================================  ======
edge        pins                                                                    count
==========  ======================================================================  ======
south       ``clk`` (M7, at x = 101.52 um, the middle of the edge and the foot of   307
            the spine), ``rst_n``, the four lookup ports, ``scan_en``,
            ``scan_in`` and ``scan_out``
north       ``fabric_load``, marker insert, marker acknowledgment, mode change      230
east, west  none
==========  ======================================================================  ======

Signal pins are on M5 and M7 and stay within the width of the spine. The
supply pins are 88 bumps of ``VDD`` and 88 of ``VSS`` on M9 (see Power).
Signals use M1 to M7 inside the block, and M8 and M9 carry its power mesh.
The block takes every metal layer, so chip signals are routed around it.

Placement of the partitions
---------------------------

The top places the eight partitions as the plan's Top floorplan section
describes. The rules that the partition's abstract relies on are:

* Four mirrored pairs along the spine, ``u_bank0`` and ``u_bank1`` nearest
  the foot and ``u_bank6`` and ``u_bank7`` farthest.
* Even banks are placed N on the west side (x = 0.54 um) and odd banks MY
  (FN in the DEF) on the east side (x = 125.82 um). Both pin edges face the
  spine, 48.6 um apart, which is nine pitches of the top's M5 and M6 straps.
  The LEF carries ``SYMMETRY Y``.
* The pairs stand at y = 40.704, 167.04, 293.376 and 419.712 um. The pair
  pitch of 126.336 um is 658 steps of 0.192 um, the common grid of the M4 and
  M6 tracks, so the pins of both orientations meet the top's tracks.
* The partition is 76.68 x 114.48 um, so the plain channels between pairs
  are 11.856 um (the limit is 12 um). They hold no cells.
* The top cuts its rows for 1.08 um around every partition, so its pins
  stay free. Inside the partition each macro has a 0.54 um halo and a 5 um
  channel beside its pin edge.
* The partition routes on M1 to M6 and its LEF obstructs M1 to M6 over the
  whole outline. Its 171 signal pins are on M4 and M6 along the spine-facing
  edge, with ``clk`` at the middle (y = 57.24 um), and its supply pins are
  22 ``VDD`` and 22 ``VSS`` straps on M6. The top reaches the pins at the
  edge, routes over the partitions on M7 only, and uses M4 to M7 for its
  clock.

Clock
-----

``clk`` is the only clock. It runs at 937.5 MHz (1,066.6 ps) in functional use
and at 100 MHz in scan shift. It enters at the foot of the spine and runs up
the middle of the spine as a binary tree whose nodes stand midway between the
taps that they drive, so every tap sees the wire of the farthest one (plan,
section Clock). Each pair's tap is a ``BUFx24`` in the spine at the height of
the pair's ``clk`` pins (y = 98.0, 224.4, 350.7 and 476.8 um), followed by
four ``BUFx12f`` that drive both partitions of the pair. The top's own
registers hang on branches that start at the nearest tap's input and are
delayed to arrive in the same window as the partitions' flops at SS and FF.
Every clock cell of the top is SLVT, as in the partition.

From the ``clk`` pin to every flop and SRAM clock pin inside, the insertion
delay must be at most 600 ps at the slow corner, and the skew at most 100 ps
across both levels at every corner. Flat timing of the routed levels on the
sign-off's extraction in run T14 reads:

======  ===============  ========  ==========================================
corner  insertion delay  skew      latest late less earliest early arrival
======  ===============  ========  ==========================================
SS      445.1 ps         63.0 ps   113.7 ps
FF      310.7 ps         44.9 ps   79.7 ps
======  ===============  ========  ==========================================

Skew is the spread of arrivals under one derate. The last column adds the 5%
derates of both paths. Release 1.1 read 100.8 ps of skew at FF, where its
foot's registers arrived early (run T11).
The tables below give the arrival at each partition's ``clk`` pin and over
its registers, and at the registers behind the top's ports. The chip balances
its ingress pipes against the registers behind the lookup ports, and its
egress logic and fabric scheduler against those behind the north edge.

.. include:: budgets.rst
   :start-after: .. clock arrival

Reset
-----

``rst_n`` is active low and may be asserted at any time, with no timing to
``clk``. It enters only the block's two-flop synchronizer, so its release is
also free. It must be held low, with ``clk`` running, for at least the minimum
length that the specification gives under Reset. The plan derives that length.

During reset and until all banks have cleared their memories, the block takes
no request and no acknowledgment. Everything in flight is lost at reset.
Migrations then stay off for the quiet period that the specification
describes.

Port timing
-----------

The functional budgets below are the specification's, and the scan and reset
rows are our own. Each budget is the delay outside the block, counted from
the mean clock arrival at the block's port registers, with a minimum of
0 ps. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs drive 4 fF.

======================  =========================================  ===========  ==========
interface               pins                                       mode         budget
======================  =========================================  ===========  ==========
lookup ports            ``lkP_req_*``, ``lkP_rsp_*``               ``func``     425 ps
marker insert           ``marker_*``                               ``func``     535 ps
marker acknowledgment   ``ack_*``                                  ``func``     535 ps
mode change             ``mode_*``                                 ``func``     535 ps
fabric load             ``fabric_load``                            ``func``     585 ps
scan                    ``scan_en``, ``scan_in``, ``scan_out``     ``shift``    5,000 ps
reset                   ``rst_n``                                  both         one period to the
                                                                                synchronizer, no hold
======================  =========================================  ===========  ==========

Every port is registered right behind its pin, with one exception.
``marker_ready`` and ``mode_ready`` drive the enable of their output register
directly, because a registered ready would send a message twice. The chip's
ready can therefore arrive as late as its budget allows, but never after it.
The lookup responses have no ready, and the chip must take each response in
the cycle it is given. Bits that the interface specification leaves unread
(``ack_data[9:0]``) or constant (``marker_data[0]``, ``mode_data[6:0]``) have
no register.

In functional mode ``scan_en`` is held at 0, and the scan ports are timed at
half the period so that no endpoint is left open. Every load of a partition's
``scan_in`` pin is the SI pin of a chain head, which takes D while ``scan_en``
is 0, so the setup paths through those pins are declared false in that mode.
``make scan_exception`` proves it on both levels flat at SS and FF (run SX1).
Hold through them stays timed, and in shift every scan path is timed.

Partition budgets
-----------------

Every port of ``rps_bank`` is registered inside the partition, or drives the
enable of an output register there (``marker_ready``, ``mode_ready``), and
again in a spine stage or at the foot or north end of the top, so each
crossing is one register-to-register path that the partition pin splits. The
scan ports are the exception, because they connect straight to the top's own
scan ports. The partition's constraints give each port group its outside
share: a ``-max`` delay for setup and a ``-min`` delay for hold, counted from
the mean clock arrival at the partition's registers. The inside gets the rest
of the period after the 30 ps setup uncertainty. Hold budgets are given for
the fast and the slow corner, and the sign-off names the corner to the
constraints (``SIGNOFF_ROLE``). The typical corner and the layout stages,
which load both corners at once, take the fast corner's budgets.

``make budget_table`` reads the budgets from the partition's constraints,
times both levels flat on their extracted parasitics at SS and FF in both
modes, and splits every partition pin of every instance at its budget. Each
side is timed as the sign-off's timer times its own level. A ``-max`` delay
counts from the partition's mean late register arrival and a ``-min`` delay
from its mean early one, for inputs and outputs alike. The top's derates make
the early and late arrivals at a partition's ``clk`` pin differ (26.3 ps at
FF in bank 0 on the layouts of MS2). An input's launch is moved by that
spread, which is charged to the top. The top's timer takes back the part of
it that the crossing's two clock paths share, as reconvergence pessimism, so
the outside of each pin is credited with the spread at the last pin of the
trunk that the top's register behind it and the partition's ``clk`` pin
share, as the top's timer does. Setup
is tabled at SS, hold at FF and SS, and setup at FF is judged as well. The
target fails when a side is over its budget.

The split has these limits:

* An input's inside is timed with the transition that the top delivers, not
  with the ``BUFx4`` driver of the partition's constraints, so it can read
  above the partition's own timing (design review, row R29).
* The credit for a pin is the least over the top's registers behind it. The
  scan pins, which meet the top's scan ports, get none.
* That the two sides of a pin add up to the flat path's slack was not checked
  pin by pin in release 1.2.
* The typical corner is not split.

We derived the budgets in two steps. Run BT4 timed MS2's layouts against a
uniform split (590 ps outside, a hold bound of 0 ps, and 5,000 ps in shift)
and moved each group's budget until both sides kept the same margin. Run BT6
repeated this on the layouts built with those budgets (run R4), with the
outputs taken in the sign-off's sense and hold read at both corners. Each
``-max`` and each fast-corner ``-min`` was again set for equal margins,
rounded to 5 ps. Where the fast-corner ``-min`` left an output's outside short
at SS, the slow corner got its own ``-min``, set for equal margins there. The
table gives BT6's slacks at the first step's budgets, and the budgets of the
second step:

.. table:: Worst slack each side at the first step's budgets, and the budgets of the second step, ps (run BT6)

   ==============  ===  ========  =========  ==========  ==========  ===========  ==========  ==========  ===========  ===========
   group           dir  setup in  setup out         max  hold in FF  hold out FF      min FF  hold in SS  hold out SS       min SS
   ==============  ===  ========  =========  ==========  ==========  ===========  ==========  ==========  ===========  ===========
   request          in    +184.7     +132.4  650 to 675       +17.7         +8.1  -15 to -35       +77.5        +70.1   -15 to -35
   response        out    +209.1     +170.1  595 to 615       +29.6         +6.9  -15 to -25       +89.3        -48.9   -15 to -85
   release          in    +211.4     +174.3  640 to 660       +18.1        +13.4  -15 to -30       +78.8        +68.3   -15 to -30
   ``slot_req``    out    +300.9     +207.0  580 to 625       +32.0        +24.2  -15 to -20       +94.5        -30.6   -15 to -80
   ``init_done``   out    +227.0     +184.1  600 to 620       +55.8        +31.2  -15 to -25      +140.2        -30.4  -15 to -100
   ``load_index``   in    +155.1      +73.8  725 to 765       +33.8        +51.7    -5 to +5       +90.9       +140.1     -5 to +5
   ``marker_*``     in    +155.7      +81.7  590 to 625       +36.0        +42.3  -20 to -15      +110.8       +108.8   -20 to -15
   ``marker_*``    out    +136.0       -1.1  705 to 775       +30.3         +1.3  -15 to -30       +91.2        -30.0   -15 to -75
   ``ack_*``        in     +80.8      +69.7  685 to 690       +32.0        +21.0  -15 to -20       +98.3        +62.1   -15 to -20
   ``ack_*``       out    +105.2     +102.1  765 to 765       +53.5        +38.8     +5 to 0      +118.4        +66.1    +5 to -20
   ``mode_*``       in    +161.2      +85.7  605 to 645       +42.0        +53.9  -20 to -15      +120.0       +135.3   -20 to -15
   ``mode_*``      out    +105.2      +60.6  720 to 740       +32.5         +1.5  -15 to -30       +94.8        -27.0   -15 to -75
   scan             in     false      false  590 to 590       +14.9        +43.0    0 to +15       +55.0       +115.9     0 to +15
   scan            out     +93.5      +28.6  800 to 830       +49.8         +1.4  +10 to -15      +104.4         +4.5   +10 to -40
   reset            in    +224.4     +185.1  615 to 635       +21.8        +16.6  -15 to -30       +91.3        +73.5   -15 to -30
   ==============  ===  ========  =========  ==========  ==========  ===========  ==========  ==========  ===========  ===========

Run BT7 split the layouts rebuilt with these budgets (run R5). Every side met
but the outside hold of the request, release and reset inputs at FF (-0.5,
-0.2 and +3.1 ps). The partition's repair had left those inputs some 25 ps
of inside hold, and the top's repair stops once the partition's view is met,
so the top's side can't gain what the partition gives away. Those three
budgets were lowered by 15, 15 and 10 ps to the figures above, which asks the
partition to hold them instead (run BT8, every side met). Once the top's hold
repair stopped padding ends that already met its margin (runs N1 and N2), the
request and release inputs fell to -2.1 and -9.4 ps outside again (run BT9),
which showed that a budget alone does not hold the top to its share.
Release 1.1's ECO therefore repaired hold with 35 ps of uncertainty at the
partitions' ``clk`` pins, a figure set from one layout, and kept +1.1 ps of
outside hold on the request inputs at FF (run BT10).

Since release 1.2 the top repairs against the budgets themselves. The
partition's abstract stage writes a second fast timing view in which each
input's hold check is its budget: the early arrival of its reference
register inside the partition, plus its ``-min`` delay, less the 10 ps of
hold uncertainty that the top adds again (32.36 ps at the ``clk`` pin for the
request inputs, 82.36 ps for the scan inputs). The top's ECO times the
partitions at FF on that view and adds no uncertainty of its own, so it pads
each input to its share as the split counts it, and no further. With the top's
branches at the taps (section Clock) and the split's reconvergence credit,
run BT13 found every side met with no budget moved. The least margins were
+16.9 ps of outside setup on the far banks' scan outputs and +18.3 ps of
outside hold on the scan inputs. Release 1.2's split (run BT14) met every side
with +18.7 ps or more.

Release 1.4 moved two shares of the 937.5 MHz grade. Its spare cells changed
the top's repairs, and the far banks' scan outputs fell 4.5 ps short outside
(run MS7). Part of that was the split's own reading. It took the top's port
delays as the layout tool's timer does, with the reference register's early
arrival under an output's ``-max`` delay, and read every path into a top
port about 40 ps short of the sign-off at SS. The split now resolves the port
delays as flat timing does. Before that was found, run TR2 had moved the scan
outputs' share from 830 to 865 ps by the rule above (-4.7 ps outside, +63.3 ps
inside), and it stays there. On the next layout bank 0's ``ack_ready`` fell
12.1 ps short outside, on its 700 ps path to the spine's acknowledgment count,
with +147.3 ps inside (run SP3), and its share moved from 765 to 845 ps. Note
that the top's repair sees the partition's real timing views and not these
shares, so an outside share is met only by the margin that the top's layout
happens to leave. Bank 0's ``ack_ready`` read between -12.1 and +149.2 ps
outside over five layouts of the same RTL and budgets.

* The migration outputs need 660 to 710 ps outside. ``marker_valid``
  feeds the north end's count of markers on the way, which counts at the
  bank's handshake, and ``ack_ready`` and ``mode_valid`` feed the count and
  ready logic of their spine buffers, which stand 0.3 of the way from the
  north end, 250 to 320 um above pair 0's pins. Both shares fit, so the top's
  RTL and floorplan stay as they were.
* At the slow corner the top's registers behind the outputs are clocked up
  to 65 ps later than the partition's registers, with the derates of a
  slower tree, so the outputs hold 40 to 100 ps past the mean early arrival
  there, against 0 to 30 ps at the fast corner.
* The scan outputs connect straight to the top's scan ports, whose own
  budget of 533 ps is outside the partition too. In shift the tester's half
  period is outside as well, so the scan ports' outside takes three quarters
  of the shift period. The functional ports keep half of it in shift, and
  their hold budgets are those of the functional mode, whose paths they are.
* The setup paths into the scan inputs are false in the functional mode
  (section Port timing). The partition still times them against 590 ps.
* The budget view holds only the inputs' hold to their budgets. The top
  repairs the outputs' hold against the partition's own clock-to-output
  arcs, at FF and at SS, where the partition's own view stands, and ``make
  budget_table``, which is part of ``make signoff``, checks the top's share
  of every group on the final layouts (design review, row R38).
* The budgets' constraints state the hold budgets once, for both modes, in
  ``constraints/rps_bank.hold.sdc``, and each budget line names the run that
  set it.

The tables below are those of the 937.5 MHz grade.

.. include:: budgets.rst
   :start-after: .. begin of the 937.5 MHz grade's tables
   :end-before: .. clock arrival

The target fails, and leaves the tables as they were, when a session can't
run, and it fails after writing them when a side is over its budget. In run BT1, on an earlier layout, a missing partition extraction, and one cut after 1,999 of
its 13,201 nets, failed every session.

1 GHz speed grade
-----------------

The block is also delivered as a 1 GHz grade: the same RTL, outline, pins
and floorplan, closed at a 1.000 ns period. ``make GRADE=1ghz`` builds it,
into ``build/rps_bank_1ghz/`` and ``build/rps_top_1ghz/``, with its own
constraints (``constraints/*_1ghz.*.sdc``) and sign-off configurations
(``signoff/*_1ghz.toml``). Its functional port budgets are the 937.5 MHz
grade's times 0.9375, because the blocks around ours keep their share of the
cycle:

======================  ===========  ==========
interface               mode         budget
======================  ===========  ==========
lookup ports            ``func``     399 ps
marker insert           ``func``     502 ps
marker acknowledgment   ``func``     502 ps
mode change             ``func``     502 ps
fabric load             ``func``     549 ps
scan                    ``func``     500 ps
scan                    ``shift``    5,000 ps
reset                   both         one period to the
                                     synchronizer, no hold
======================  ===========  ==========

The partition's setup budgets were split again at the new period. Run SV1
timed release 1.2's layouts at 1.000 ns, and each group's outside share moved
by half the difference of the two sides' slacks, to the nearest 5 ps. On the
first 1 GHz layouts (run G1A) the scan outputs' outside fell short and their
share moved from 795 to 825 ps. The scan inputs keep the 937.5 MHz budget
times 0.9375, because their setup paths are false at the top. Hold does not
depend on the period, so both grades take the hold budgets of
``constraints/rps_bank.hold.sdc``. The macro power at the full lookup rate
scales with the clock (4.27, 3.2 and 1.07 mW), and the IR limits are those of
the 937.5 MHz grade.

.. include:: budgets.rst
   :start-after: .. begin of the 1 GHz grade's tables
   :end-before: .. clock arrival

Power
-----

==============  ================================  ============================================
level           layers                            pins
==============  ================================  ============================================
``rps_bank``    M1, M2 rails, M5, M6 straps       22 ``VDD`` and 22 ``VSS`` straps on M6
``rps_top``     M1, M2 rails, M5, M6 straps over  88 bumps of ``VDD`` and 88 of ``VSS`` on M9
                its own rows, M7 to the
                partitions' M6 pins, M8 and M9
                mesh over the die
==============  ================================  ============================================

The top's straps are those of the plan's Power section: M7 every 10.8 um
over the top's own rows and every 2.16 um across each partition, M8 (1.6 um) every 8.4 um and M9 (2.0 um) every 25.2 um. The bumps
stand every 50.4 um along every other M9 strap, staggered between the
rails.

For the IR analysis each partition draws, at the full lookup rate:

=====================================  ==========================================
item                                   per partition
=====================================  ==========================================
2 x 256x64 at 4 mW                     8 mW
4 x 128x64 at 3 mW                     12 mW
1 x 32x46 at 1 mW                      1 mW
logic (estimate)                       15 mW
total (estimate)                       36 mW, about 51 mA at 0.7 V
measured on the workload, TT           55.2 mW (run S15); 452.5 mW for the
                                       block (run S16)
=====================================  ==========================================

The logic figure is the plan's estimate. The sign-off's figure comes from the
workload's activity at the typical corner. The SRAM power is an assumed figure, not a characterized one.

The static IR drop limit of 3% per rail is shared between the two levels,
because their drops add. It is measured from the bumps, and the chip's own
drop up to them must be budgeted by the chip.

=============  =======  ==========================================================
level          share    measured, VDD and VSS
=============  =======  ==========================================================
``rps_top``    2%       1.14% and 1.46% (run S16)
``rps_bank``   1%       0.56% and 0.56% (run S15)
total          3%       1.69% and 2.03% (``scripts/ir_sum.py``, run MS4)
=============  =======  ==========================================================

Lookup latency
--------------

.. include:: latency.rst
   :start-line: 5

Hand-off views
--------------

``make handoff`` builds the views of both levels from their final
databases, each into a ``handoff`` folder under that level's build folder,
and then reads them back. ``rps_top`` is the block that the chip places. The
views of ``rps_bank`` are for flat timing across both levels.

===========  ==============================================  ==============================================
view         ``build/rps_top/handoff/``                      ``build/rps_bank/handoff/``
===========  ==============================================  ==============================================
GDS          ``rps_top.gds``, with the partitions merged     ``rps_bank.gds``
LEF          ``rps_top.lef``                                 ``rps_bank.lef``
Liberty      ``rps_top_slow.lib``, ``rps_top_fast.lib``,     ``rps_bank_slow.lib``, ``rps_bank_fast.lib``,
             ``rps_top_typical.lib``                         ``rps_bank_typical.lib``
netlist      ``rps_top.v``, with the partitions as cells     ``rps_bank.v``
SPEF         ``rps_top_slow.spef``, ``rps_top_fast.spef``    ``rps_bank_slow.spef``, ``rps_bank_fast.spef``
SDC          ``rps_top.MODE.CORNER.sdc``                     ``rps_bank.MODE.CORNER.sdc``
===========  ==============================================  ==============================================

The modes are ``func`` and ``shift``, and the corners ``slow`` (SS at 0.63 V
and 100 C) and ``fast`` (FF at 0.77 V and 0 C). None of these views is
committed. Every view and figure of these notes is rebuilt by one target:

=====================================================  ======================================
view or figure                                         make target
=====================================================  ======================================
hand-off views of both levels, with their read-back    ``make handoff``
partition LEF and timing views for the top             ``make abstract BLOCK=rps_bank``
GDS of one level                                       ``make gds BLOCK=...``
flat setup, hold, insertion delay and skew             ``make flat_timing``
partition budgets and clock arrival tables             ``make budget_table``
lookup latency table                                   ``make latency_table``
scan chains through both levels                        ``make scan_shift``
sign-off figures, power and IR drop of each level      ``make signoff``
layout pictures                                        ``make doc_pictures``
=====================================================  ======================================

Each Liberty view is written in a session of its own corner, from
constraints without the driving cell on ``clk``. With both corners loaded,
the fast view would get the slow clock to output. The arcs from ``clk`` are
tables over the transition at that pin, so the chip's own driver sets them.
The SPEF files are extracted from the routed DEF in the way the sign-off
extracts it. The kit has one set of extraction rules, so the slow and fast
files hold the same parasitics, and the corners differ only in their
Liberty views.

Standalone constraints
~~~~~~~~~~~~~~~~~~~~~~

Our constraints count every port budget from the mean clock arrival at the
level's registers, and they take that arrival from a Tcl procedure of the
sign-off command, which the chip does not have. The procedure names the
register clock pin nearest the mean at the corner as the reference pin of
each port delay. A timer then adds the pin's late arrival to a ``-max`` delay
and its early arrival to a ``-min`` delay. Timers read a reference pin
differently (at the top, the layout tool's timer took the early arrival for
``-max`` output delays too, 65 ps earlier), so the hand-off writes plain SDC
from the final database for each mode and corner, with the arrival added into
each delay as a number. The header of each file names the pin and its
arrivals, and both modes take the same pin at a corner. For example, a
budget of 535 ps on ``marker_ready`` becomes a ``-max`` input delay of
535 ps plus the reference pin's late arrival. The ``rst_n`` bound has no
reference pin and is written as it stands. The files in ``constraints/`` stay
the ones that the flow and the sign-off read.

Read-back
~~~~~~~~~

``make handoff`` ends by reading each level's handed-off netlist, SPEF and
SDC, and at the top the partition's handed-off Liberty and LEF, in a fresh
timing session for each mode and corner. Setup at the slow corner and hold
at the fast one must come within 2 ps of the figures in the level's sign-off
report, and the target fails on a larger difference, on a view that can't be
read, on a cell without a timing view and on constraints that source another
file. The read-back does not cover the typical corner, for which no SPEF or
SDC is handed off, nor the top's own Liberty and LEF, which the chip reads in
place of the top's netlist.

Run H1 read the views of the earlier two-column layout back against the
sign-off runs S6 (partition) and S8 (top), within 0.9 ps in every mode. The
views of release 1.0's layouts matched the sign-off runs S11 and S12 exactly in
run H2, with the constraints written and read back by OpenROAD, and again in
run H3 after the port-delay parser was shared. The views of release 1.1 are
read back in run H4.

Estimates
---------

The SRAMs have typical views only (0.7 V, 25 C), which every corner reuses
with a 10% derate. All timing figures that rest on them are estimates,
including the arcs of both Liberty views that pass through a macro and the
flat timing of the SRAM paths. The ASAP7 kit has no layout for these macros,
so the GDS holds each SRAM as an empty cell under its LEF outline. The SRAM
power used for IR analysis is an assumed figure, not a characterized one.

Sign-off
--------

``make signoff`` rebuilds both levels from a clean checkout to GDS and runs the
sign-off command on ``rps_bank`` and on ``rps_top``, then the project's own
scripts (the partition's equivalence proof, scan shift, four-state reset
check, flat timing, the scan exception proof, the partition budgets and the
targets that the command doesn't measure). Each level's report lands in
``build/signoff/rps_bank/`` and ``build/signoff/rps_top/``. The block is signed
off when both levels give SIGNOFF PASS and the scripts pass. Until then each
miss is listed in ``signoff/pending`` with its figure.

The run is outside CI. Tool versions and the tool that runs each step are
listed in ``tools/``.

Runs S6 and S8 gave SIGNOFF PASS at both levels on the earlier two-column
layout. On the layouts of release 1.0 ``make signoff`` on a clean checkout
(run MS2) gave SIGNOFF PASS at both levels (runs S11 and S12), and every
project check passed. On the layouts of release 1.1, built with the partition
budgets of this version, ``make signoff`` on a clean checkout (run MS3,
commit 771691a, 63 minutes at 8 threads) gave SIGNOFF PASS at both levels
(runs S13 and S14), and every project check passed, the budget split and the
scan exception proof among them. On the layouts of release 1.2, with the
clock balanced at both corners and the top's hold repair held to the budgets,
``make signoff`` on a clean checkout (run MS4, commit 8e0aaee, 78 minutes at
8 threads) gave SIGNOFF PASS at both levels (runs S15 and S16), and every
project check passed, skew at both corners among them. For release 1.3,
``make signoff SIGNOFF_OPTIONS=--release`` rebuilt the 937.5 MHz grade's
layouts byte for byte and passed with the release bars (run MS5, runs S17 and
S18), and ``make signoff GRADE=1ghz`` gave SIGNOFF PASS at both levels of the
1 GHz grade (run MS6, runs S19 and S20), each with every project check
passed. The 1 GHz grade's reports land in ``build/signoff/rps_bank_1ghz/``
and ``build/signoff/rps_top_1ghz/``.
