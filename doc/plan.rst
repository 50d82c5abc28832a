Kahala-RPS plan
===============

Kahala-RPS picks the replication point (ingress, fabric or egress) of each of
the chip's 4,096 multicast groups and moves a group between points without
reordering its packets. There is one per chip, in ASAP7 at 937.5 MHz
(1.0666 ns).

We build it as a top level, ``rps_top``, around eight copies of one hardened
partition, ``rps_bank``. Each bank owns 512 groups and seven SRAMs. The top
holds the four lookup ports, the request queues, the bank arbiters and the
configuration decoder at the foot of a vertical spine. The load monitor and
the migration buses sit at its north end. The banks stand in four mirrored
pairs along the spine.

What is seen at the ports and in the registers is given in the Kahala-RPS
interface specification, which this plan does not repeat. Here we say how the
design is built, placed, clocked and powered. Figures marked as estimates come
from the plan and are replaced by measured ones as the runs come in.

Levels
------

=============  ==============================  ===================================  =====================
level          instances                       contents                             cells
=============  ==============================  ===================================  =====================
``rps_top``    one                             lookup ports, queues, arbiters,      16,000 (estimate)
                                               crossbar, reorder buffers, decoder,
                                               spine stages, load monitor,
                                               migration buses
``rps_bank``   ``u_bank0`` to ``u_bank7``      7 SRAMs, lookup and counters,        22,000 (estimate)
                                               sweep, migration engine
=============  ==============================  ===================================  =====================

The plan put the whole block at about 192,000 cells (estimate) and 56 SRAMs.
The top has no SRAM of its own. The first synthesis (run P3) gave 10,547
cells per partition, with ``MIGRATION_ENTRIES`` at 32, the most that one record
memory holds, and 22,358 at the top, or about 107,000 in all. The partition's
logic is about half its estimate, and nothing is added to reach a size. After
routing the partition holds 12,057 placed cells (run S1).

SRAMs, clock gates and the reset synchronizer are used only through their
wrappers (``rps_sram_256x64``, ``rps_sram_128x64``, ``rps_sram_32x46``,
``rps_clock_gate`` and ``rps_sync``).

Clock and modes
---------------

There is one clock, ``clk``, with one port and one constraint clock name in
every mode. All registers are reset synchronously, because no ASAP7 scan flop
has an asynchronous reset. The reset path is described under Reset below.

=========  =======================  =========================================
mode       period                   use
=========  =======================  =========================================
``func``   1.0666 ns (937.5 MHz)    functional, with ``scan_en`` held at 0
``shift``  10 ns (100 MHz)          scan shift
=========  =======================  =========================================

Speed grades
------------

The block is built in two speed grades from the same RTL, outline, floorplan
and clock plan. Each grade has its own constraints, sign-off configurations
and build folders, and ``make GRADE=1ghz`` builds the faster one. Without
``GRADE`` the 937.5 MHz grade is built, and its commands and results are those
of release 1.2.

==========================  =====================  =====================
figure                      937.5 MHz grade        1 GHz grade
==========================  =====================  =====================
``func`` period             1.0666 ns              1.000 ns
lookup port budget          425 ps                 399 ps
marker, ack and mode buses  535 ps                 502 ps
fabric load                 585 ps                 549 ps
scan ports in ``func``      533 ps                 500 ps
macro power, 256x64         4 mW                   4.27 mW
macro power, 128x64         3 mW                   3.2 mW
macro power, 32x46          1 mW                   1.07 mW
==========================  =====================  =====================

The 1 GHz grade's port budgets are the 937.5 MHz grade's times 0.9375, because
the blocks around ours keep their share of the cycle. The scan ports keep half
the period. Uncertainties, derates, corners, insertion, skew, latency, the Vt
mix, the outline and the IR limits are the same in both grades. The clock
plan's shares (Clock, Budget) do not depend on the period and hold for both
grades, and so do the hold budgets at the partition's pins.

The partition's setup budgets are split again at 1 GHz. Release 1.2's
layouts were timed flat at the new period, and each group's share was moved
so that the slack left splits equally between the two sides (run SV1). The
tables of both grades are in the partition budgets document.

Timed at 1.000 ns, release 1.2's layouts miss setup at SS by 23.6 ps flat and
7.7 ps at the top's sign-off. The partition meets its own sign-off at the new
period with 31.8 ps against the survey's budgets (the 937.5 MHz grade's times
0.9375), and nothing fails at FF. The split then leaves the marker outputs
12.8 ps inside and 13.9 ps outside, and the scan outputs 23.6 and 19.0 ps, the
two thinnest crossings. The 43 failing endpoints fall in two classes (run
SV1):

