Survivor tests at both levels
=============================

The last whole sign-off runs (S11 and S12, commit 1f511f3) left these mutants
alive, with both levels above their bars:

.. code-block:: text

   top 18 (all):        rtl/rps_clock_gate.sv:11: ... clk inverted at pin CLK of u_bank1.u_migration.gen_entry[4].u_clock_gate.u_cell
   top 99 (control):    rtl/rps_bank_slot.sv:97: 'kind == KIND_GROUP_WRITE' stuck at 0 in
                        'kind == KIND_GROUP_WRITE || kind == KIND_FLIP', in the logic of u_bank4.u_slot.visit_blocked
   top 103 (control):   rtl/rps_bank_lookup.sv:201: u_bank4.u_lookup.read_counters[12] stuck at 0
   top 107 (control):   rtl/rps_bank_config.sv:28: u_bank5.u_config.hysteresis_ok stuck at 1
   partition 7 (all):   rtl/rps_bank_drain.sv:153: bit 4 of 'mode_count[port]' stuck at 0, in the logic of u_drain.mode_clear
   partition 17 (all):  rtl/rps_bank_drain.sv:160: '!mode_valid' stuck at 0, in the logic of u_drain.mode_load
   partition 101 (control): rtl/rps_bank_slot.sv:168: 'slot_kind == KIND_SWEEP' stuck at 1, in the logic of u_slot.counter_read
   partition 102 (control): rtl/rps_bank_lookup.sv:156: 'slot_kind == KIND_FLIP' stuck at 0, in the logic of u_lookup.address_hit

We worked each one as in run M4. For every fault we made a copy of the RTL
under ``build/`` in which a plusarg turns the fault on in one chosen bank
instance, and ran the bench on it with the fault in each of the eight banks
in turn. We also built the bench against the sign-off command's own mutated
design of MS2, whose RTL is unchanged since, and ran it with the survivor's
number. The RTL and the draw are unchanged.

Group write in the slot before a visit (top 99)
-----------------------------------------------

A visit waits one slot behind a state write of its own group, so that it
takes the written word from the buffer. With the fault a visit goes right
behind a group write of its group, reads the word from before the write and
writes its hysteresis count back on top of it, and the group write is lost.
The write storms of the migration run put group writes next to the sweep's
visits, but the mutant in bank 4 survived them.

The migration run now gives 32 groups in every bank eight destinations in
their upper half, so that each visit writes a count back, and then one write
of a new lower half each. The writes are placed from 28 cycles before the
visit that the markers suggest to 3 after it, so that one lands in the slot
right before its visit. The range is wide because a marker leaves an unstated
number of cycles after its visit: in banks 0, 1 and 4 the sweep was two
visits (about 16 cycles) ahead of the bench's estimate. Each group's lower half is then read back.
With the fault in any one bank the read fails:

.. code-block:: text

   ERROR cycle 56149: port 0 request 86b9ec58a9 at 56129: destinations [15:0] 0000, expected 0004

One group was hit in banks 0, 2 and 7 and two in the others. The step adds
about 3,000 cycles to the migration run, but the run ends 508 cycles earlier
than before, with 925 markers against 980, so its final wait for quiet
windows is shorter. A copy of the bench that printed every marker showed
why. The groups of the last write storms (banks 5 to 7) are now judged on
their storm traffic during the new step, while ``HYSTERESIS`` is still 15,
and migrate once after it instead of twice. Twelve groups of the storms in
banks 3 and 6 are reused by the step, which leaves them with one destination,
and they don't migrate at all.

Window packet counts past 2^12 (top 103)
----------------------------------------

The fault loses bit 12 of a lookup's packet count, so a count that reaches
4096 falls back to 1. No run gave one group more than 4096 lookups in a
window with a packet threshold that the count could cross: at the 2^12 window
a bank takes at most 4096 lookups, and the long window's groups are judged on
bytes with ``PACKET_THRESHOLD`` at its largest value.

The review run's window change (to ``WINDOW_LOG2`` 13) now also sets
``PACKET_THRESHOLD`` to 4096, and a fresh group in each bank gets 4097
one-byte lookups between its clearing visit and its first judged visit. The
group must move to fabric. The sweep's place in each bank comes from the first
marker of a flip group in that bank. The groups of banks 0 to 3 are cleared
near the start of the clearing pass and those of banks 4 to 7 near its middle,
and each set takes its lookups from its clearing visit on, so that four banks
share the ports at a time. With the fault in any one bank the group moves to
egress:

