Protocol models
===============

The migration protocol and the bank pipeline that reads and writes its state
are model-checked in Murphi. The messages model and the pipeline model's
first findings came before the bank's migration engine was written. The
pipeline model's final run came after the first bank RTL, which already
followed those findings. Both models are in
``model/`` and run with ``make -C model`` (outside CI). The make target
generates each verifier, compiles it with ``-O2 -mcx16``, runs it on two
threads and fails when a model reports an error, ends without its clean
summary, or runs past five minutes. ``make -C model broken`` builds the copies
described under Counterexamples and tests and fails unless every one of
them fails.

Messages model
--------------

``model/migration.m`` holds one bank, its two lookup ports, the destinations
and the acknowledgment network. Each rule is one atomic step of one actor:

* a lookup answered old, hold or new, which then waits in its port's
  response path until the port releases it;
* the sweep starting a migration with any destination set, the empty set
  included;
* the marker transfer, allowed once the per-port snapshot of answers sent
  before the start has been released;
* a destination acknowledging a marker, and the network delivering
  acknowledgments in any order, with duplicates;
* the flip, the mode change queued and the entry freed, and the mode change
  transfer after its own per-port snapshot has drained;
* a reset of the chip, which loses everything inside, keeps every marker and
  acknowledgment that is outside, and starts the quiet period.

A message that no state expects is an error, for example a marker that
reaches a destination still holding an unacknowledged marker of the same
group.

Sizes: 2 groups (a symmetric scalarset), 2 destinations, 1 in-flight entry,
2 ports with one answer in flight each, a 1-bit marker sequence (it wraps
every second migration), 2 modes with a 1-bit epoch, at most one copy of an
acknowledgment in the network, and one reset per run.

Checked:

* ownership: one entry per group, the entry agrees with its group's state
  word, and pending mode equals mode outside a migration;
* data: every answer's mode matches its epoch, and a freed entry leaves the
  new mode and epoch in the state word;
* order: no old-mode answer after a hold answer, no hold answer after a
  new-mode answer, the marker only after every old-mode answer has left its
  port, the mode change only after every hold answer has left its port, and
  a migration completes only after every destination of its set has taken
  this migration's marker, also across the reset;
* deadlock: from every state every migration can complete without a further
  reset (a liveness property), including the empty set.

Pipeline model
--------------

``model/pipeline.m`` is the bank cycle by cycle. One rule is one clock
cycle. Its parameters are the request in the input register, the
acknowledgment arriving, the sweep visit that is due and the sweep's
decision. Stages are named by the register that ends them, with the
request in the input register at edge n:

==========  ===========  ========================================================
stage       ends at      work as modelled
==========  ===========  ========================================================
S1          n+1          slot decision, memory read address, in-flight table search
S2          n+2          memory data, state word forwarding, counter bypass, answer
S3          n+3          counter write, new state word into the pending-write buffer,
                         migration start (entry taken, record written)
A1          a+1          acknowledgment table search, record read address
A2          a+2          record data with forwarding, bit cleared, record write,
                         completion
==========  ===========  ========================================================

The slot at S1 goes to the request, else to the oldest pending state write,
else to a flip, else to a due sweep visit. An internal read-modify-write
starts only when the buffer has room for it and for every state write
already in S1 to S3. The memories are modelled as the project's macro
models behave: whole-word state writes, and register files that return the
old word when a row is read at the edge that writes it.

Every state read is compared with a reference word that takes every update
in the order the bank accepts it, every counter read with a reference count,
every record read with a reference outstanding set, and every lookup answer
with the answer that the rules of the interface specification (section
Answer mode) give from the reference state and the table.

Sizes: 2 groups (group 0 may migrate, group 1 shares the pipeline, the
buffer and the memories), 2 destinations (a group write inverts
destination 0, destination 1 stays in every set), 1 in-flight entry, a
buffer of 4, and 1-bit saturating packet counters.

A second configuration sizes the pending-write buffer: group writes alone,
to groups that never merge, back to back, with one slot request per
pending write, a fixed loop L from the buffer insert to the retire in the
granted slot, and register writes that displace a granted bubble by one
cycle.

What the models leave out
-------------------------

* Byte counters, the decision thresholds, hysteresis counts and the forced
  mode. The sweep decides freely between no change and a migration start.
* The response reorder buffer and the top's arbiters. The messages model
  stands in for them with per-port paths that release answers in any
  interleaving, and the pipeline model checks the answers at the bank.
* The marker and mode change queues in the pipeline model, where an entry
  is freed when its flip write retires. The drain rules are checked in the
  messages model with an atomic bank.
* A second in-flight entry, acknowledgments for group 1, and the marker
  sequence in the pipeline model. The run with 2 entries and 2 migrating
  groups is larger than the five-minute limit (it was cut at 300 s after
  5,990,000 states with no error, which is not a pass). It is used only to
  find the record write port collision below, which 1 entry cannot reach.
* Slot requests in the main pipeline configuration. The environment can
  withhold free slots for ever there, so the pipeline model checks that a
  migration completes when its last destination acknowledges, not that the
  flip write is eventually granted a slot.
* Reset in the pipeline model, and the initialization sweep.

Results
-------

Both runs on two threads:

===============================  ============  ==============  ========
model                            states        rules fired     time
===============================  ============  ==============  ========
``migration.m``                  1,341,250     15,354,622      39 s
``pipeline.m``                   2,413,992     38,094,280      170 s
===============================  ============  ==============  ========

The buffer sizing configuration overflows a buffer of L entries and never
overflows L + 1 (L = 4 and 6 were run). Without register writes, L entries
are enough. The extra entry holds the write whose granted bubble a register
write displaced.

Design rules the models settled
-------------------------------

These are rules that the bank RTL must follow and the specification must
state:

#. The answer mode is decided at the read stage (S2). The table search at
   S1 must also see an entry taken by a migration start at its own edge, by
   comparing the start now in S3 with the searched group. Otherwise a lookup
   one stage behind the sweep visit is answered in the old mode while its
   group holds an entry.
#. A lookup in its read stage in the cycle in which an acknowledgment
   completes its entry is answered with the new mode and new epoch.
#. State words are forwarded at S2 from the read-modify-write in S3 and from
   the pending-write buffer, newest first. A write that enters the buffer at
   the edge at which the same group's entry retires makes a new entry and
   does not merge into the retiring one.
#. Counters are bypassed at S2 from the lookup or sweep in S3 and from a
   register that holds the counter written at the read edge.
#. With acknowledgments in two stages (search, then read and write), exactly
   one record write needs forwarding: the one at the edge of the read.
#. A migration start and an acknowledgment can want the record write port
   at the same edge. The acknowledgment waits one cycle in its input buffer
   while a sweep visit is in S2, so ``ack_ready`` can be 0 outside reset.
#. The pending-write buffer holds at least L + 1 entries, where L is the
   number of cycles from a buffer insert to the retire in the slot that was
   asked for it, and the bank asks one slot per pending write and per flip.
   A cap of one slot in four can apply to sweep visits only. Back-to-back
   group writes need one slot each, and without those slots the buffer
   overflows at any size.
#. The marker waits until every port has released every answer sent before
   the migration start, and the mode change waits until every port has
   released every answer sent before the completion. The mode change also
   follows the marker's transfer, which matters when an empty set completes
   at the start.
#. After reset, acknowledgments are dropped and no migration starts for the
   quiet period. The system around the chip must deliver every
   acknowledgment of a marker sent before a reset within that period, and
   must not repeat one afterwards.
#. A late or duplicate acknowledgment must arrive before its group has
   started 31 further migrations, because the 5-bit marker sequence then
   repeats.

Counterexamples and tests
-------------------------

Each design choice above was removed in a copy of a model, and each copy
failed. The counterexample and the directed test that covers it at the top
ports are:

==============================  ==================================================  ====================================================
choice removed                  counterexample                                      directed test
==============================  ==================================================  ====================================================
state forwarding from S3        sweep starts a migration, a lookup of the group     two group writes to one group in consecutive cycles
                                one cycle later reads the word without the pending  on port 0, then a group read: both halves present
                                mode
state forwarding from the       the same with one idle cycle between                the same with 1, 2 and 3 idle cycles between
buffer
retire before insert            a group write's word merges into the same group's   group writes to one group spaced so that the second
                                entry as it retires, and is lost                    insert meets the first write's retire, then a read
counter bypass from S3          a sweep visit one cycle behind a lookup clears the  at the 2^12 window, with ``PACKET_THRESHOLD`` = N - 1,
                                counter without that packet                         N lookups of one group migrate it to fabric and
                                                                                    N - 1 do not, with lookups 1, 2 and 3 cycles apart
counter bypass from the last    two lookups two cycles apart count one packet       as above
write
record forwarding               destinations 0 and 1 acknowledge in consecutive     all 32 destinations acknowledge in 32 consecutive
                                cycles, the second read misses the first clear and  cycles: the mode change follows, lookups answer the
                                the held entry has nothing outstanding              new mode and epoch
same-cycle completion           a lookup in its read stage as the last              lookups of the group in every cycle across the last
                                acknowledgment completes is answered hold, the      acknowledgment: hold up to one lookup, new mode and
                                rules give the new mode                             epoch from it on, never back
start seen at S1                a lookup one stage behind the visit that starts     lookups of the group in every cycle across the
                                the migration is answered in the old mode           migration start: old mode, then hold, one switch
acknowledgment stall            with 2 entries, a start and an acknowledgment for   forced-mode write starting a migration of one group
                                the other entry write the record at one edge        while another group's destinations acknowledge every
                                                                                    cycle: both complete
one slot per pending write      back-to-back group writes to new groups overflow    group writes to 64 different groups back to back on
                                the buffer                                          port 0, with register writes between: every write
                                                                                    reads back
buffer of L + 1                 L writes, then a register write displaces the       as above
                                first granted bubble
marker drain                    the marker leaves while an old-mode answer is       port 0 blocked behind three requests to a busy bank
                                still in a port's path                              and one lookup of G in another bank, sweep starts
                                                                                    G: ``marker_valid`` only after that answer's
                                                                                    ``lkP_rsp_valid``
mode change drain               the mode change leaves while a hold answer is       the same around the last acknowledgment
                                still in a port's path
empty set completes             a migration with no destinations never completes    forced mode on a group with no destinations: marker
                                                                                    with 0 destinations, mode change, new mode answered
quiet period                    after reset, an old acknowledgment completes the    reset in mid-migration, then the old
                                new migration of the group, which has the same      acknowledgments replayed during and after the quiet
                                marker sequence, before its destination takes the   period: dropped and counted, the new migration
                                new marker                                          completes only on acknowledgments of its own marker
marker sequence check           a duplicate acknowledgment of the previous          a duplicate of the last migration's acknowledgment
                                migration completes the next one                    during the next: dropped and counted
new epoch held in the entry     a done entry answered with the old epoch names two  lookups in every cycle from the last acknowledgment
                                modes with one epoch                                until the flip retires: new mode with epoch + 1
sweep start checks the entry    two entries for one group                           forced-mode writes to a migrating group: one
                                                                                    marker, one mode change
==============================  ==================================================  ====================================================

The sweep's rule of no state write for a group with an in-flight entry was
also removed. The copy cannot fail in this model, because the model's sweep
makes no state write other than a migration start, which the entry already
blocks.