==============================================  =========  ==========  ===========================================
class                                           endpoints  worst, ps   lever
==============================================  =========  ==========  ===========================================
hold cells in setup paths (``marker_ready``,    41         -23.6       repair hold against the 1 GHz period, so
``mode_ready``, the request queues' issue)                             that no hold cell takes setup slack
the load monitor's average, an adder chain      2          -2.9        synthesis and repair at the 1 GHz period
                                                                       (cell choice, sizing and SLVT)
==============================================  =========  ==========  ===========================================

The hold cells were placed by the top's ECO at 937.5 MHz, where the paths
they pad had setup to spare. Flat timing reads the ``marker_ready`` paths at
least 15.9 ps worse than the top's own timing, in which the ECO repairs. The
ECO keeps a setup margin of 20 ps, and the grade is judged on flat timing.
The grade is therefore first built from its RTL at its own period, which
lets synthesis and every repair see the shorter cycle. No RTL change is
planned.

Built so, the grade closed in its second build, after the scan outputs'
share moved from 795 to 825 ps (runs G1A and G1B). Its release run gives
+31.5 ps of flat setup at SS, +10.2 ps of hold at FF, 47.8 ps of skew at SS
and 35.7 ps at FF, and 439.6 ps of insertion (run T16).

Parameters
----------

=====================  ============  ========  =========  ==================================================
parameter              level         range     planned    note
=====================  ============  ========  =========  ==================================================
``MIGRATION_ENTRIES``  ``rps_bank``  16 to 32  32         one 32x46 record memory holds 32 entries at most
``SPINE_STAGES``       ``rps_top``   1 or 2    1          register stages each way on the spine, all banks
=====================  ============  ========  =========  ==================================================

The requirements accept 16 to 64 in-flight entries. We stop at 32 because
one record memory per bank holds no more.

``SPINE_STAGES`` is one parameter of the top and applies to all eight banks, so
their latencies stay equal. Each added stage each way adds two cycles of
latency, so a second stage would use the two cycles of reserve.

Lookup pipeline
---------------

With one spine stage a lookup is answered 9 cycles after its request edge,
which leaves 2 cycles in reserve below the latency limit. The edges are:

=====  ==============  =====  ===============================================================
edge   stage           place  work
=====  ==============  =====  ===============================================================
0      port register   foot   request sampled when valid and ready are both 1
1      issue           foot   queue entry chosen (an empty queue is bypassed), crossbar into
                              the bank's launch register
2      spine           spine  one register stage, midway for the far pairs and near the bank
                              for the near pairs
3      bank S0         bank   input register at the partition pins
4      bank S1         bank   slot decision, SRAM address and enable into the macros,
                              in-flight table searched
5      bank S2         bank   SRAM read data, forwarding and counter bypass, ordering check,
                              answer mode and epoch decided
6      bank S3         bank   counter write, new state word into the pending-write buffer,
                              response into the output register
7      spine           spine  one register stage
8      capture         foot   response written into its port's reorder buffer by port tag and
                              sequence
9      port register   foot   ``lkP_rsp_valid`` and data, released in request order
=====  ==============  =====  ===============================================================

All banks have the same depth, so the answers of one bank come back in the
order that bank took its requests. The reorder buffers restore request order
for each port. The port budgets that fix edges 0 and 9 are given in the
integration notes.

Request queues and issue
------------------------

Each port has a four-entry request queue behind its port register. In each
cycle the foot hands out the banks' slots to the ports in a rotating priority.
The first port takes its oldest entry whose bank is free, the next port does
the same among the banks still free, and so on. The first place moves on by
one port each cycle. An entry never issues ahead of an older entry of its own
port for the same bank, so each group's requests keep their order. A request
that arrives at an empty queue and finds its bank free goes straight to the
launch register.

A bank's slot is not free to the ports while the bank is owed a bubble (see
Bubbles and register broadcasts). Configuration operations come only on port 0
and act as a barrier there, as the specification states under Lookup ports.

Issuing from the head of each queue alone leaves throughput to head-of-line
blocking. We compared the two rules with a transaction-level Python model of
the allocation, with four saturated ports and groups drawn uniformly over the
banks. The figures are estimates from that model, not measurements.

======================  ===========  ==============  ===========================
issue rule              queue        reorder buffer  lookups per cycle
======================  ===========  ==============  ===========================
head of queue only      4 entries    none needed     3.26 (estimate)
greedy, rotating        4 entries    16 entries      3.97 (estimate)
======================  ===========  ==============  ===========================

The workload run of the testbench measures the real figure against the
specification's goal.

Reorder buffer
--------------

Each port has a 16-entry reorder buffer at the foot, indexed by a 4-bit
sequence number. The port gives each accepted request the next number, the
bank returns it with the answer, and the buffer releases answers in number
order, one per cycle at most.

The wait of an entry for its bank has no bound while port 0 sends register
broadcasts (see Marker and mode change drain), so we do not size the buffer by
a worst wait. Instead the port's ready counts the answers that are outstanding
(accepted and not yet released) and falls when 16 would be outstanding. Ready
is registered, so the count includes a transfer that may happen in the current
cycle. The buffer therefore can't overflow, and a sequence number is never
reused while its answer waits.

For full rate a port must be able to keep latency plus queue depth requests
outstanding, 9 + 4 = 13 entries with one spine stage and 15 with two. The 16
entries leave 3 (or 1) for short waits at a contended bank.

Bubbles and register broadcasts
-------------------------------

A bank uses cycles in which no request reaches it for its sweep and its state
writes. When its sweep falls behind schedule or a state write waits, it asks
for an empty slot (a bubble) with one ``slot_req`` pulse per slot wanted. It
counts the pulses whose bubble has not arrived, and asks for no more than it
needs. Pulses for the sweep alone are limited to one in four cycles. A level
request would be seen for several cycles before its first bubble came back
and would win about two bubbles for each one wanted.

Each bank's arbiter at the foot gives a bubble priority over the ports. A
register write on port 0 is broadcast in one slot to all eight banks and up
the spine to the load monitor, and in that slot all arbiters grant port 0,
ahead of any bubble. An arbiter that receives a ``slot_req`` pulse in a
broadcast slot keeps it in a small count and grants the bubble in the
following cycles. The bank's count of bubbles on their way is left as it
was. The bank therefore neither misses the write nor waits for a bubble that
will not come.

A register read is answered from the decoder's master copy with the same slot
timing as a lookup. Group reads and group writes go to the group's bank like a
lookup.

Marker and mode change drain
----------------------------

The specification (Migration) lets a marker leave only after every old-mode
answer of its group has come out of its lookup port, and a mode change only
after all its hold answers. Leaving the bank is not enough. An answer can
wait in its port's reorder buffer behind older answers of the same port, and
those can wait for a saturated bank. While port 0 sends register broadcasts, which win
all arbiters, the other ports get no slot at all, so that wait has no bound.
A fixed delay after the answer leaves the bank can't cover it.

We drain by release counts instead:

* For each port P the bank counts the answers it has sent (``sent_P``).
* The foot pulses ``rsp_release[P]`` each time port P releases an answer of
  this bank, and the bank counts these pulses (``released_P``).
* A message enters the bank's outgoing queue once the answers given before it
  have left the output register, with a copy of ``sent_P`` for every port.
