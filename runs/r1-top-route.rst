First routing of the top
========================

R1 took ``rps_top`` from placement through its clock trunk, timing repair and
routing to a merged GDS, with the eight partitions filled from the routed
partition's GDS. T1 then timed both levels flat.

The first global route failed with 137,026 overflowing tracks (GRT-0116).
The congestion map showed about 6,900 nets crossing the foot's upper edge
against about 3,400 tracks. The foot's placement region kept every other cell
out, so about 13,000 cells of the foot's own logic sat in the spine just above
it. Logic that reaches only the foot or only the north end now joins that
group, which took the overflow to 65. The regions are dropped once the cells
are placed, so tree, hold and repair buffers stand beside their loads; before
that they piled up above the foot and left 1,925 router violations. The
overflow and the router's violations are now 0.

The trunk runs from the clock pin up the spine as a binary tree. Every tap
sees about 497 um of trunk wire and drives its pair's two partition pins.

====================================  ==================
figure                                R1 and T1
====================================  ==================
partition clock pins, late at SS      322.5 to 327.9 ps
insertion, latest pin at SS           548.4 ps
skew across both levels at SS         185.9 ps
setup WNS at SS, flat                 -6.9 ps
hold WNS at FF, flat                  +5.6 ps
hold buffers added at the top         about 8,400
====================================  ==================

The skew misses because the top's gated branches (a branch buffer, three tree
levels, a clock gate and its gated tree) run 300 to 360 ps deep, while a
partition needs about 145 ps below its tap. The north end's gated flops can't
start early enough from any point of the trunk. The branch delays were also
set on placement estimates, which put the trunk about 60 ps slower than the
extraction. The next run needs an earlier feed for the north end's gated
flops, larger or cloned clock gates, and delays set from extracted figures.

The trunk's rule of double width and spacing was assigned, but the router
kept the trunk at the least width on M5 to M7, whose width tables have no
double width. Not run: the top's whole sign-off run.
