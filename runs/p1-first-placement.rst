First placement of both levels
==============================

Runs P1 to P3 took both levels from synthesis through timing-driven global
placement and legalization at 937.5 MHz, with scan flops swapped in and two
chains stitched per level.

P1
--

The partition met timing at once (+27.4 ps). Its worst path runs from the
state read register through the fanout adder into the pending-write buffer.

The top missed by 198 ps. Two kinds of path failed:

.. code-block:: text

   scan_out[15] (output)                         503.60  702.00 -198.40 (VIOLATED)
   scan_out[17] (output)                         503.60  639.26 -135.66 (VIOLATED)
   lookup_port[2].u_port.slot_valid[1]/D        1015.61 1138.06 -122.45 (VIOLATED)

The scan outputs of the far pairs' chains end about 500 um from the south
pins, and the functional mode timed them against half the period. They carry
no function while ``scan_en`` is 0, and the shift mode times them, so the
functional constraints now leave them untimed, with that reason written
beside the exception.

The ``slot_valid`` path was 30 cells deep. It started at one port's queue
entry, ran through the four-port grant chain over the eight banks' busy mask
and ended at another port's queue state. We moved the work ahead by a cycle:
each port now keeps registered, for the next cycle, which entry is the oldest
for each bank and which banks it wants. The grant chain starts one or two
gates after its flops. A lockstep run of the new foot against the old one over
233,257 cycles found no difference at the ports.

P2 and P3
---------

P2 placed the restructured top at -6.2 ps, with only ``scan_in`` paths into
the far pairs failing, and the lookup ports at +31.8 ps. Synthesis spends
spare slack on area, so placed paths landed a few tens of picoseconds either
side of zero from run to run. P3 added a setup repair after placement with a
40 ps margin at both levels.

======================  ==============  ==============
figure                  before (P1)     after (P3)
======================  ==============  ==============
partition WNS           +27.4 ps        +106.1 ps
top WNS                 -198.4 ps       +55.4 ps
top TNS                 -4,817 ps       0
top placed cells        not recorded    38,050
======================  ==============  ==============

Not checked in these runs: the clock tree, routing, hold at the fast corner
and the shift mode's timing in the layout.
