Spare cells and clear-on-read in metal only
===========================================

Release 1.4 puts spare cells into both levels of both grades and then makes
clear-on-read of the dropped-acknowledgment count as a change in metal only.
These runs were made on commits f796f6e to 579a1bc, at 8 threads unless
named.

Spare cells (SP1)
-----------------

Placement adds one cluster in each square of the spare pitch that holds
logic. ``make check_spares`` on the final layouts:

==========  ========  =====  =========================  ======================  ==========================
level       clusters  cells  reach, um (limit)          utilization, with/no    spares used by the change
==========  ========  =====  =========================  ======================  ==========================
rps_bank    22        396    15.2 (20), 937.5 MHz       55.56% / 55.02%         31 of 374 (937.5 MHz)
rps_bank    22        396    15.6 (20), 1 GHz           55.73% / 55.17%         30 of 374 (1 GHz)
rps_top     61        732    27.0 (40)                  66.77% / 66.69%         none of 671
==========  ========  =====  =========================  ======================  ==========================

The utilization here is of the final layouts without fill. At placement the
partition reads 54.1% with the spares, against 53% +- 3 points. The partition's
final DEFs with spares are 975f1626 (937.5 MHz) and c5cce9ab (1 GHz), and the
top's are f064f1cd and 7f7f42dc. They came out byte for byte again after the
partition was rebuilt from its RTL. ``make check_spares_bad`` fails on a copy
with one spare input off its tie net, and the floorplan check fails on a
placement with one spare scan enable off its tie net.

Base sign-off at 937.5 MHz (MS7, S21, S22)
------------------------------------------

``make signoff SIGNOFF_OPTIONS=--record`` on a clean clone of f796f6e, with no
change in ``eco/``, signed off the base: the partition with SIGNOFF PASS
(S21, 27 checks) and the top with SIGNOFF PASS (S22, 28 checks). The make
failed four of its own steps:

* ``check_floorplan`` at both levels: "FAIL scan coverage: 2737 of 2759 scan
  flops in chains" (6849 of 6910 at the top). The spare flops were counted
  as scan flops missing from the chains (review row R46). The check was
  mended in c80a02a and passes on the same placements.
* ``flat_timing``: "FAIL SS func partitions' spread, ps 77.9 limit <= 70.0",
  in both modes. Setup +53.6 ps, hold +24.6 ps, insertion 470.3 ps and skew
  77.9 ps against 100 ps passed. The spare flops hang on the partitions'
  trees, and the cause of the wider spread is not yet traced.
* ``budget_table``: "scan out setup_outside SS -4.5 over budget".

The two open items stand in ``signoff/pending``. The records of S21 and S22
replace release 1.3's 937.5 MHz rows in ``runs/signoff.csv``.
The 1 GHz base was not signed off in this session.

The change (ME1, ME2, MO1, M7)
------------------------------

``make gds BLOCK=rps_bank ECO=1`` edits the routed base with
``eco/rps_bank.tcl``. From the stage's summaries:

=================================  ================  ================
figure                             937.5 MHz (ME1)   1 GHz (ME2)
=================================  ================  ================
spare cells used                   31                30
nets changed                       62                60
wire added, um                     754.2             670.8
router violations                  0                 0
setup WNS, base and change, ps     39.3 / 39.2       15.8 / 15.8
hold WNS, base and change, ps      10.2 / 10.2       10.5 / 10.5
least slack through a changed net  n/a               +74.4 ps
=================================  ================  ================

These are the layout tool's figures on its own extraction, not the sign-off's.
Both changed partitions were proved equal to the patched RTL (1,055 of 1,055
points). The same proof of the changed 937.5 MHz netlist against the base RTL
fails ("EQUIVALENCE DIFFERENCE: rsp_data[0] in frame 16"), so the proof sees
the change. The sign-off's frozen, structure and equiv checks on the 937.5 MHz
change (a partial run) passed: no cell added, removed, resized or moved, 69
nets routed again.

``make check_metal_only`` passed at both levels of both grades (MO1): every
cell with its master, place and orientation, the pins, and 17 GDS layers
below the first metal equal shape for shape (3,092,237 shapes in the
partition, 19.3 million at the top with the partitions' inside left to their
own level). ``make check_metal_only_bad`` fails on a copy with one spare moved
by a site ("places" and 13 base layers) and on one with a NAND2 swapped for a
NOR2 ("masters" and 5 base layers). The top's DEF of the change equals its
base byte for byte at both grades: the top's own layout did not change.

On the patched sources the bench passes at both levels (14 runs each), and
the new run ``dropped_count`` fails on the base RTL with 293 errors. Mutants
(M7, at 4 threads): the top caught 29 of 30 and 19 of 20 control, the
partition 28 of 30 and 18 of 20, as release 1.3. No mutant was drawn in the
changed code, so six faults made by hand in it were each caught by the new
run. The change has not yet had a whole sign-off run at either grade.

The stage's first trial runs on the 937.5 MHz base were made before the
review of the change, the spares and the stage (rows R45 to R50). The
review's cases were mended before the runs above.

Release 1.2's gap traced (TR1)
------------------------------

On release 1.3's 1 GHz layouts the top's own timing reads ``marker_ready``
10.2 ps better than flat timing (49.5 against 39.3 ps). 7.8 ps come from the
reference register of the port budgets, which the top alone takes from the
mean of its own registers, 8.3 ps earlier than the mean over both levels,
1.9 ps from the router's own extraction and 0.5 ps from the second corner
loaded in the ECO. The partition's timing view adds nothing (review row R41).

Release 1.3 rebuilt (R16)
-------------------------

On this machine, the flow of release 1.3 (f1fefdf, whose flow and RTL equal
v1.3's) rebuilt all four final DEFs byte for byte: c016243a and 3b5f4136 at
937.5 MHz, 638ce0c7 and da8336ac at 1 GHz.