* The queue offers its head on ``marker_*`` or ``mode_*`` only once
  ``released_P`` has reached its copy for every port.

The comparison is for equality, kept in a sticky bit per port, so counter
wrap-around doesn't matter. A later copy only delays a message, so a message
that waits for a queue place keeps its flag and takes its copy when it enters.
Messages of one bank leave in queue order, so a mode change can't pass its
marker.

Bank pipeline
-------------

The bank's stages are named by the register that ends them. A request that
enters the input register at edge n leaves the output register at edge n+3.

=====  ========  ==========================================================================
stage  ends at   work
=====  ========  ==========================================================================
S0     n         input registers at the pins (request, acknowledgment behind a two-entry
                 buffer, ``load_index``, ``rsp_release``)
S1     n+1       slot decision, SRAM address and enable presented (the macros capture at
                 n+1), in-flight table searched by the request's group, hit registered
S2     n+2       macro read data, state word forwarding, counter bypass, ordering check
                 with a same-cycle acknowledgment, answer mode and epoch registered
S3     n+3       counter add or clear into the counter write pins, new state word into the
                 pending-write buffer, response into the output register
=====  ========  ==========================================================================

The state store serves one access per cycle. At S1 the bank gives the slot,
in this order of preference, to:

1. A request in the input register. A lookup reads state and counters, a
   group read or write reads state, and a register write updates the bank's
   copies only.
2. The oldest pending state write.
3. An internal read-modify-write, either the flip read of a done in-flight
   entry or a sweep visit that is due.

State words
~~~~~~~~~~~

The state macro is single port without a write mask, so every update is a
whole-word read-modify-write. Every read-modify-write (group write, sweep
visit with a possible migration start, flip) has the same depth. It reads at
S1, has the data at S2, builds the new word in S3 and puts it into the
pending-write buffer at the end of S3.

A state read at S2 takes the newest of three words for its group:

1. The word being built in S3 by an update of the same group.
2. The pending-write buffer's entry for the group.
3. The macro's word.

The buffer holds at most one entry per group. A new word for a group that
already has an entry overwrites that entry and keeps its place. Entries retire
in allocation order, and a retiring word leaves the buffer at the edge that
writes the macro, so no read falls between the two. Lookups and group reads
use the same forwarding, so a read sees all earlier updates, however close
together they come.

Sweep visits and flips start only when the buffer has room for their word and
for the group writes that may already be in S1 to S3. Group writes reach a
bank at most once per cycle and each waits for a slot that the bank asked
for. The buffer depth is chosen in the RTL from this bound, and an assertion
checks that it never overflows.

Counters
~~~~~~~~

Lookups and sweep visits read the counters at S1. At S2 the counter word is
bypassed from the lookup or sweep of the same group in S3 (the adder output,
or zero for a clear), and from a register that holds the last group written
and its value. The second path is needed because the register file returns
the old word when a row is read on the edge that writes it. S3 adds one packet
and the operand's bytes, saturating, or clears, and drives the write pins.

In-flight table and records
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The searchable part of each entry (valid, phase, group, old and new mode, new
epoch, marker sequence and flags for messages still to send) is held in flops.
It is searched at S1 by the request's group and by each acknowledgment. The
outstanding destinations sit in the record memory, one row per entry.

An acknowledgment reads its entry's record row and forwards into it the
newest record writes that the read data does not show yet. It then clears its
destination's bit, writes the row back and decides completion on the forwarded
set. Acknowledgments on consecutive cycles for one entry are each applied. A
migration start and an acknowledgment can't both write records in one cycle,
so the acknowledgment is held one cycle in its input buffer.

The ordering check at S2 takes the S1 hit. A held entry answers hold and a
done entry answers its new mode and new epoch. An acknowledgment that
completes the same entry in the same cycle also gives the new mode and epoch.
A migration whose destination set is empty at its start enters the done phase
at once, after its marker has been queued.

Reset
-----

The chip asserts ``rst_n`` asynchronously. The top passes it through the
two-flop synchronizer and then through three register stages to its own logic
and to each bank's ``rst_n``. The top's valid and ready registers at its pins
take it one stage earlier, so that no port transfers while the logic behind it
is in reset. Each bank registers ``rst_n`` once more before its own registers,
so the banks take the reset one edge after the top's logic. While reset is
asserted inside, each register returns to its reset value and the outputs
behave as the specification (Reset) states.

After release each bank clears its two state and four counter macros in
parallel, row by row, and then raises ``init_done``. The top keeps all
``lkP_req_ready`` and ``ack_ready`` low until all eight banks are done, so no
port accepts a transfer in reset or while the memories are being cleared.
``marker_ready`` and ``mode_ready`` are ignored in that time. The quiet period
follows.

The minimum assertion of ``rst_n`` is 8 cycles of ``clk``:

==================  ======  ===============================================================
part                cycles  reason
==================  ======  ===============================================================
synchronizer        2       the two flops behind the pin
reset pipeline      3       the register stages that carry the reset to the top's logic
                            and to each bank's ``rst_n``
spine handshakes    3       reset held inside while the spine's valid/ready stages and
                            their registered ready are cleared
total               8
==================  ======  ===============================================================

The reset reaches the top's logic five edges after the pin and the last
register, in the banks, six edges after it, while the pin is still low. The
stages delay the pulse without shortening it. The last three cycles keep the
reset asserted inside for the spine's handshakes. One asserted edge clears
each register, and the other two cover a pulse that the synchronizer catches
one cycle late. The reset run of the testbench holds ``rst_n`` for this
minimum length.

Partition floorplan
-------------------

Data enters a bank at its pins, goes through the input registers to the
address logic, out to the macros and back to the read stage, and leaves
through the output registers at the same pins. We therefore put all pins on
the long edge that faces the spine, the pipeline logic next to it, and the
macros in three columns behind the logic.

Outline
~~~~~~~