.. code-block:: text

   ERROR cycle 35998: marker 31c09090 (group 796 sequence 1, 0 to 2, epoch 1, 8 destinations):
       no migration to this mode can have started (wanted modes 010, 0 migrations open, quiet until 1769)

The review run grew from 81,612 to 82,941 cycles.

Faults shown only at the partition's pins (top 107, partition 7 and 17)
-----------------------------------------------------------------------

Top survivor 107 lets a bank take a ``HYSTERESIS`` write of 0. The top's port
0 range-checks every register write before it is broadcast
(``rps_lookup_port.sv`` lines 70 to 78 and 96), and a write out of range is
answered at the foot and never reaches a bank (lines 232 and 233). No input
at the top's ports can give a bank that write.

Partition survivor 7 was argued in run M4: a mode count never passes 15 behind
the top's ports, because a port keeps at most 16 requests outstanding.

Partition survivor 17 makes the mode change output register load only when
``mode_ready`` is 1, so ``mode_valid`` waits for ready at the partition's
pins. Behind the top, ``mode_ready`` of a bank is the registered ready of the
first spine buffer (``rps_two_entry_buffer.sv`` line 39, ``rps_top.sv``
line 415), which is low only while that buffer holds two words. A message then
leaves the bank a cycle later, and the bank holds one message fewer while the
top's ``mode_ready`` is low, so its next mode change is taken later
(``rps_bank_drain.sv`` lines 148 and 173) and an entry is freed later
(``rps_bank_migration.sv`` lines 354 and 383). A copy of the bench that
printed every transfer at the top's ports showed this in the migration run:
with the fault in every bank, a marker in the step with more migrations than
entries came a window later (cycle 38518 against 34424), and the review run
and the first random run were unchanged. The
interface specification fixes neither the timing of a mode change nor how
many can wait while ``mode_ready`` is low, so no check at the top's ports
can tell the two apart. At the partition's pins it breaks the rule that valid
never waits for ready.

A directed bench at the partition's pins, ``tests/cases/bank_pins_tb.sv``
(``make bank_pins``), now covers all three. It writes ``HYSTERESIS`` 1 and then
0, and a decided group must migrate in the first judged pass. A forced
group's mode change must wait for 20 answers that port 1 holds back, and must
be offered within 20 cycles of the last release while ``mode_ready`` is low.
It passes on the RTL in the simulator (four states) and in Verilator, and
fails on each copy:

.. code-block:: text

   107: ERROR cycle 8538: group 8: no marker in the first judged pass, by cycle 8538
   7:   ERROR cycle 6984: mode change 258881 offered before the last of 20 held answers has left port 1
   17:  ERROR cycle 7017: group 300: no mode change offered within 20 cycles of the last release, with mode_ready low

The sign-off command's mutated partition of MS2 fails it for mutants 7 and 17
with the same lines. The partition's sign-off configuration does not run this
bench, so these survivors still count there.

Equivalent mutants (partition 101 and 102)
------------------------------------------

Partition survivor 101 reads one counter macro in every cycle instead of only
for a lookup or a visit. The only reader of the counter read data is the
address stage (``rps_bank_lookup.sv`` line 186), one cycle after the slot
that read it. For a lookup or a visit in that slot the fault reads the same
row as the design (``rps_bank_slot.sv`` lines 169 to 175), and the model holds
read data until the next read, so the word is the same. For every other slot
the word goes into ``read_counters`` and the sweep's ``busy_stored``, which are
used only when the stage holds a lookup (``rps_bank_lookup.sv`` lines 268 and
278) or a visit (``rps_bank_sweep.sv`` line 240 and ``rps_bank_lookup.sv``
line 335). Every other output of the counter path is qualified in the same
way. The slot group is defined in every cycle after reset (``rps_bank_slot.sv``
lines 131 to 141), so the extra read enable is never unknown. No register
that an output depends on takes another value.

