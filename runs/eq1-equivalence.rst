Equivalence of the partition with its RTL
=========================================

The sign-off's check of the partition's routed netlist against the RTL proves
every output, clock, reset and macro input, but it proves only 2,694 of the
2,737 registers' next states. It leaves 43 of its 9,137 compare points to
random cycles. The two partition reports at hand, runs S1 and S6, give the
same lines:

.. code-block:: text

   registers  2694 of 2737 registers' next states proved equal to the RTL
   random     0 differences from the RTL in 64 random runs of 20000 cycles
   note: not a full proof: 43 of 9137 compare points rest on 20000 random cycles
         (u_lookup.last_word[40], u_lookup.last_word[41], u_lookup.last_word[42] and 40 more)

Both runs and today's build synthesize the same netlist, byte for byte, so the
cause below holds for S11 as well. S11's report of this check was not read, so
its count is not known here.

Cause
-----

The 43 points are all bits of one field. They are bits 40 to 44 of
``u_lookup.last_word`` and of the word in each of the eight state-buffer
entries (``u_state_buffer.gen_entry[0..7].word``), except bit 40 of entries 6
and 7, which was proved. Bits 45:40 of the state word hold the group's fanout.
A group write sets them to the population count of the 32-bit destination
set. The RTL adds the 32 bits one after another (``population`` in
``rps_bank_lookup``), and synthesis builds a tree of full adders
(``FAx1``). The sign-off proves each register's next state as a combinational
miter under a SAT sweep that stops at 3,000 conflicts, as the command line in
its folder shows. The two forms of a 32-bit count share almost no inner
points, so the middle bits are not decided within that limit. Bit 45, which
is set only when all 32 bits are set, is proved.

We looked for the usual causes and found none of them. Every one of the 43
registers is paired by name with an RTL register, and its clock and reset are
proved. None has a reset or start value of its own, and none holds a memory's
read data.

Our own proof
-------------

The equivalence step (``make place equivalence``, which CI runs) did not leave
these points open. In EQ1, at commit 485c701, it proved the placed netlist
with 1,055 of 1,055 compare points and none open, and the proof itself took
2.9 s. The routed netlist of the same build gave the same result in 3.5 s.
That job does not pair registers. It proves that every power-up of the netlist
behaves as some power-up of the RTL at the 86 outputs and at the 840 input
pins of the memories. The fanout reaches both places, through the lookup
answer (``rsp_data[5:0]``) and through the state memory's write data. Our
proof therefore decides the population count, but through the ports and memory
pins that it reaches. It does not prove the 43 registers one by one.

A job that pairs registers one to one gave no answer after 44 s, because the
reference's word registers do not pair by name with the netlist's bits. A
reference that pairs them needs a synthesis option that changes the netlist.
We left the released netlist as it is. The sign-off's limit is not the
project's to change. Writing the RTL's count in the netlist's form would
change the frozen RTL and the released layout only to suit the sign-off's
solver, so it was not done.

Changes
-------

- The step now reads the checker's report. A pass needs every compare point
  compared, none open or skipped, and no dropped instance but taps, fill and
  decap cells. It prints those figures and ends on one verdict line.
- A run that gives no answer within its budget ends ``UNDECIDED`` and fails
  make, as it did before. A report left by an earlier run is deleted first,
  and a failed reference or netlist copy can no longer pass for a difference.
- ``make signoff`` now also proves the partition's routed netlist. Until now
  it was proved only on placement, in CI.
- ``make equivalence_bad`` swaps the gate nearest to a register in its
  next-state logic for its dual. It passes only when the proof reports the
  difference. Its default register is ``u_lookup.last_word[42]``, one of the
  43 points.

EQ2 is the step at commit b494f11 on this build's placed and routed
partition, and EQ3 gives it bad inputs:

.. code-block:: text

   compare points: 1055 of 1055 compared (86 outputs, 840 macro pins), 0 open, 0 skipped or one-sided
   dropped instances: 22327 in the netlist, which holds 22327 taps, fill and decap cells
   EQUIVALENCE PASS: 1055 of 1055 compare points proved, none open

   broken: _14941_ OR2x2_ASAP7_75t_SL -> AND2x2_ASAP7_75t_SL, in the cone of u_lookup.last_word[42]
   EQUIVALENCE DIFFERENCE: rsp_data[2] in frame 16
   equivalence_bad: the broken gate was found

The broken gate forms bit 42 of the count, which the answer carries as
``rsp_data[2]``. A second break, ``NAND2`` to ``NOR2`` in the count behind
``u_state_buffer.gen_entry[3].word[41]``, was found at ``rsp_data[1]`` in
frame 14. With a wall budget of 1 s the step ended ``EQUIVALENCE UNDECIDED``,
and make exited with 2.

=====  =========================  ================  =================  ================  ========
run    check                      netlist           decided            undecided         time
=====  =========================  ================  =================  ================  ========
S6     sign-off, against the RTL  routed            9,094 of 9,137     43, on random     336 s
                                                                       cycles
EQ1    our proof, 485c701         placed            1,055 of 1,055     0                 2.9 s
EQ1    our proof, 485c701         routed            1,055 of 1,055     0                 3.5 s
EQ2    our proof, b494f11         placed            1,055 of 1,055     0                 5.1 s
EQ2    our proof, b494f11         routed            1,055 of 1,055     0                 4.9 s
EQ3    one gate broken            placed, routed    difference found   0                 25 to 26 s
EQ3    wall budget of 1 s         placed            none               all, make fails   2.1 s
=====  =========================  ================  =================  ================  ========

EQ1 gives the proof's own time from its report, and EQ2 and EQ3 give the
whole make target's, with the reference written afresh. Every proof used 3
threads. The routing at 2 and at 3 threads gave the same DEF.

The top
-------

The top has no equivalence step of its own, because its eight partitions are
black boxes there. The sign-off's check against the RTL proved all of the
top's 6,850 registers, 171 outputs and 664 macro inputs in run S8 (the top's
report at hand), with nothing left to random cycles.

Not checked
-----------

- The 43 registers are not proved one by one, by the sign-off or by us. The
  sign-off's note stays, and its check will keep resting them on random
  cycles.
- The routed netlist of EQ1 to EQ3 is this build's. Its DEF differs from
  S6's, and it was not compared with S11's.
- Our proof holds ``scan_en`` at 0. Scan is tested by the shift simulation.
  The memories are compared at their pins, and their models are not part of
  the proof.
