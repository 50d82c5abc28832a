The 1 GHz grade built at its own period
=======================================

Run SV1 timed release 1.2's layouts at 1.000 ns and found 43 failing
endpoints in the top, most of them behind hold cells that the top's ECO had
placed at 937.5 MHz. The plan's lever was to build the grade from its RTL at
its own period, so that synthesis and every repair see the shorter cycle, with
the partition budgets split again (Kahala-RPS plan, section Speed grades).
Nothing else changed: the RTL, the outline, the floorplan, the clock plan and
every layout setting are the 937.5 MHz grade's.

G1A: first build
----------------

``make gds abstract BLOCK=rps_bank GRADE=1ghz`` and ``make gds BLOCK=rps_top
GRADE=1ghz`` at 8 threads, the partition at commit 566c699 and the top with
the endpoint check's mend of commit 0d6cfd1.

The top's first ECO stopped on its own check. At 1 GHz the lookup outputs'
``-max`` of 399 ps, resolved against its reference register's late arrival,
is -19.8 ps, which lies under their ``-min`` of 0, and the timer warned of it
while the check listed unconstrained endpoints. The check read the warning as
an endpoint. It now names such warnings in its report under their own heading
(commit 0d6cfd1), and the top was built again from its floorplan.

=====================  ===========  ===========  ================================
timing                 setup, ps    hold, ps     notes
=====================  ===========  ===========  ================================
partition, sign-off    +19.9        +10.5        timing groups only
top, ECO               +36.3        +8.3         the router's extraction
flat, SS and FF        +22.1        +10.1        skew 53.1 and 37.8 ps,
                                                 insertion 446.9 ps
=====================  ===========  ===========  ================================

Every one of SV1's classes closed, and the request queues and the load
monitor meet.
The budget split failed on one side: the scan outputs' outside read -9.0 ps
at ``u_bank7`` at SS, against +47.6 ps inside. The share moved by half the
difference, from 795 to 825 ps (commit c561e71).

G1B: the split applied
----------------------

The same commands at commit c561e71. The partition was built again from its
synthesis, and the top from its synthesis on the new views.

=============================  ==============  ==============
figure                         G1A             G1B
=============================  ==============  ==============
flat setup at SS, ps           +22.1           +31.5
flat hold at FF, ps            +10.1           +10.2
flat setup at FF, ps           +222.5          +241.3
skew at SS and FF, ps          53.1, 37.8      47.8, 35.7
insertion at SS, ps            446.9           439.6
trunk at SS, ps                312.0           300.7
middles apart, SS and FF, ps   -17.0, -13.6    -7.4, -7.2
sides over budget              1               0
partition cells after ECO      12,612          12,446
top cells after ECO            36,921          35,204
top SLVT share                                 12.4%
=============================  ==============  ==============

In G1B the least margins of the split are +13.6 ps inside setup (marker
outputs at SS), +33.9 ps outside setup (mode outputs at SS), +16.7 ps inside
hold (scan inputs at FF) and +13.1 ps outside hold (response outputs at FF).
The partition's ECO found nothing to repair (setup +15.1 ps, hold +10.6 ps on
the sign-off's extraction), and the top's repaired hold from -37.7 ps.

Hold cells still stand in the ``marker_ready`` paths, but fewer and
smaller, because the repair kept the 1 GHz setup. In G1B the worst setup
path from the port, into the marker merge's buffer count, carries an HB2 of
54.9 ps at the port and an HB1 of 27.7 ps near its end, and meets with +39.3
ps at SS (against -23.6 ps in SV1 behind an HB4 of 110.7 ps). The port's
hold path at FF ends at ``marker_taken``, a different register, behind the
same HB2 and its own HB3 and HB1, and meets with +19.8 ps. The worst
``mode_ready`` path keeps one HB1 (32.1 ps) and meets with +97.4 ps, and the
request queues' worst path meets with +61.8 ps.

.. code-block:: none

   Startpoint: marker_ready (input port clocked by clk)
   Endpoint: u_marker_merge.u_buffer.count[1]$_DFF_P_
                   919.21  919.21 v input external delay
        1    0.54   54.93 1011.58 v hold17319/Y (HB2xp67_ASAP7_75t_R)
        1    0.52   27.66 1263.10 ^ hold17451/Y (HB1xp67_ASAP7_75t_R)
                            39.32   slack (MET)

No class needed a second lever, and no RTL changed. The sign-off runs of the
grade are those of ``make signoff GRADE=1ghz`` in "Release 1.3".

Not run on G1A and G1B: the sign-off's function, layout and deck checks,
which the release run makes.