The outline is a 3:2 rectangle at 53% utilization (cells, taps and macros
over the core), fixed at RTL freeze from the measured area.

=========================================  ==========  ===========
item                                       each, um2   total, um2
=========================================  ==========  ===========
2 x ``fakeram_256x64`` (16.72 x 42.0 um)   702.2       1,404.4
4 x ``fakeregfile_128x64`` (8.36 x 33.6)   280.9       1,123.6
1 x ``fakeregfile_32x46`` (6.08 x 16.8)    102.1       102.1
macros                                                 2,630.2
cells and taps at RTL freeze (run S4)                  1,968.4
total                                                  4,598.6
core at 53% (4,598.6 / 0.53)                           8,677
=========================================  ==========  ===========

The floorplan script sizes the core from the synthesized cells at the size of
their scan twins, with the taps, at 53% and a height of 1.5 times the width.
It gives a core of 75.60 x 113.40 um and, with two rows of margin, a die of
76.68 x 114.48 um (8,778 um2), 1.49 tall for 1 wide. The width is rounded to
steps of ten sites, which leaves a core of 8,573 um2 at 53.6%; the routed
partition is 53.7% full (run F3), within the floorplan check's 3 points. The plan's first two columns were 117.6 um tall, taller
than a 3:2 outline of this area, and gave 1.68 tall for 1 wide (run S4), so
the macros now stand in three shorter columns.

Macros and pins
~~~~~~~~~~~~~~~

In the N orientation the east long edge faces the spine. All pins sit on it,
on the horizontal layers M4 and M6, with ``clk`` at its middle. The lookup pins
(request, response, release, ``slot_req``, ``init_done``, reset and
``scan_en``) take the south half, toward the foot. The migration pins and
``load_index`` take the north half. The mirrored copy keeps north and south,
so both banks of a pair see the same order. Each scan chain's ``scan_in`` and
``scan_out`` sit together at a quarter and three quarters of the height, where
the chain starts and ends (see Test).

The macros stand in three columns along the west edge. Each macro is mirrored
so that its M4 pin edge, on its west side in N, faces east toward the logic,
and a 5 um channel follows each pin edge.

====================  ==================================  ===========  ==========
band, west to east    contents                            height, um   width, um
====================  ==================================  ===========  ==========
outer column          2 x 256x64 (group state)            84.5         16.7
pin channel           hold delay cells, pin escapes                    5
middle column         3 x 128x64 (counters)               101.9        8.4
pin channel           hold delay cells, pin escapes                    5
inner column          1 x 128x64 (counters), 32x46        50.9         8.4
                      (records) above it
pin channel           hold delay cells, pin escapes                    5
logic                 pipeline, in-flight table, sweep                 27.2
====================  ==================================  ===========  ==========

The columns are ordered by how much time their reads leave. The counter files
feed the same-group bypass and the adder in the read cycle and have the least
slack, so they stand nearest the logic. The state memories' reads go only to
the response and the ordering check and have the most slack, and they have
the fewest signal pins for their area, so they take the outer column, whose
wires cross the other columns on M5 and M6. Four counter files do not fit in
one column under a 3:2 height, so the fourth stands in a short inner column
with the record memory above it. That column is centred on the height, so the
logic reaches round it to the north and south, and the record memory ends up
beside the migration pins in the north half, next to the migration engine that
reads and writes it. Measured on the routed partition of run F3 at SS:

=====================  =============  ============  ===================  ==============
macro                  column         read slack,   write and address    wire of its
                                      ps            slack, ps            nets, um
=====================  =============  ============  ===================  ==============
counters 0 to 2        middle         164.5-219.0   95.4-107.6           9,430-12,280
counter 3              inner          182.9         97.4                 9,110
record                 inner          171.2         196.6                1,490
state 0 and 1          outer          413.2-449.5   158.6-173.6          5,430-8,450
=====================  =============  ============  ===================  ==============

With the record memory in the outer column and three counter files in the
middle (run F2) the counters' reads left 117.6 to 163.6 ps and the record's
writes 99.7 ps. The partition routes on M1 to M6 and leaves M7 and above to
the top.

Top floorplan
-------------

Four mirrored pairs stand along a vertical spine 48.6 um wide. Even banks are
placed N on the west side and odd banks MY (FN) on the east side, so both face
the spine. Banks 0 and 1 are nearest the foot and banks 6 and 7 farthest.

=====================  ==========  ==========  ========================================
region                 from y, um  height, um  contents
=====================  ==========  ==========  ========================================
spine foot             0.54        40.164      lookup ports, queues, arbiters, crossbar,
                                               reorder buffers, decoder
banks 0 and 1          40.704      114.48
channel                155.184     11.856      plain
banks 2 and 3          167.040     114.48
channel                281.520     11.856      plain
banks 4 and 5          293.376     114.48
channel                407.856     11.856      plain
banks 6 and 7          419.712     114.48
north end              534.192     30.108      load monitor, migration buses
=====================  ==========  ==========  ========================================

Across the die the bands are 76.68 um of even bank, 48.6 um of spine and 76.68
um of odd bank, with a core margin of 0.54 um, so the die is 203.04 x 564.84
um (0.1147 mm2). The pair pitch, 126.336 um, is the partition's height plus
the widest channel under 12 um on the common grid of M4 and M6 (0.192 um), and
the first pair stands on that grid, so every partition stands on the tracks of
both pin layers in both orientations and in every row. The top's own M5 and M6
straps stop 1.35 um short of the partitions' pin edges, and the router reached
every pin in every row with no violation (run F3).

The spine is nine M5 strap pitches (9 x 5.4 um) wide, and the M5 straps are
offset so that each strap pair stands midway between two pin edges of the
partitions. With the straps at the core's edge instead, a pair ran along the
mirrored partitions' pin edges and the router left 8 violations at their pins
(run F2).

The lookup ports, ``clk``, ``rst_n`` and the scan ports sit on the south edge,
with ``clk`` at the foot of the spine (about 307 pins). ``fabric_load`` and the
three migration buses sit on the north edge (about 230 pins). The top routes
signals on M1 to M7. M8 and M9 carry power.

