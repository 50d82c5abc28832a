Kahala-RPS interface
====================

Kahala-RPS chooses the replication point of each of 4,096 multicast groups
and moves a group between points without reordering its packets. This note
gives everything that is seen at the ports and in the registers of
``rps_top`` and of its partition ``rps_bank``. The testbench and the reference
model are written from it.

Conventions
-----------

* One clock, ``clk``, at 1.0666 ns in the functional mode.
* A transfer on a valid/ready interface happens at a rising edge of ``clk``
  at which both valid and ready are 1. Valid never waits for ready, and data
  is held while valid is 1 and ready is 0.
* Cycle counts are edges of ``clk``. "Edge 0" of a request is the edge at
  which its transfer happens.
* Bit fields are given as ``[msb:lsb]``. Unused bits of an output are 0, and
  unused bits of an input are ignored.
* The mode codes are used everywhere:

  ======  ========
  code    mode
  ======  ========
  0       ingress
  1       fabric
  2       egress
  3       hold
  ======  ========

Top-level ports
---------------

=================================  =====  =====  ========================================
port                               dir    width  notes
=================================  =====  =====  ========================================
``clk``                            in     1      south edge, spine foot
``rst_n``                          in     1      active low, asynchronous assertion
``lkP_req_valid`` (P = 0 to 3)     in     1      lookup port P request
``lkP_req_data``                   in     40     request word
``lkP_req_ready``                  out    1
``lkP_rsp_valid``                  out    1      response, no ready
``lkP_rsp_data``                   out    24     response word
``fabric_load``                    in     128    16 links, 8 bits each, link L at ``[8L+7:8L]``
``marker_valid``                   out    1      marker insert
``marker_data``                    out    32
``marker_ready``                   in     1
``ack_valid``                      in     1      marker acknowledgment
``ack_data``                       in     32
``ack_ready``                      out    1
``mode_valid``                     out    1      mode change
``mode_data``                      out    32
``mode_ready``                     in     1
``scan_en``                        in     1      scan shift enable, 0 in functional use
``scan_in``                        in     18     scan chain inputs
``scan_out``                       out    18     scan chain outputs
=================================  =====  =====  ========================================

Chains 0 and 1 are the top's own. Chains ``2+2B`` and ``3+2B`` run through
bank B. The scan ports carry no function; in RTL simulation ``scan_out`` is 0.

Request word
~~~~~~~~~~~~

=========  =======  =======================================================
bits       field    meaning
=========  =======  =======================================================
[39:37]    op       operation, see below
[36:25]    group    multicast group, 0 to 4095
[24:0]     operand  packet length in bytes for a lookup, else see the operation
=========  =======  =======================================================

The group's bits [2:0] select the bank, and bits [11:3] are the bank's local
group index.

====  =================  ======  ====================================================
op    name               ports   operand
====  =================  ======  ====================================================
0     lookup             0 to 3  ``[24:0]`` packet length in bytes
1     register write     0       ``[24:20]`` register address, ``[19:0]`` data
2     register read      0       ``[24:20]`` register address
3     group write        0       ``[17:16]`` field, ``[15:0]`` data
4     group read         0       ``[17:16]`` field
5-7   reserved           none    answered with status error
====  =================  ======  ====================================================

An operation other than a lookup on ports 1 to 3, and a reserved operation on
any port, is answered with status error and changes nothing. The group field
of a register operation is ignored.

Group fields, for group write and group read:

=====  ======================================  ======================================
field  group write                             group read data
=====  ======================================  ======================================
0      destinations ``[15:0]`` = data          destinations ``[15:0]``
1      destinations ``[31:16]`` = data         destinations ``[31:16]``
2      forced mode = data ``[1:0]``            status word, see below
3      none, status error                      the bank's dropped-acknowledgment count, which the read clears
=====  ======================================  ======================================

The forced-mode codes are 0 (none, the sweep decides), 1 (ingress), 2 (fabric)
and 3 (egress).

Group status word (group read, field 2):

=========  ====================================
bits       field
=========  ====================================
[1:0]      forced mode
[3:2]      pending mode
[7:4]      hysteresis count
[9:8]      hysteresis candidate mode
[14:10]    marker sequence of the last migration
[15]       1 while the group has an in-flight entry
=========  ====================================

Response word
~~~~~~~~~~~~~

=========  ======  =============================================================
bits       field   meaning
=========  ======  =============================================================
[23:22]    status  0 ok, 1 error, 2 and 3 never sent
[21:20]    mode    the group's answer mode (see Answer mode), 0 for register operations and errors
[19:16]    epoch   the group's answer epoch, 0 for register operations and errors
[15:0]     data    see below
=========  ======  =============================================================