Partition survivor 102 drops the flip slot's own term from ``address_hit``,
leaving the table search. In a flip slot the search group is the flip's group
(``rps_bank_slot.sv`` lines 119 and 135, ``rps_bank.sv`` line 431).
``flip_group`` and ``flip_entry`` are loaded together from the entry that
wants a flip (``rps_bank_migration.sv`` lines 311 to 316). That entry is
valid, because a flip is wanted only by a valid entry (lines 158, 363 and 369),
and it stays valid until its flip write has retired (lines 354 and 374), which
comes after the flip slot. Its contents are loaded only when it is taken
(lines 261 and 277 to 284), so its group matches. The search therefore hits
that entry in every flip slot, and ``address_hit`` and ``address_hit_entry``
take the same values as in the design. Both mutants pass the pin bench and
every run of the top's bench.

Top survivor 18 is the equivalent clock gate mutant of run M4 and is unchanged.

Results
-------

M6 ran the sign-off command's bench, mutants and coverage checks on commit
b38c47d at both levels:

====================================  ==============  ==============
draw                                  S12 and S11     M6 (b38c47d)
====================================  ==============  ==============
top, all modules (26 needed)          29 of 30        29 of 30
top, control logic (14 needed)        17 of 20        19 of 20
partition, all modules (26 needed)    28 of 30        28 of 30
partition, control logic (14 needed)  18 of 20        18 of 20
====================================  ==============  ==============

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 547 s
           note: survivor 18 (all): rtl/rps_clock_gate.sv:11: ... u_bank1.u_migration.gen_entry[4].u_clock_gate.u_cell
           note: survivor 107 (control): rtl/rps_bank_config.sv:28: u_bank5.u_config.hysteresis_ok stuck at 1

The partition's draw kept its four survivors, 7, 17, 101 and 102, because
its configuration runs the top's bench only. As in S11, one mutant was set
aside by rule (a clock gate's scan enable) and one proved equivalent (a reset
held off in the sweep's interval counter), and both were redrawn. No new
survivor came up at either level.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 456 s
           note: survivor 7 (all): rtl/rps_bank_drain.sv:153: bit 4 of 'mode_count[port]' stuck at 0 ...
           note: survivor 17 (all): rtl/rps_bank_drain.sv:160: '!mode_valid' stuck at 0, in the logic of u_drain.mode_load
           note: survivor 101 (control): rtl/rps_bank_slot.sv:168: 'slot_kind == KIND_SWEEP' stuck at 1 ...
           note: survivor 102 (control): rtl/rps_bank_lookup.sv:156: 'slot_kind == KIND_FLIP' stuck at 0 ...

Coverage stayed at 100% of lines and 98.5% of branches at the top, and at
100% and 97.7% in the partition. The bench's ten runs took 490,005 cycles
before and 490,826 after, 522.6 us and 523.5 us of simulated time at
1.0666 ns. The top's bench check read 18.3 s of simulation, against 18.8 s in
S12.

==============  ========  ========
run             before    after
==============  ========  ========
workload        12,915    12,915
single_bank     88,964    88,964
latency         63,936    63,936
migration       65,697    65,189
config          40,194    40,194
register_bits   370       370
review          81,612    82,941
reset           59,349    59,349
random, 1       42,685    42,685
random, 2       34,283    34,283
==============  ========  ========

The pin bench (run B6) takes 7,026 cycles and runs in ``make ci``.

Commands, each from the project's root:

.. code-block:: text

   signoff run signoff/rps_top.toml --only bench,mutants,coverage -j 4 --out build/signoff/m6_top
   signoff run signoff/rps_bank.toml --only bench,mutants,coverage -j 4 --out build/signoff/m6_bank
   make bank_pins
   make bank_pins BANK_PINS_RTL_DIR=build/m6/rtl_107 BANK_PINS_OPTIONS=+fault_bank=-1   (and rtl_7, rtl_17)

Not checked
-----------

* The faulty copies and the runs on the sign-off's mutated designs were made
  for this run only and are not committed. The per-bank runs of survivors 99 and
  103 were built without the design's assertions, as the sign-off's mutants
  are. With them, an assertion in the lookup stage stops the survivor 99 runs
  before the bench's own check.
* The offset range of the survivor 99 step rests on the visit times seen in
  this run. A change that moves the markers further from their visits would
  need a wider range.
* Survivors 7, 17 and 107 are killed only by the pin bench, which neither
  sign-off configuration runs, so they still count as survivors in the draws.
  Adding it to the partition's configuration as a further bench was left to a
  separate decision; it would not count at a release.
* Survivors 101 and 102 were argued from the RTL and not proved by a tool.
* No whole sign-off run was made, and the lock, design and gate-level checks
  were not run.