Spine
~~~~~

Vertical buses run on M5 and M7 in the spine, and on M7 over the partitions
where needed. The busiest cross-section is just above the foot, where all
eight banks' lookup buses pass on their way north.

=========================================================  ==========
item                                                       count
=========================================================  ==========
lookup side, per bank (request, response, release,         87
``slot_req``, ``init_done``, reset, scan)
migration side, per bank (marker, acknowledgment, mode)    75
busiest cross-section, 8 x 87                              696
M5 tracks across 48.6 um at 0.048 um                       1,012
M7 tracks across 48.6 um at 0.064 um                       759
=========================================================  ==========

Less the power straps (about 72 M5 and 86 M7 tracks), 1,613 tracks remain,
so the buses use 43% of them, which leaves room for the clock trunk at double
spacing and for the spine's register stages.

The far pair's lookup pins are about 480 um from the foot. With its spine
stage midway, each hop is about 240 um, about 140 ps at the slow corner
(estimate).
The migration buses' two-entry buffers stand 0.3 of the way from the north
end instead. Their registered ready depends on the north end's merge grant in
the same cycle, and midway that loop missed by 400 ps at placement.
Each side of a partition crossing is budgeted in the partition's constraints.
Of the 1,066.6 ps period, 30 ps go to setup uncertainty and the rest is split
between the two sides by port group. We began with 590 ps outside for every
group and moved each budget, in two steps on two layouts, until both sides
kept equal margins. That gave 615 to 775 ps outside for the functional ports
and 830 ps for the scan outputs, and hold budgets of -35 to +15 ps, with
lower ones for some outputs at the slow corner. Release 1.4 moved the scan
outputs to 865 ps and ``ack_ready`` to 845 ps. The derivation and the table
of budgets are in the integration notes, section Partition budgets.

Clock
-----

Insertion delay from ``clk`` to every flop and SRAM clock pin must be at most
600 ps at the slow corner. Skew across both levels must be at most 100 ps,
and since the specification names no corner for it, it holds at SS and at FF
alike.

Structure
~~~~~~~~~

The trunk runs up the spine on M7 at double spacing as a binary tree with
equal branch lengths. Each pair's tap therefore sees the far pair's wire
length of about 477 um. Each tap sits in the spine at the height of its pair's
``clk`` pins and drives both facing partitions, 24 um to each side. The trunk
has no double width, because M5 to M7 have no such width in their tables and
the router draws the least width.

The top's own registers hang on branches that start at the taps' inputs,
each branch beside the tap nearest to its registers. The foot hangs on pair
0's tap and the north end on pair 3's. A branch is a buffer beside the tap, a
few delay buffers where needed, the top's clock gates (ICGx5, which drive up
to 32 registers directly) and a tree below the widest gates. A branch and the
partitions of its tap share the whole trunk, so what differs between them is
the tap and the partition's own tree on one side and the branch on the
other. A spine stage that serves a pair other than the nearest one shares
the trunk with that pair's partitions only down to their common node.

Every clock cell of the top is SLVT, as is the partition's own tree, so both
sides of a tap scale alike between the corners. This covers the trunk, the
taps, the branches, the delays, the gates and the trees below them. In
release 1.1 the foot hung on the trunk's first repeater and took its delay
from about 200 ps of RVT buffers, which shrink to 0.53 of their SS delay at
FF, while the partitions' path after the same point, mostly wire and SLVT
cells, shrinks to 0.63. The foot therefore arrived 40 ps early against the
partitions at FF, and the whole die read 100.8 ps of skew there against 83.1
ps at SS (run T11).

Each branch is delayed until the middle of its registers' arrivals, halfway
between the earliest and the latest, meets the middle of the partitions'
flops at the slow and the fast corner. The aim at each corner is the middle
of the late arrivals at the partitions' ``clk`` pins plus the middle of the
partition view's shortest and longest clock tree path at that corner, taken
with the late derate, as the arrivals that it is compared with are. A delay
buffer goes in while one more buffer, at the step last measured, brings the
farther of the two corners closer to its aim. On a branch of clock gates the
branch root is delayed until the latest gate meets the aim, and every other
gate by buffers at its own clock pin, so the scan chains, which pass from
gate to gate, see little skew in shift. The clock stage reports each branch's
distance from the aim.

A branch can only be delayed. The foot's gated branch has two tree levels
above its gates and a tree below each of the widest, and with no delay at all
its latest gate landed 62.2 ps past the aim at SS and 32.6 ps at FF on the
placement estimate (runs R10 and R12). Where a branch lands past the aim so,
every tap gets the same buffers (``BUFx12f``) between it and its partitions'
pins until that branch is no longer late at one of the corners. Four such
buffers brought the foot to 1.7 ps late at SS and 6.9 ps early at FF, and
every branch was then delayed to the new aim (run R12).

Budget
~~~~~~

=====================================================  ===========  ============================
part                                                   budget, ps   measured, ps (run T14)
=====================================================  ===========  ============================
top trunk, ``clk`` pin to partition ``clk`` pins, SS   335          294.1
partition tree, ``clk`` pin to flops and SRAMs, SS     200          151.0
margin                                                 65
insertion cap, SS                                      600          445.1
partitions' spread, at each corner                     70           63.0 SS, 37.0 FF
top's own registers' spread, at each corner            50           36.7 SS, 28.3 FF
distance between the two middles, at each corner       20           8.4 SS, 12.3 FF
skew limit, at each corner                             100          63.0 SS, 44.9 FF
=====================================================  ===========  ============================

The partitions' spread is their own tree's (61.0 ps at SS in run T11) and the
trunk's spread over the eight ``clk`` pins (6.3 ps). The top's own registers
lie within half their spread of their middle, and that middle within 20 ps
of the partitions'. The earliest and the latest clock pin of the die are
therefore at most (70 + 50) / 2 + 20 = 80 ps apart, which leaves 20 ps of
the skew limit at each corner.

