First whole sign-off run of the top
===================================

S3 ran the sign-off command whole on ``rps_top`` (commit bb466b9), with the
eight partitions read by their routed views and GDS. Its verdict was FAIL on
four checks, with ``levels`` open because the partition's recorded run (S2)
was OPEN on its mutant score at the time.

.. code-block:: text

   FAIL  structure    4 of 6 items passed
         fail constant_output: 8 constant outputs not listed: marker_data[0], mode_data[0] ...
         fail unread_input: 10 unread inputs not listed: ack_data[0] ... ack_data[9]
   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.01624 ns, marker_ready to markers_on_the_way[4]; 50 of 14396 endpoints miss
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.7017 % (at most 2), 25.9 mV at u_bank5 (157.14, 368.421)
         fail drop/VSS: 3.6363 % (at most 2), 25.5 mV at u_bank5 (157.14, 368.037)
   OPEN  levels       rps_bank: build/signoff/rps_bank_record/report.json says OPEN
   ERROR record       no recorded row for rps_top

The other 25 checks passed, among them bench, coverage, mutants, gate
simulation, equivalence with the synthesized netlist and with the RTL,
crossings, routing, DRC, LVS, clocks and electrical.

The constant outputs and unread inputs are the words' unused bits, which the
interface specification sets to 0 or ignores. They are now listed in the top's
configuration with that reason. The setup miss and the two drops stand in the
pending list. The drop follows the power: the workload gave 453.6 mW against
the plan's 310 mW estimate, and the far pairs sit furthest from the bumps
between them. The next run needs a denser bump grid or wider M8 and M9 straps
over the partitions. The setup miss runs from ``marker_ready`` through two
hold buffers into the north end's count of markers on the way.

==============================  ==========
figure                          S3
==============================  ==========
setup slack, SS                 -16.2 ps
hold slack, FF                  +5.6 ps
top's own clock latency, SS     466.5 ps
top's own register skew         98.8 ps
power on the workload           453.6 mW
static drop, VDD and VSS        3.70% and 3.64%
cells, both levels              106,639 synthesized
==============================  ==========

Not run: a recorded run of the top, and the scan shift simulation.
