Hand-off views read back
========================

H1 is ``make handoff`` at commit 8723467, with 2 threads, on the layouts of
the sign-off runs S6 (partition) and S8 (top). It built every view of both
levels in one minute and read each level's netlist, SPEF and SDC back in a
fresh timing session per mode and corner. Every read-back came within 1 ps of
the sign-off.

.. code-block:: text

   PASS rps_bank func setup SS: +97.3 ps read back, +98.2 ps at sign-off, -0.9 ps apart (tolerance 2.0 ps)
   PASS rps_bank func hold FF: +10.0 ps read back, +10.0 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
   PASS rps_top func setup SS: +33.4 ps read back, +33.5 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
   PASS rps_top func hold FF: +5.9 ps read back, +5.9 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
   handoff: every read-back passed

Extraction
----------

The hand-off used to copy the flow's ``final.spef``, which the router's own
extractor writes. It reads about 15% more capacitance than the sign-off's
extraction (the mean ratio over the partition's 12,623 nets), and with it the
partition's setup read back as +87.3 ps, which is also the flow's final
report. The hand-off now extracts the routed DEF in the way the sign-off
does, and its files equal the sign-off's parasitics apart from the date line.
The kit has one set of extraction rules, so the slow and fast files are the
same.

Constraints
-----------

The first standalone constraints kept the reference pin of the port delays,
one file per mode, with the pin nearest the mean at both corners. Read back
in the layout tool, the top missed the sign-off's setup:

.. code-block:: text

   FAIL rps_top func setup SS: +6.8 ps read back, +33.5 ps at sign-off, -26.6 ps apart (tolerance 2.0 ps)
   FAIL rps_top shift setup SS: +3236.7 ps read back, +3241.9 ps at sign-off, -5.2 ps apart (tolerance 2.0 ps)

The worst path ran from ``u_bank7`` to ``scan_out[16]``. The layout tool's
timer took the reference pin's early arrival (404.9 ps) for the ``-max``
output delay, where OpenSTA, which the sign-off runs, takes its late arrival
(470.1 ps) and read +66.3 ps on the same port. OpenSTA on those files still
read +28.1 ps for the top, because no single register sits at the mean at
both corners: the chosen one was about 5 ps off at each. The hand-off now
writes one file per mode and corner, each with the pin that the sign-off's
procedure picks at that corner and its arrival added into every delay as a
number. OpenSTA read the top's final files at +33.41 ps setup (slow) and
+5.92 ps hold (fast), against +33.47 ps and +5.92 ps at sign-off.

==================================================  ==============  ==============
top, func, setup at SS                              layout tool     OpenSTA
==================================================  ==============  ==============
reference pin, one file per mode                    +6.8 ps         +28.1 ps
arrival as a number, one file per mode and corner   +33.4 ps        +33.4 ps
sign-off S8                                         +33.5 ps        +33.5 ps
==================================================  ==============  ==============

The flow's own final report of the top reads +11.1 ps on ``scan_out[14]``
for the same reason: the flow times the project's constraints in the layout
tool, with the router's extraction. Hold agrees there (+5.9 ps, and +10.4 ps
in the partition against +10.0 ps).

Bad inputs
----------

A copy of the partition's hand-off folder with the ``func`` clock period set
to 1,000 ps, the fast SPEF removed and the project's own shift constraints in
place of the handed-off ones failed every line, and the target with it:

.. code-block:: text

   FAIL rps_bank func setup SS: +30.7 ps read back, +98.2 ps at sign-off, -67.5 ps apart (tolerance 2.0 ps)
   FAIL rps_bank func hold FF: /tmp/handoff_bad/rps_bank_fast.spef not read: STA-1640
   FAIL rps_bank shift setup SS: /tmp/handoff_bad/rps_bank.shift.slow.sdc sources another file
   FAIL rps_bank shift hold FF: /tmp/handoff_bad/rps_bank_fast.spef not read: STA-1640

At the top, the top's own Liberty views in place of the partition's failed the
``func`` setup read-back with ``no Liberty view of rps_bank``.

Views
-----