The first split gave the top 75 ps of spread and the middles 10 ps. The
rebuilt top spread its own registers over only 28 to 41 ps, but its middle
landed 8 to 17 ps before the partitions' (runs T12 and T13). The clock stage
aims on the placement estimate, which reads the top's branches 3 to 5 ps
later against the partitions than the sign-off's extraction does, the
partition view's middle lies 3 to 5 ps before the partitions' flops in flat
timing, and the foot's deepest gate can only be met from above. The shares
were therefore split again from the measured spreads, with 20 ps of margin
kept.

The insertion cap is shared as before. The partitions' latest flop is at most
335 + 200 ps. The top's latest register is at most 20 + 25 ps past the
partitions' middle, which is itself 35 ps before their latest flop, so it
comes at most 10 ps after that flop. The margin of 65 ps covers this and the
difference between the layout's estimate and the sign-off's extraction (10 to
15 ps, run N1). Flat timing judges every row of the table: the trunk at SS,
and the two spreads and the distance between the middles at SS and FF, beside
the specification's insertion and skew.

Skew is the spread of clock arrivals at every flop and SRAM clock pin of
both levels, taken under one derate: the wider of the spreads of the late and
of the early arrivals. The latest late arrival less the earliest early one
adds the 5% derates of both paths and is reported beside it. Flat timing
gives insertion and skew for each partition, each row and the top's own
registers.

Estimates and repair
~~~~~~~~~~~~~~~~~~~~

The buffers that the clock script places make signal nets, which the
estimate prices at the platform's signal values, so the trunk's nets are
marked as clock nets. Both estimates, on the placement and on global routes,
read the clock at the north end and at the partitions' pins 40 to 65 ps later
than extraction, and a hold repair on them padded paths that met. The top
therefore repairs hold only in the ECO on the sign-off's extraction of the
routing, where the repair may also use the kit's delay cells (HB1 to HB4),
and repairs setup once more afterwards. The partition, whose estimates agree
with extraction, still repairs hold after the clock tree and on global routes.

The top's ECO times the partitions at FF on their budget views, in which each
input asks for the hold that its budget gives (integration notes, section
Partition budgets). The top therefore repairs its side of every input to its
share, as the budget split counts it, and no further.

Inside a partition the SRAM clock pins are taken off the macro tree and hung
on the register tree, so they are balanced with the flops. Left on a tree of their
own they arrive early, and hold repair at the SRAM inputs grows.

Mirrored partitions take the clock and the buses from opposite sides. The
``clk`` pin at the middle of the edge keeps the tap distance equal for both,
but the rows and tracks under them differ. The partition abstract is therefore
timed in both orientations and at every row offset at which it is placed.

Power
-----

==============  ===========  ===========================================================
level           layers       use
==============  ===========  ===========================================================
``rps_bank``    M1, M2       rails along the cell rows
``rps_bank``    M5, M6       straps, with the partition's supply pins on the M6 straps
``rps_top``     M1, M2, M5,  rails and straps for the top's own cells
                M6
``rps_top``     M7           joins the mesh to the partitions' M6 pins
``rps_top``     M8, M9       mesh over the whole die
==============  ===========  ===========================================================

Feed points for analysis are a bump grid on M9, one bump of each rail every
50.4 um along every other M9 strap, staggered between the rails (81 for VDD,
92 for VSS), with 16 um of strap under each bump. Vias between M6 and M7 keep
to the rule deck's cut spacing, which the grid generator's default arrays
break. The kit gives M8 and M9 no resistance, so the flow takes their values
from the extraction rules.

==============  ======  ============  ========  ===============================================
layer           width   pitch, each   where     note
                um      rail, um
==============  ======  ============  ========  ===============================================
M7              0.544   10.8          spine,    over the top's own rows
                                      foot,
                                      north
M7              0.544   2.16          over      across each whole partition, placed so that a
                                      each      VDD and a VSS strap stand either side of its
                                      bank      middle line
M8              1.6     8.4           die
M9              2.0     25.2          die       the rule deck's widest M9
==============  ======  ============  ========  ===============================================

The first grid had M7 straps every 10.8 um over the partitions, M8 every 25.2 um
and 1.6 um M9, and its drop at the top read 3.70% and 3.64% in run S3. The drop
analysis draws each partition's current from the middle of its supply pins,
so the current climbed a few straps near each partition's middle line. The
dense M7 pairs over the middle and the closer M8 straps spread it, and the top
read 1.32% and 1.16% (run S7). On the 3:2 partitions the top reads 1.14% and
1.46% (runs S12 and S14).

The static drops of the two levels add, so the 3% limit per rail is shared
out:

=============  =========  =============================
level          IR drop    measured, VDD and VSS
=============  =========  =============================
``rps_top``    2%         1.14% and 1.46% (run S14)
``rps_bank``   1%         0.56% and 0.56% (run S13)
total          3%         1.69% and 2.03%
=============  =========  =============================

For the IR analysis each SRAM draws the power that the requirements give at
the full lookup rate. The logic figures are estimates.

===================================  ==========  ===========
item                                 per bank    die
===================================  ==========  ===========
2 x 256x64 at 4 mW                   8 mW        64 mW
4 x 128x64 at 3 mW                   12 mW       96 mW
1 x 32x46 at 1 mW                    1 mW        8 mW
bank logic (estimate)                15 mW       120 mW
top logic (estimate)                             about 20 mW
total (estimate)                                 about 310 mW
===================================  ==========  ===========

Over 0.1147 mm2 this is about 2.7 W/mm2 (estimate), and about 4.1 W/mm2 over
a partition (36 mW on 8,778 um2). The activity from the
workload run replaces the logic estimates.

SRAM timing
-----------

The macros have typical views only (0.7 V, 25 C), which every corner reuses.
They give 218 ps from clock to output and 50 ps of setup and of hold. All
timing figures that rest on them are estimates, and our constraints put a
10% derate on the macros instead of the 5% on the cells.

