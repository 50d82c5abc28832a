Skew judged at both corners
===========================

The specification's skew target, at most 100 ps across both levels, names no
corner, so it holds at every corner that the sign-off times. Flat timing
judged it at SS only. From this record's commit on, ``make flat_timing`` judges skew
in all four sessions (SS and FF, functional and shift) and insertion delay at
SS in both modes.

Run T11 is that check on release 1.1's layouts, rebuilt from commit 0e95b51 on
a new machine. The top's final DEF is byte for byte the one of run MS3 (md5
9437079d...), and the SS figures repeat run T10 exactly.

.. code-block:: none

   PASS SS     func  insertion delay, ps               495.1   limit <= 600.0
   PASS SS     func  skew, ps                           83.1   limit <= 100.0
   FAIL FF     func  skew, ps                          100.8   limit <= 100.0
   FAIL FF     shift skew, ps                          100.8   limit <= 100.0

=========  =========  ==========  ===========  ============  =================
corner     partitions             top's own registers        whole die
---------  ---------------------  -------------------------  -----------------
           from, ps   to, ps      from, ps     to, ps        skew, ps
=========  =========  ==========  ===========  ============  =================
SS         427.7      495.1       412.0        481.5         83.1
FF         276.8      316.7       215.9        288.9         100.8
=========  =========  ==========  ===========  ============  =================

The partitions' own spread falls from 61.0 ps at SS to 35.6 ps at FF, but the
top's own registers spread 73.0 ps at FF, and their earliest, the lookup
queues at the foot, arrive 60.9 ps before the partitions' earliest flop.

Cause
-----

A session on the same database, reading each corner's arrivals at every
register clock pin of the top, split the top's registers by region:

=============  =========  ==================  ==================  =========
region         registers  mean late SS, ps    mean late FF, ps    FF / SS
=============  =========  ==================  ==================  =========
foot           4,117      442.8               233.2               0.527
spine          1,907      465.5               276.4               0.594
north end      826        466.6               281.7               0.604
=============  =========  ==================  ==================  =========

The partitions' ``clk`` pins arrive at 336.6 to 342.9 ps at SS and 210.0 to
214.3 ps at FF (0.625). The foot's branches hang on the trunk's first
repeater and take about 200 ps of delay from a chain of RVT ``BUFx4``
buffers, whose delay at FF is 0.54 of that at SS. The partitions' path from
the same repeater is mostly M7 wire and SLVT cells inside the partition
(0.61 to 0.65 for SLVT buffers). Aimed at SS, the foot therefore lands about
40 ps early at FF. The partitions' own tree is neither the cause nor the
widest part: its spread shrinks at FF.

The fix, the top's own branches hung at the taps' inputs with every clock
cell in SLVT, and the aim taken at both corners, is in the plan's Clock
section and in the record "A clock balanced at both corners".
