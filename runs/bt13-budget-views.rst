Hold repair held to the partition budgets
=========================================

In release 1.1 the top's ECO repaired hold with 35 ps of uncertainty at the
partitions' ``clk`` pins, a figure set from one layout's request inputs, and
the least outside margin of the budget split was +1.1 ps (run BT11). The top
now repairs against the budgets themselves.

Budget view
-----------

The abstract stage writes, in the same session as the partition's fast
timing view, a second fast view whose input hold checks are the budgets
(``rps_bank_fast_budget.lib``). Each input's requirement at the ``clk`` pin is
the early arrival of its reference register inside the partition, plus the
input's ``-min`` delay, less the 10 ps hold uncertainty that the top's
constraints add again. It is flat over the transition tables. On release
1.1's partition (``build/rps_bank/reports/abstract_budget_view.rpt``):

=====================================  ==================  =================
inputs                                 ``-min`` at FF, ps  requirement, ps
=====================================  ==================  =================
``req_valid``, ``req_data``            -35                 32.36
``rsp_release``, ``rst_n``             -30                 37.36
``ack_valid``, ``ack_data``            -20                 47.36
``marker_ready``, ``mode_ready``       -15                 52.36
``load_index``                         +5                  72.36
``scan_in``                            +15                 82.36
=====================================  ==================  =================

All 81 inputs with a hold budget have a hold check in the view and take
their requirement. The partition's own view asks 2 to 19 ps at the sharpest
edges. The top's ECO reads the budget view as its fast corner and adds no
uncertainty of its own. The slow corner keeps the partition's own view, and
the outputs' clock-to-output arcs stay the partition's (design review, row
R38).

Reconvergence in the split
--------------------------

With the top's branches at the taps, a crossing's launch and capture share
most of the trunk, and the top's timer takes the derate spread of the shared
part back as reconvergence pessimism, in flat timing and in its timing of
the partition's view alike. The split charged the top with the whole spread
at the ``clk`` pin. It now credits the outside of each pin with the spread at
the last pin that the two clock paths share, found by following both clock
paths up from the top's register behind the pin and from the partition's
``clk`` pin. The scan pins, which meet the top's ports, get none. On R11's
layout the credits were 17.3 ps (lookup side) and 12.6 ps (migration side)
at FF, and 24.1 and 17.8 ps at SS, in every partition.

A first version of the walk stopped at the first buffer, because a buffer's
input is not a clock pin to the timer, and credited nothing (run BT12, on
R10's layout, one side over budget: the far bank's scan outputs at -5.7 ps of
outside setup at SS). The walk now follows the only input of a buffer and
the clock input of a gate.

Run BT13
--------

R11's layout, split with the credit (``make budget_table``), at SS and FF in
both modes: every side of every group meets at every position.

====================================  ==============  ==============
least margin in the functional mode   BT11 (1.1)      BT13 (R11)
====================================  ==============  ==============
setup at SS, inside                   +50.1 ps        +51.7 ps
setup at SS, outside                  +45.2 ps        +16.9 ps
hold at FF, inside                    +19.5 ps        +18.8 ps
hold at FF, outside                   +1.1 ps         +18.3 ps
hold at SS, inside                    +29.1 ps        +28.7 ps
hold at SS, outside                   +37.2 ps        +70.0 ps
====================================  ==============  ==============

The least setup outside is now the far banks' scan outputs (+16.9 ps), which
run straight to the top's scan ports and take no credit either.

The least hold outside is now the scan inputs', which meet the top's scan
ports and take no credit, then the response outputs' at +24.9 ps. No budget
had to move, so the partition keeps release 1.1's budgets, and its final
layout was rebuilt byte for byte. The constraints now state the hold budgets
once (``constraints/rps_bank.hold.sdc``), and each budget line names the run
that set it.

The split of ``make signoff`` on release 1.2's layouts is run BT14, in the
record "Release 1.2".