At the slow corner the derated read data arrives about 240 ps after the clock.
After the setup uncertainty about 800 ps (estimate) remain for the forwarding
multiplexers, the ordering check and the flop's setup in S2. S2 is therefore
kept to the macro output, the forwarding multiplexer and a register.

At the fast corner a scan flop's clock to output (30 to 43 ps) is below the
macros' 50 ps hold plus the 10 ps hold uncertainty. Every flop that drives an
SRAM input directly therefore misses hold by about 20 to 30 ps. We budget one
delay cell per SRAM input, about 530 to 840 cells per bank (estimate), placed
in the pin channels. The partition's hold repair used 454 buffers in all
(run S1).

Test
----

The block has full scan and clock gating throughout. Shift runs at 100 MHz in
the ``shift`` mode.

===============  ================  ===========
level            chains            count
===============  ================  ===========
``rps_top``      2                 2
``rps_bank``     2 per bank        16
total                              18
===============  ================  ===========

Synthesis uses only flops that have a scan twin. The flops are swapped to scan
flops after the floorplan and stitched by location after a first global
placement. The ASAP7 scan flop has only an inverting output, so each chain
inverts its data at each flop, and the shift test expects the parity of its
length. The partition's chains hold 1,368 and 1,369 flops, and the top's own
3,424 and 3,425 (run R2).

In the partition the flops are cut by height into four bands of equal count.
Each chain runs west through one band and back east through the band above
it, so it starts and ends at the east edge, where its two scan pins sit. Its
``scan_out`` is driven by the port buffer alone. With a serpentine over the
whole outline, the second chain ended at the partition's north end, and the far
bank's ``scan_out`` missed its half-period budget at the top by 52 ps (run
F3). At the top each chain runs up the die through one column of flops and
back down the next, so both its ends are at the foot, and it takes each clock
gate's flops together where it first meets one of them. A hop between a gated
and a free flop crosses two clock branches that part near the root, and such
hops held most of the top's hold cells (run R3). The scan ports are
declared in the RTL, so the LEF and the RTL agree. Each clock gate has its
test enable on ``scan_en``, and ``scan_en`` gets a buffer tree.

``make scan_shift`` simulates the final netlists of both levels together and
shifts a pseudo-random sequence into all 18 chains at once, at the shift period
with ``scan_en`` high. Reset is never asserted, so every flop starts unknown,
and the reset and functional inputs stay unknown throughout. Each
``scan_out`` must repeat its sequence after exactly the length in the chain
report, true or inverted as the report says, with no unknown value once the
chain is flushed, and the bench also measures each length from the data. Cells run without delays, so the
chains' timing is left to the timing sign-off of the ``shift`` mode. In run SC1
(commit 102a2aa, with the bench and chain script committed beside this
paragraph) all 18 chains passed over 3,911 cycles: 3,398 (true) and 3,399
(inverted) at the top, 1,368 (true) and 1,369 (inverted) in every partition
instance, measured as reported. The simulation took 2.7 s. With one flop of
chain 5 bypassed, ``make scan_shift_bad`` fails on chain 5 alone, measured at
1,368 (true). On the layouts of run R2 (run SC2) all 18 chains pass again, with
3,424 and 3,425 flops in the top's own chains.

Layout flow
-----------

Each level goes from synthesis through floorplan, placement, clock tree,
routing and ECO to the final stage. Every stage starts from the database that
the one before saved, and make reruns a stage only when the content of its
inputs changes.

The ECO is the last layout stage and works on the routed database. It
extracts the routing, reads the extraction at the slow and the fast corner,
and compares setup, hold in both modes, slew, capacitance and fanout with the
level's margins:

=============  ==========  =========  ======================
level          setup, ps   hold, ps   slew and capacitance
=============  ==========  =========  ======================
``rps_bank``   10          10         15% below each limit
``rps_top``    20          10         15% below each limit
=============  ==========  =========  ======================

A miss gets one repair round. Only the added, resized and moved cells are
legalized, and only the nets whose pins changed or moved are routed again.
With nothing to repair the routed database is saved unchanged, as both levels'
were in run EC1. The final database, the GDS, the abstract and the sign-off's
files follow the ECO's database. In run EC2 the stage mended a partition that
had been routed with too small a hold margin.

Spare cells and changes in metal only
-------------------------------------

Both levels carry spare cells, so that a late functional change can be made
in the wiring alone, as it would be after tape-out. The placement stage adds
them after the timing-driven global placement and before the first repair. It
cuts the core into squares of the spare pitch and gives each square that holds
at least 20 placed cells one cluster, at the cell nearest the middle of that
square's logic. Squares over macros and partitions hold no logic and get none.
The clusters are legalized with the rest of the cells, and the outline,
floorplan, pins and clock plan do not change.

==========  ========  ========  =====================================================  ========
level       pitch     clusters  mix per cluster                                        reach
==========  ========  ========  =====================================================  ========
rps_bank    15 um     22        2 INVx2, 1 BUFx2, 2 NAND2x1, 2 NOR2x1, 2 AND2x2,        20 um
                                1 OR2x2, 1 AOI21x1, 1 OAI21x1, 1 AOI22x1, 1 OAI22x1,
                                1 XOR2x1, 1 XNOR2x1, 1 SDFHx1
rps_top     30 um     61        2 INVx2, 1 BUFx2, 1 NAND2x1, 1 NOR2x1, 1 AND2x2,        40 um
                                1 OR2x2, 1 AOI21x1, 1 OAI21x1, 1 XOR2x1, 1 SDFHx1
==========  ========  ========  =====================================================  ========

The mix covers the usual late changes: gating or inverting a signal, a small
decode, a multiplexer built from AOI and OAI gates, a parity bit and a
register. The partition gets the richer mix, because its registers hold the
state that such changes touch. The reach is the largest Manhattan distance
allowed from any register of the level to the middle of its nearest cluster.
The spares are LVT, the flavour that is not limited.