================  ======================================================================
operation         data
================  ======================================================================
lookup            ``[5:0]`` fanout (number of destinations, 0 to 32)
register write    the register's new value (after range handling), ``[15:0]``
register read     the register's value, ``[15:0]``
group write       the field's new value (field 0 to 2), as group read returns it
group read        as in the table of group fields
error             0
================  ======================================================================

Registers wider than 16 bits return their bits ``[15:0]`` in a response.

Lookup ports: timing and order
------------------------------

* Each port accepts at most one request per cycle. ``lkP_req_ready`` is
  registered. It is 0 during reset, until every bank has finished clearing its
  memories, and while the port's request queue or reorder buffer could not
  take another request.
* Responses of one port come out in request order, one per cycle at most,
  as a one-cycle pulse of ``lkP_rsp_valid``. There is no ready.
* Latency is 9 cycles with one spine stage (``SPINE_STAGES`` = 1, the
  default) and 11 with two. A request transferred at edge 0 is answered 9 (or
  11) edges later when it issues in the first cycle in which it could and no
  older request of the same port is still unanswered. It is the same for
  every bank, and register operations and errors are answered at the same
  latency as lookups.
* Under contention the answer comes later, never earlier, and never out of
  order.
* No port is promised a share of a bank that other ports also use. A port can
  wait for a bank for as long as port 0 sends register writes, or group
  writes to that bank.
* A request issues to its bank from the port's four-entry queue. An entry
  may issue ahead of older entries of its port for other banks, never ahead of
  an older entry for the same bank. Each group's requests are therefore
  handled in request order.
* A register operation is a barrier on port 0: it issues only after every
  older port 0 entry, and no younger port 0 entry issues before it.

With one spine stage, the throughput target is four lookups per cycle with
groups spread uniformly over the banks, and one lookup per cycle to any single
bank, less the slots that the sweep and state writes take.

Answer mode
-----------

Every lookup, group read and group write is answered with a mode and epoch,
from the group's state as the bank sees it when the request reaches the
bank's read stage:

1. If the group has an in-flight entry in the held phase, the mode is hold
   and the epoch is the group's current epoch.
2. If the group has an in-flight entry in the done phase (the last
   acknowledgment has arrived, the flip write has not retired), the mode and
   epoch are the entry's new mode and new epoch.
3. Otherwise the mode and epoch of the group's state word.

An acknowledgment that completes a migration in the same cycle in which a
lookup of that group is in the read stage is seen by the lookup: the lookup
is answered with the new mode and new epoch.

For each group, the answers across all ports, taken in the bank's order,
follow the sequence old mode, hold, new mode with the epoch incremented
by one. A group is never answered in its old mode after its first hold answer.

Global registers
----------------

The configuration decoder at the spine foot keeps the master copy and
answers reads. A write updates the master copy and reaches every bank and
the load monitor in the same slot.

=======  =====================  =====  ======  ============  ==============================================
address  name                   width  reset   range         use
=======  =====================  =====  ======  ============  ==============================================
0        ``FANOUT_THRESHOLD``   6      4       0 to 32       ingress when the fanout is at most this
1        ``BYTE_THRESHOLD``     20     4096    any           fabric when window bytes / 256 exceed this
2        ``PACKET_THRESHOLD``   20     1024    any           fabric when window packets exceed this
3        ``LOAD_THRESHOLD``     8      192     any           fabric only when the load index is below this
4        ``HYSTERESIS``         4      3       1 to 15       consecutive sweep visits before a migration
5        ``WINDOW_LOG2``        5      16      12 to 20      window length is 2^value cycles
6        ``LOAD_SHIFT``         3      3       any           load filter shift
7        ``QUIET_PERIOD``       20     16384   any           cycles after reset without migrations
=======  =====================  =====  ======  ============  ==============================================

Data bits above a register's width are ignored. A write of a value outside
the range, or to an address above 7, is answered
with status error and changes nothing. A read of an address above 7 is
answered with status error. A write of ``WINDOW_LOG2``, even of the same value,
starts a clearing pass (see Sweep).

Migration ports
---------------

All three are 32-bit valid/ready interfaces at the north edge. The bank
field (bits [2:0] of the group) and the local group form the 12-bit group.

Marker insert (``marker_data``):

=========  ==============================================
bits       field
=========  ==============================================
[31:20]    group
[19:15]    marker sequence
[14:13]    old mode
[12:11]    new mode
[10:7]     new epoch
[6:1]      number of destinations that must acknowledge
[0]        0
=========  ==============================================