The partition's views were checked by reading them. The slow Liberty view
written with the driving cell on ``clk`` kept came out identical to the
handed-off one, and its arcs from ``clk`` are tables over the transition at
that pin. The LEF carries ``SYMMETRY Y``, 171 signal pins on M4 and M6 at
the east edge, ``VDD`` and ``VSS`` as 23 M6 straps each, and obstructions on
M1 to M6 over the outline. The top places it N and FN and signed off on it
in S8.

Not checked: the typical corner, which has Liberty views but no SPEF or SDC;
the top's own Liberty and LEF, which were written again in H1 from the
current constraints but not read back; the GDS, which is a copy of the one
signed off. No timer other than the layout tool's and OpenSTA was tried.

H2 on the final layouts
-----------------------

H2 is ``make handoff`` on the clean checkout of run MS2, read back against
its sign-off runs S11 and S12. Written and read back in the layout tool, the
top's functional setup read +14.0 ps against +17.6 ps at sign-off and the
partition's worst path 5 ps off, over the 2 ps tolerance. The constraints had
taken the reference pin's clock arrival as 458.4 ps where the sign-off's
timer gives 454.8 ps. Both the constraints and the read-back now run in
OpenROAD, whose timer is the one the sign-off uses, and the constraints are
written from the final DEF (commits 11a10fb and dddc528). At dddc528 every
read-back matches:

.. code-block:: text

   PASS rps_bank func setup SS: +110.1 ps read back, +110.1 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
   PASS rps_bank func hold FF: +12.6 ps read back, +12.6 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
   PASS rps_top func setup SS: +17.6 ps read back, +17.6 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
   PASS rps_top func hold FF: +12.3 ps read back, +12.3 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
   handoff: every read-back passed

H3 with one parser of the port delays
-------------------------------------

H3 is ``make handoff`` at commit c18904a, with 3 threads, on the layouts of
release 1.0, read back against the sign-off runs S11 and S12. The ECO and the
hand-off constraints now read write_sdc's reference-pin port delays through
one procedure, which stops the stage on a line that it can't read, and the
hand-off constraints read the kit through the flow's own procedure without its
dont_use step (commits 0baacd6 and eab48b7). Every read-back matches, in both
modes:

.. code-block:: text

   PASS rps_bank func setup SS: +110.1 ps read back, +110.1 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
   PASS rps_bank func hold FF: +12.6 ps read back, +12.6 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
   PASS rps_bank shift setup SS: +4197.3 ps read back, +4197.3 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
   PASS rps_bank shift hold FF: +12.6 ps read back, +12.6 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
   PASS rps_top func setup SS: +17.6 ps read back, +17.6 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
   PASS rps_top func hold FF: +12.3 ps read back, +12.3 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
   PASS rps_top shift setup SS: +3643.7 ps read back, +3643.7 ps at sign-off, +0.0 ps apart (tolerance 2.0 ps)
   PASS rps_top shift hold FF: +12.3 ps read back, +12.3 ps at sign-off, -0.0 ps apart (tolerance 2.0 ps)
   handoff: every read-back passed

Before H3 we ran the ECO stage and every later one again on both levels from
the released routed databases, once after the two code commits and once at
c18904a. Each time the ECO and final DEFs, the final netlists and the final
extractions of both levels, and the partition's LEF and timing views, came out
byte for byte equal to release 1.0's. The GDS was not streamed again, because
its inputs did not change. The eight hand-off constraint files equal those
that the hand-off script of commit 485c701 writes from the same DEFs and
extractions, apart from write_sdc's date line.

A port delay with its reference pin out of braces, appended to write_sdc's
output, stopped the ECO's ``read_mode`` in the layout tool and the hand-off
constraints in OpenROAD, each with exit 1 and the line in the message. Before
0baacd6 the hand-off constraints would have passed such a line into the
handed-off file with its reference pin.

Every layout stage hashes ``flow/common.tcl`` into its stamp, so the change
made ``make`` want to rebuild both levels from the floorplan. Each call above
held the level's ``route.odb`` with ``-o`` (for ``make handoff`` through its
``MAKE`` variable, as ``-o`` is not passed to a sub-make), so that no stage
before the ECO ran. The floorplan to routing stamps of that build still carry
the earlier hash.

Not checked in H3: the typical corner and the top's own Liberty and LEF, as
in H1.