Every gate input is tied low by the cluster's own TIELOx1, and gates, ties and
tie nets are marked so that no repair resizes, moves or buffers them. The
spare flops are clocked, with data, scan input and scan enable tied low, and
they are on no scan chain. A spare flop has no timing path until a change
uses it, but as a sink of the tree builder it moved the clusters and widened
the partition's own skew from 61.0 to 73.5 ps at SS (runs MS5 and MS7). The
partition therefore builds its tree without them and then connects each one
to the leaf net whose buffer stands nearest. At the top, where a tap's few
spine registers may be the nearest leaf to nine clusters, the spare flops
get branches of their own at the taps, delayed to the same aim as the
registers' branches (section Clock). A change that uses a spare flop needs
no clock wiring, and the flop is clocked with the registers around it. Its register is outside the chains, as for any flop added
after the chains were stitched.
``make check_spares`` holds each level's final layout to the mix, the
tie-offs and the reach, and reports the utilization with and without the
spares and the spares that a change used.

A change in metal only starts from the base's routed database and may only
connect pins. Its script, ``eco/BLOCK.tcl``, takes the nearest unused spare
of each kind that it needs, frees the spare's inputs from the tie net, and
wires it in. The stage then checks that every cell keeps its master, place
and orientation and that none is added, destroys the wires of every net whose
pins changed, and routes those nets again. The RTL and testbench of the change
are patches in ``eco/``, which make applies to a copy of the sources. The
base's RTL and scripts stay as they are, so make still rebuilds the base.
``make check_metal_only`` compares each level's changed DEF and GDS with its
base's: every cell with the same master, place and orientation, the pins
unchanged, and every GDS layer below the first metal equal shape for shape.

The first such change clears the dropped-acknowledgment count on a group read
of field 3 (the interface specification, section Migration). It uses about
30 spares of one partition, near the count's registers, and the top takes the
changed partition's abstract and GDS. The second resets the load shift stage
at the top to ``LOAD_SHIFT``'s reset value, with a NAND and an inverter for
each of its two bits that reset to 1.

Verification
------------

The specification and a SystemVerilog reference model come before the RTL.
The self-checking top-level testbench is written from the specification by
someone other than the RTL's author. It tests the partitions where they stand
and compares each response, marker and mode change with the reference model,
and each port's order with its requests.

=======================  =========================================================  ==========================
run                      what it does                                               figures
=======================  =========================================================  ==========================
``+test=workload``       sustained workload, groups drawn uniformly over the        ``lookups_per_cycle``
                         banks, activity for power
``+test=single_bank``    all four ports on one bank at the default window           ``bank_lookups_per_cycle``
``+test=latency``        one request at a time to each bank                         ``latency_min_cycles``,
                                                                                    ``latency_max_cycles``
``+test=review``         the design review's directed cases and the protocol
                         models' counterexamples
``+test=migration``      migrations of every set size, random acknowledgment
                         order, stale acknowledgments, random ready on
                         ``marker_ready`` and ``mode_ready``, and one group per
                         bank through 16 migrations, so that its epoch reaches
                         8 and wraps from 15 to 0
``+test=config``         every global register written and read back, range
                         errors, group operations, load filter changes
``+test=reset``          reset when idle, in mid-traffic and in mid-migration, at
                         the minimum length, around transfers, and an access in
                         the first cycle after
``+test=load_reset``     a load held across a reset, judged at one visit per bank
                         against the filter restarted from 0
``+test=random``         all of the above mixed at random rates
=======================  =========================================================  ==========================

Beside the bench runs:

* Two Murphi models, one of the migration messages and one of the bank
  pipeline with its tables, bypasses and same-cycle acknowledgments, run by
  ``make model`` outside CI. What each leaves out is stated with it, and each
  counterexample becomes a case of the review run.
* Mutants run from the first landing whose testbench passes, and coverage from
  RTL freeze on. A surviving mutant gets a better test.
* The partition's sign-off plants one fault of its own, a flip that writes
  only the epoch's bits [2:0], and the migration run must fail on it.
* The macro models are checked by their own test, which writes and overwrites
  each macro type.
* A directed bench drives ``rps_bank`` at its own pins (``make bank_pins``)
  for what the top's ports can't show: an out-of-range ``HYSTERESIS`` write,
  which the top's port never passes to the banks, a mode change behind 20
  answers that a port holds back, and a mode change offered while
  ``mode_ready`` is low.
* Gate-level simulation of the synthesized and routed netlists, with the
  project's macro models. A four-state run after reset checks that no control
  output is unknown, and a shift simulation runs through all 18 chains.
* The routed netlists are proven equal to the synthesized ones and to the
  RTL. The sign-off's proof against the RTL leaves 43 fanout bits of the
  partition to random cycles, and our own proof decides them at the ports and
  memory pins that they reach (run EQ1).
* Flat timing across both levels with extracted parasitics at the slow and
  fast corners gives insertion delay, skew and the paths that cross a
  partition edge. The memories keep the partition's 10% derate there.
* Our own scripts check utilization, keep-outs, pin sides, macro orientation,
  scan chains, routing layers, the SLVT share and the spread of bank
  latencies, since the sign-off command sees one level at a time.

CI runs the macro model test, the partition pin bench, the sign-off command's lock, design, bench,
mutant and coverage checks at both levels, the flow through global placement
of ``rps_bank`` with an equivalence proof of its netlist, the partition's
abstract from that placement, the top's placement, the early check on each
level, and the floorplan and scan check of both.

The RTL is frozen at commit aa0225d, whose two changes came from the top's
setup misses in run S3 and in its routed layout (run R2). Any later change to
the RTL needs a reason from a report, a review or a failing test, and coverage
runs in CI from the freeze on.

``make signoff`` rebuilds both levels to GDS and runs the sign-off command on
each, then flat timing, the scan shift, the four-state run, the latency
table, the SLVT share, the floorplan checks and the sum of the static drops
over both levels.