Marker acknowledgment (``ack_data``):

=========  ==============================================
bits       field
=========  ==============================================
[31:20]    group
[19:15]    marker sequence
[14:10]    destination, 0 to 31
[9:0]      ignored
=========  ==============================================

Mode change (``mode_data``):

=========  ==============================================
bits       field
=========  ==============================================
[31:20]    group
[19:18]    new mode
[17:14]    new epoch
[13:12]    old mode
[11:7]     marker sequence
[6:0]      0
=========  ==============================================

* ``marker_ready`` and ``mode_ready`` act in the cycle they are given: each
  message is transferred exactly once, whatever the pattern of ready.
* Messages of the eight banks are merged by round robin. Messages of one bank
  keep their order on each interface, and a bank's mode change leaves
  ``mode_*`` only after every marker that bank sent before it has left
  ``marker_*``.
* The order in which a bank sends the messages of different groups is free.
* ``ack_ready`` is 0 during reset and until every bank has cleared its
  memories. Acknowledgments are steered to the bank that group bits [2:0]
  select. One acknowledgment is taken per cycle at most. A bank holds its next
  acknowledgment for a cycle at every sweep visit, whether or not the visit
  starts a migration, and ``ack_ready`` falls for one cycle or more once the
  buffers between the pin and that bank are full. Its pattern is otherwise
  free.

Group state and decision
------------------------

Each group has a state word in its bank:

=========  ======================  ====================================
bits       field                   after reset
=========  ======================  ====================================
[1:0]      mode                    0 (ingress)
[3:2]      pending mode            0
[7:4]      epoch                   0
[39:8]     destination set         0
[45:40]    fanout                  0
[49:46]    hysteresis count        0
[51:50]    forced mode             0 (none)
[53:52]    hysteresis candidate    0
[58:54]    marker sequence         0
[63:59]    0                       0
=========  ======================  ====================================

The fanout is always the population count of the destination set. The
destination set is written in two group writes, one per half, because the
operand carries 16 data bits.

Each group also has window counters: packets (24 bits, bits [23:0] of the
counter word) and bytes (40 bits, bits [63:24]). Each lookup adds one packet
and its operand as bytes. Both saturate at their largest value. Counters are
not readable.

Sweep
~~~~~

A pointer visits the bank's 512 local groups in order, 0 to 511 and round
again, one visit every ``2^(WINDOW_LOG2 - 9)`` cycles (8 cycles at the
shortest window and 2,048 at the longest), so each group is visited once per
window. The first visit falls due one such interval after the bank's
initialization flag rises. A visit reads the group's state and counters,
clears the counters, and judges the group from the counts read:

1. If the forced mode is not none, the wanted mode is the forced mode.
2. Else, if the fanout is at most ``FANOUT_THRESHOLD``, ingress.
3. Else, if (bytes / 256 > ``BYTE_THRESHOLD`` or packets >
   ``PACKET_THRESHOLD``) and the load index < ``LOAD_THRESHOLD``, fabric.
4. Else egress.

Hysteresis, for a wanted mode decided by rules 2 to 4:

* wanted mode equal to the current mode: the count is cleared;
* wanted mode equal to the candidate: the count increments (it saturates at 15);
* otherwise: the candidate becomes the wanted mode and the count becomes 1.

A migration to the wanted mode starts when the wanted mode differs from the
current mode and either the mode is forced or the count has reached
``HYSTERESIS``, provided that the group has no in-flight entry, a free entry
exists, and the quiet period is over. Otherwise nothing starts, and the next
visit judges again. A group with an in-flight entry gets no state write from
the sweep, and its counters are still cleared. The state is written back only
when it changed.

After a write of ``WINDOW_LOG2``, the next 512 visits only clear counters and
judge nothing, so that no group is judged on counts from a window of another
length. The visit interval restarts when the write reaches the bank, and
visits are spaced by the new window from then on.

The bank uses cycles in which no request reaches it for the sweep and for
state writes, and asks the arbiter for an empty slot (a one-cycle
``slot_req`` pulse per slot wanted) when its sweep is behind its schedule or a
state write waits. It counts every empty slot that reaches it against the
slots it asked for, and asks for no more than it needs. For the sweep alone it
asks for at most one slot in four cycles. Each state write (a group write, a
sweep write-back, a migration start or a flip) asks for its own slot, so a
stream of group writes to one bank takes up to half of that bank's slots.
A visit can come later than it falls due, and how much later is free.

Migration
~~~~~~~~~

