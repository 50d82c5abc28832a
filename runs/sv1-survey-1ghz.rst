Release 1.2 timed at 1 GHz
==========================

The 1 GHz grade is the same design closed at a 1.000 ns period. Before any
change we timed release 1.2's final layouts (the final DEFs of run MS4, md5
c016243a... for the partition and 3b5f4136... for the top) at the new period,
with the grade's port budgets, on the sign-off's extraction. This is run SV1
at commit c0b101f.

- Per level: ``signoff run ... --only timing -j 4`` on copies of
  ``signoff/rps_bank_1ghz.toml`` and ``signoff/rps_top_1ghz.toml`` whose
  ``[files]`` and partition views point at release 1.2's build folders. The
  copies were not committed.
- Flat: ``make flat_timing_SS_func`` and the three other sessions with
  ``GRADE=1ghz`` and ``FLAT_*`` pointing at the same layouts.
- Each side of the partition pins: ``make budget_table GRADE=1ghz`` on the
  same layouts, with the survey's partition budgets, which were the 937.5 MHz
  grade's times 0.9375.

Results
-------

========================  ==============  ==============  ================================
timing                    setup SS, ps    hold FF, ps     notes
========================  ==============  ==============  ================================
partition, sign-off       +31.8           +10.3           every timing group passes
top, sign-off             -7.7            +10.2           slack fails, five paths shown
flat, ``func``            -23.6           +10.2           TNS -458.7 ps, 43 endpoints
flat, ``shift``           +2,737.5        +10.2           passes
flat, setup at FF         +200.5                          passes
========================  ==============  ==============  ================================

The clock is as in run T14, since the period does not enter it: insertion
445.1 ps at SS, skew 63.0 ps at SS and 44.9 ps at FF, every share of the
plan met. Nothing fails at FF or in the shift mode.

Classes
-------

All 43 failing endpoints are in the top. The partition's own paths (SRAM
reads and writes, the sweep, the lookup bypass) and its pins all meet at the
new period. The partition's worst path is its marker output against the
survey budget (``u_drain.marker_data`` to ``marker_data[*]``, +31.8 ps); its
worst register path, lookup to sweep, has +36.9 ps.

=======================================  =========  ==========  ==============================================
class                                    endpoints  worst, ps   cause
=======================================  =========  ==========  ==============================================
hold cells in setup paths:
``marker_ready`` into the marker merge   28         -23.6       HB4xp67 of 110.7 ps at the port's input buffer
``mode_ready`` into the mode buffer      1          -6.5        HB3xp67 and HB1xp67, 116.3 ps together
request queues, ``new_bank_operation``   12         -3.9        HB1xp67 of 38.9 ps after the launching flop,
to ``queue_ahead``                                              and 53 ps of launch-capture skew between ports
the load monitor's average               2          -2.9        a ripple of FAx1 in LVT and RVT
partition pins against their budgets     0                      every side met (below)
the top's spine and crossbar             0
the clock trunk and branches             0                      insertion and skew as in T14
=======================================  =========  ==========  ==============================================

.. code-block:: none

   Startpoint: marker_ready (input port clocked by clk)
   Endpoint: u_marker_merge.merged_data[7]$_DFFE_PP_
                         923.86  923.86 v input external delay
        1    5.49   28.90    9.93  933.79 v marker_ready (in)
        1    0.58   31.59  110.68 1044.47 v hold14751/Y (HB4xp67_ASAP7_75t_R)
        3    3.15   18.71   28.31 1072.78 v input10777/Y (BUFx2_ASAP7_75t_SL)
        ...
                                1296.90   data required time
                                -23.60   slack (VIOLATED)

   Startpoint: u_load_monitor.average[247]$_DFF_P_
   Endpoint: u_load_monitor.average[255]$_DFF_P_
     54.24  728.90 v _32602_/SN (FAx1_ASAP7_75t_L)
     ...
     -2.89   slack (VIOLATED)

The hold cells were placed by the top's ECO at 937.5 MHz, where the paths
they pad had setup to spare. At 1 GHz the ECO's hold repair may no longer
place them there, because it keeps setup at the period it is given.

Budget split
------------

Each side's worst setup slack at SS in the functional mode, over the eight
partitions, with the survey's budgets, and the budgets that were committed
from it: each group's outside share moves by half the difference of the two
sides, to the nearest 5 ps. The scan inputs' setup paths are false at the
top and keep their budget.

================  =========  ===========  ===========  ==============  =====================
group             direction  survey, ps   inside, ps   outside, ps     committed, ps
================  =========  ===========  ===========  ==============  =====================
request           in         633          +56.1        +130.4          595
release           in         619          +84.3        +228.2          545
response          out        577          +184.8       +185.1          575
``slot_req``      out        586          +207.6       +219.7          580
``load_index``    in         718          +90.8        +149.1          690
reset             in         596          +114.7       +235.6          535
``init_done``     out        582          +212.9       +82.0           645
``marker_*``      in         586          +97.5        +118.1          575
``marker_*``      out        727          +30.8        -4.1            745
``ack_*``         in         647          +64.4        +62.6           650
``ack_*``         out        718          +138.1       +79.2           745
``mode_*``        in         605          +98.2        +150.5          580
``mode_*``        out        694          +50.5        +80.5           680
scan              in         554          false        false (top)     555
scan              out        779          +39.6        +3.0            795
================  =========  ===========  ===========  ==============  =====================

With the survey's budgets the budget table ended in a failure, with one side
over budget: the marker outputs outside, -4.1 ps at ``u_bank0``. On these
layouts the committed split leaves at least 12.8 ps inside and 13.9 ps
outside (marker outputs). Hold does not depend on the period: its
least margins are those of run BT14 (+18.7 ps inside and +23.2 ps outside,
scan inputs at FF), and the hold budgets stay as they are for both grades.

Plan
----

- Hold cells in setup paths: build the grade from its RTL at its own period,
  so that every hold repair keeps setup at 1.000 ns.
- The load monitor: synthesis and repair at the new period choose faster
  cells. No RTL change is planned.
- No other class fails. The clock plan and its shares stay.

Not run: the typical corner, which the sign-off does not judge for setup;
the survey's per-level top run reported the five worst paths only, and the
classes above come from the flat endpoint list.
