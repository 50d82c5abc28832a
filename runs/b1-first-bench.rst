First bench runs on the whole design
====================================

B1 ran the testbench's nine runs on the full RTL through the sign-off
command's bench check. Four runs failed:

.. code-block:: text

   fail run/test=migration: Assertion failed in rps_tb.dut.u_bank4.u_sweep.dues_bounded
   fail run/test=random,seed=1: ERROR cycle 18440: mode change 6d484080 (group 1748 sequence 1,
        0 to 2, epoch 1): no marker of this group is waiting for its mode change

The sweep assertion was a real fault. When port 0 streams group writes into
one bank, the sweep's one-in-four request gap restarted on every slot request,
and a free slot always retired a buffered write first. The sweep made 1 visit
of 749 due. The gap now counts only the sweep's own requests, and a slot that
the sweep asked for goes to the sweep. A scratch run with 3,000 back-to-back
group writes then made 898 of 898 visits, with at most 6 buffer entries in use.

The mode change error was also real, at the top. Markers and mode changes
travel up the spine in separate buffers, so an empty-set migration's mode
change could pass its marker while ``marker_ready`` was low. A bank's mode
changes now wait at the north end while any marker of that bank is on the
way, and the specification says so under Migration ports.

B2 passed all nine runs in 35 s:

==========================  ==========
figure                      B2
==========================  ==========
lookups per cycle           3.95
one bank                    0.992
latency, every bank         9 cycles
==========================  ==========

Not run then: the random-start and four-state runs in the project's own
simulator targets, coverage, and gate-level simulation.