The number of in-flight entries per bank, ``MIGRATION_ENTRIES``, is a
parameter from 16 to 32. A migration of group G goes through these steps:

1. Start (at a sweep visit): an entry is taken for G in the held phase
   with the new mode and the new epoch (current epoch + 1, modulo 16). The
   state word gets pending mode = new mode, marker sequence + 1 (modulo 32),
   the hysteresis count cleared and the candidate as the hysteresis rules
   leave it (unchanged on a forced start). The migration record gets G, the
   new marker sequence and the outstanding set = G's destination set. From
   here on, lookups of G are answered hold.
2. Marker: the marker is sent only after every answer of G in its old mode has
   come out of its lookup port, in an earlier cycle than the marker's
   transfer. The number of destinations in the marker is the size of the
   outstanding set.
3. Acknowledgments: each acknowledgment whose group, marker sequence and
   destination match a held entry with that destination still outstanding
   clears that destination. Every other acknowledgment is dropped and counted
   (see Dropped acknowledgments). Acknowledgments on consecutive cycles for
   one entry are each applied; none is lost.
4. Flip: when the outstanding set becomes empty the entry enters the done
   phase, and the state word gets mode = pending mode = new mode and the new
   epoch. If the set is empty when the migration starts, the entry enters the
   done phase right after the start, without acknowledgments, and the marker
   is still sent.
5. Mode change: the message is sent only after every hold answer of G has come
   out of its lookup port and after G's marker. Answers in the new mode may
   come out before the mode change message. The entry is freed once the flip
   write has retired and the message has been queued.

Group writes to a migrating group are applied to the state word (destinations
and forced mode). They do not change the migration's outstanding set.

The mode change is never sent before the marker of the same migration, also
when the destination set is empty.

The block relies on two promises from the destinations:

* every acknowledgment of a marker sent before a reset arrives within
  ``QUIET_PERIOD`` cycles of ``ack_ready`` rising after that reset, and none is
  repeated later;
* a late or repeated acknowledgment arrives before its group has started 32
  further migrations, because the marker sequence has 5 bits and wraps.

Dropped acknowledgments
~~~~~~~~~~~~~~~~~~~~~~~

Each bank counts the acknowledgments that it drops in a 16-bit count. These
are the acknowledgments that step 3 of a migration does not apply, and every
acknowledgment in the quiet period after reset. A group read of field 3 on
port 0 returns the count of the group's bank and clears it. Only the bank bits
of the group matter.

The read takes the count, and clears it, in the cycle in which the read is in
its bank's read stage. The answers of successive reads of one bank therefore
add up to the number of acknowledgments that the bank dropped, and no dropped
acknowledgment is lost or counted twice.

* An acknowledgment dropped in the cycle in which a read takes the count is
  not in that read's answer. The count is 1 after the clear, so the next read
  counts it.
* Between two reads the count saturates at 65,535. A read of a saturated
  count returns 65,535 and clears it, and the next read returns only the
  acknowledgments dropped after it.
* Reset clears the count.
* A group write of field 3 is answered with status error and clears nothing.
  A group read on ports 1 to 3 is answered with status error before it
  reaches a bank, so it clears nothing either.

Clear-on-read is made as a metal-only change on the release's base layout,
whose base function (release 1.3) saturates the count and clears it only at
reset.

State updates
~~~~~~~~~~~~~

Every update of a group's state word (group write, sweep write-back,
migration start, flip) is applied on top of every earlier update of that
group, in the order the bank accepts them. No update is lost, however close
together they come. Group writes and group reads see every earlier update.

Meetings on one group
~~~~~~~~~~~~~~~~~~~~~

=====================================================  ==========================================================
meeting                                                outcome
=====================================================  ==========================================================
lookup against lookup, any spacing                     each lookup counts; counts are exact (same-group bypass)
lookup against the sweep's clear                       a lookup in the bank before the visit's read is counted in
                                                       the window that is judged; a later one in the next window
lookup against the acknowledgment that completes the   the lookup is answered with the new mode and epoch
migration, same cycle
sweep visit against a flip                             the sweep writes nothing for a group with an in-flight
                                                       entry; the flip's mode and epoch stand
two group writes, any spacing                          both take effect, in request order
acknowledgment against acknowledgment, any spacing     both destinations are cleared
register write against lookups in flight               a lookup issued before the write is judged and counted
                                                       as before it; the order of a register write and a sweep
                                                       visit in the same cycle is free
=====================================================  ==========================================================

Load monitor
------------

