First whole sign-off run of the partition
=========================================

S1 ran the sign-off command whole on ``rps_bank`` (commit cf4c465, routed
database and GDS from that commit's flow), in both modes at the SS, TT and FF
corners with extracted parasitics. Its verdict was FAIL on one check, the
record of figures, which needs a first recorded run. The mutant score is open
on the pending list.

=============  ========  ==========
check          verdict   items
=============  ========  ==========
lock           pass      2 of 2
design         pass      14 of 14
bench          pass      12 of 12
coverage       pass      3 of 3
mutants        open      1 of 2
gatesim        pass      18 of 18
size           pass      2 of 2
equiv          pass      6 of 6
rtl            pass      7 of 7
structure      pass      6 of 6
crossings      pass      4 of 4
frozen         n/a       none
placement      pass      4 of 4
macros         pass      15 of 15
grid           pass      7 of 7
routing        pass      6 of 6
antenna        n/a       none
power          pass      3 of 3
ir             pass      2 of 2
drc            pass      3 of 3
lvs            pass      7 of 7
corners        pass      11 of 11
parasitics     pass      3 of 3
slack          pass      36 of 36
clocks         pass      10 of 10
electrical     pass      13 of 13
sdc            pass      20 of 20
constrained    pass      19 of 19
exceptions     pass      3 of 3
rebuilt        n/a       none
levels         n/a       none
goals          n/a       none
faults         n/a       none
record         error     0 of 1
=============  ========  ==========

The route to this run took four whole runs. The first failed nine checks:

.. code-block:: text

   routing: 211 Metal_Spacing/M4, 92 Lef58SpacingEndOfLine/M4, 69 EolKeepOut/M4
   lvs: 3 shorts, for example VDD to _03048_
   drop/VDD: 1.6191 % (at most 1), 11.3 mV at u_record.u_macro
   9 ports meet logic with no buffer (ack_data[15], marker_ready, ...)
   hold/shift/FF: -0.01804 ns, scan_en to request_data[32]/SE

The register files' M4 pins stop 24 nm short of the M5 supply straps in line
with them, so the router's M5 drops shorted and crowded them. The routing
stage now blocks M5 over a thin strip at each SRAM pin edge while it routes,
so the pins are entered along M4. The M5 strap pitch over the SRAMs went to
1.08 um, which took the drop from 1.62% to 0.56%. Placement now buffers every
port, and the clock tree stage repairs hold under the shift constraints too.
The second run found 33 pins on the ``scan_en`` tree over the slew limit,
which routing now repairs with ``scan_en`` freed from its case analysis.

==============================  ==========
figure                          S1
==============================  ==========
setup slack, SS                 +98.2 ps
hold slack, FF                  +10.0 ps
clock latency, SS               117.7 ps
clock skew                      25.5 ps
static drop                     0.56%
router and DRC violations       0 and 0
lines and branches covered      99.5% and 96.9%
power on the workload           55.3 mW
placed cells                    12,057
==============================  ==========

The command reads a utilization of 71.6%. It takes the
core from the rows, which stop at the channel beside the macro columns
(54.0 um of the 71.3 um core width), and counts the
macros over it. The floorplan's own core, which holds the macros, is 54% full
after routing by the same cell area.

Not run here: flat timing across both levels, the insertion delay from the
top's clock port, and the scan shift simulation.
