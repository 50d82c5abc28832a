A clock balanced at both corners
================================

Run T11 showed release 1.1's skew at 100.8 ps at FF, because the foot's
registers took their delay from a chain of RVT buffers hung on the trunk's
first repeater, which shrinks more from SS to FF than the partitions' path.
The plan's Clock section now hangs the top's own branches at the taps'
inputs, makes every clock cell of the top SLVT and aims each branch at both
corners. The plan's clocking and budget sections went to a fresh review
before the first layout run, and rows R33 to R40 of the design review hold
what it found.

Runs
----

The three layouts share the bank of release 1.1, whose final DEF was rebuilt
byte for byte, and differ only in the top's clock stage and what follows it.

R10
   Branches at the taps, SLVT clock cells, aim at both corners, no tap
   delays. The trunk fell from about 346 ps to 238.5 ps at SS on the
   placement estimate. The foot's gated branch has two tree levels above its
   gates and a tree below each of the widest, and with no delay its latest
   gate landed 62.2 ps past the aim at SS and 32.6 ps at FF. The estimate
   read 97.2 ps of skew at SS and 54.5 ps at FF. The budget split of this
   layout (BT12) is listed below. It was stopped there.

R11
   The same with tap delays: every tap gets the same ``BUFx12f`` buffers
   between it and its partitions' pins while the latest branch is more than
   half a buffer past the aim at both corners. Three went in, leaving the
   foot 16.1 ps late at SS and 2.7 ps at FF. Flat timing on it is run T12.

R12
   Tap delays until the latest branch is no longer late at one corner. Four
   went in, leaving the foot 1.7 ps late at SS and 6.9 ps early at FF, and
   218 delay buffers brought every branch to the new aim. Flat timing on it
   is run T13. This is the flow of commit dbca28d.

Flat timing
-----------

On the sign-off's extraction, each mode at SS and FF (``make flat_timing``):

======================================  ============  ============  ============
figure, ps                              T11 (1.1)     T12 (R11)     T13 (R12)
======================================  ============  ============  ============
setup WNS at SS                         +12.3         +56.1         +10.0
hold WNS at FF                          +10.1         +10.1         +10.2
insertion at SS                         495.1         434.1         445.1
trunk at SS, latest ``clk`` pin         342.9         283.1         294.1
skew at SS                              83.1          67.1          63.0
skew at FF                              100.8 (FAIL)  50.6          44.9
partitions' spread, SS and FF           67.4, 39.9    63.1, 37.1    63.0, 37.0
top's own spread, SS and FF             69.5, 73.0    41.1, 29.7    36.7, 28.3
top's middle against the partitions',   -14.7, -44.4  -15.0, -17.1  -8.4, -12.3
SS and FF
======================================  ============  ============  ============

The skew at FF fell from 100.8 to 44.9 ps, and the whole tree is 50 ps
shorter, because the SLVT trunk is faster. The top's own registers now spread
less than the partitions' own tree.

The plan's first split of the skew budget gave the top's registers 75 ps of
spread and their middle 10 ps from the partitions'. T12 and T13 failed that
second share (``FAIL FF func middles apart, ps -12.3 limit within 10.0``)
while the spread came out at half its share. Three things put the top's
middle early:

- The clock stage aims on the placement estimate, which read the middle of
  the top's own registers 4.6 ps (SS) and 3.0 ps (FF) later than the
  sign-off's extraction does (run R11).
- The aim, the partitions' pins on the estimate plus the middle of the
  partition view's clock tree paths with the late derate, lies 2.8 ps (SS)
  and 1.3 ps (FF) before the middle of the partitions' flops in flat timing.
- The foot's deepest gate can only be met from above, and the stop rule
  leaves each branch within half a buffer.

The shares were split again from the measured spreads: 50 ps for the top's
own spread and 20 ps between the middles, which bounds skew at 80 ps with 20
ps of margin at each corner. Both runs meet the new shares. The specification's
insertion and skew limits were not touched.

Setup at SS fell to +10.0 ps in T13, on ``marker_ready`` into the marker merge
at the north end. The ECO padded that input with an ``HB4`` (110.7 ps at SS)
to hold it at FF against its port budget, whose ``-min`` is 0. The path meets,
with less margin than release 1.1's +12.3 ps.

Hold repair and cells
---------------------

======================================  ============  ============  ============
figure                                  1.1 (MS3)     R11           R12
======================================  ============  ============  ============
top's hold endpoints at the ECO         see note      2 and 5       280 and 282
(functional and shift)
cells the ECO added, resized or moved   see note      77            522
hold cells in the final top             see note      991           542
clock delay buffers                     323           150           218
======================================  ============  ============  ============

Hold cells are instances named ``hold``. The 1.1 column is counted on a
rebuild of the tag in a separate build folder (run R13, record "Release
1.2").

What was not run
----------------

The split of R10 (BT12) ran with a first version of the reconvergence credit
whose walk up the clock tree stopped at the first buffer, so it credited
nothing. It is kept as a run, not as a figure. The typical corner was not
timed.