``fabric_load`` is sampled every cycle. Each link's occupancy ``x`` is filtered
as ``f = f + ((x - f) >> LOAD_SHIFT)``, with ``f`` held as 8 integer and 8
fraction bits and reset to 0. The shift is arithmetic on the signed
difference, which rounds toward minus infinity. A steady occupancy ``x``
reached from below therefore settles just below ``x`` (an index of 199 for a
load of 200 at ``LOAD_SHIFT`` 3), and one reached from above settles at
exactly ``x``. The load index is the largest integer part of
the 16 filtered values. It reaches every bank a few cycles later. The
decision reads the index at the visit.

Reset
-----

``rst_n`` is asserted asynchronously by the chip. The top synchronizes it
through two flip-flops and sends the synchronized reset through the same
number of register stages to its own logic and to every bank, and each bank
registers it once more. While reset is asserted inside, every register
returns to its reset value, every valid output is 0, and ``lkP_req_ready``
and ``ack_ready`` are 0, so no port accepts a transfer. ``marker_ready`` and
``mode_ready`` are ignored.

After reset is released, each bank clears its group state and counter
memories (256 cycles) and then raises its initialization flag. The top raises
``lkP_req_ready`` and ``ack_ready`` once the flags of all eight banks have come
down the spine, 3 cycles after the last bank is done (4 with two spine
stages). Each bank's quiet period starts when its flag rises: for
``QUIET_PERIOD`` cycles no migration starts and every acknowledgment is
dropped and counted, because acknowledgments for markers sent before the
reset may still arrive. A write of ``QUIET_PERIOD`` takes effect as soon as it
reaches the banks, so it ends or extends a period that is running. Once the
period is over, a write does nothing until the next reset.

The minimum assertion of ``rst_n`` is 8 cycles of ``clk``: 2 for the
synchronizer, 3 for the reset pipeline and 3 to clear the spine's
handshakes. A shorter pulse may or may not reset the block.

Everything in flight is lost at reset: requests not yet answered get no
answer, and messages not yet transferred are not sent.

Partition ports
---------------

``rps_bank`` holds 512 groups. Every input and output is registered at the
partition edge, except that ``marker_ready`` and ``mode_ready`` drive the
enable of their output register directly.

==================  =====  =====  ============================================================
port                dir    width  notes
==================  =====  =====  ============================================================
``clk``             in     1
``rst_n``           in     1      synchronous, active low
``req_valid``       in     1
``req_data``        in     43     ``[42:40]`` op, ``[39:38]`` port, ``[37:34]`` sequence,
                                  ``[33:25]`` local group, ``[24:0]`` operand
``rsp_valid``       out    1      3 edges after the input register takes the request
``rsp_data``        out    30     ``[29:28]`` port, ``[27:24]`` sequence, ``[23:0]`` response word
``rsp_release``     in     4      bit P: port P has sent one answer of this bank
``slot_req``        out    1      one pulse per empty slot wanted
``load_index``      in     8
``marker_valid``    out    1
``marker_ready``    in     1
``marker_data``     out    28     ``[27:19]`` local group, ``[18:0]`` as top bits [19:1]
``ack_valid``       in     1
``ack_ready``       out    1
``ack_data``        in     19     ``[18:10]`` local group, ``[9:5]`` marker sequence,
                                  ``[4:0]`` destination
``mode_valid``      out    1
``mode_ready``      in     1
``mode_data``       out    22     ``[21:13]`` local group, ``[12:0]`` as top bits [19:7]
``init_done``       out    1      1 once the memories are cleared
``scan_en``         in     1
``scan_in``         in     2
``scan_out``        out    2      0 in RTL, chains are stitched in the layout
==================  =====  =====  ============================================================

The bank receives the operations lookup, group write, group read and register
write (a broadcast in which every bank takes the write, and which it does not
answer). It answers the other three in the order received, from its output
register 3 edges after its input register took the request, with the port and
sequence returned as received.

Memories
--------

========================  ========================  =====  ================================================
store                     macro                     count  organization
========================  ========================  =====  ================================================
group state               ``fakeram_256x64``        2      local group bit 8 picks the macro, bits [7:0] the row
window counters           ``fakeregfile_128x64``    4      local group bits [8:7] pick the macro, [6:0] the row
migration records         ``fakeregfile_32x46``     1      one row per in-flight entry
========================  ========================  =====  ================================================

Migration record: ``[8:0]`` local group, ``[13:9]`` marker sequence,
``[45:14]`` outstanding destinations.

The project's models of the macros write whole words (the register files
under a bit mask), register the read data on the rising edge and hold it until
the next read. A read of a register file row on the edge that writes it
returns the old word.
