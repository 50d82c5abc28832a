# Kahala-RPS

Kahala-RPS is the multicast replication-point selector of a VOQ fabric-interface chip. For each of 4,096
multicast groups it chooses ingress, fabric or egress replication from the group's fanout, its traffic
over a measurement window and the fabric's load, and moves a group between modes without reordering its
packets. It is built in ASAP7 as a top level, `rps_top`, around eight copies of one hardened partition,
`rps_bank`, each holding 512 groups and seven SRAMs, in two speed grades from the same RTL, outline and
floorplan: 937.5 MHz and 1 GHz (`GRADE=1ghz`).

<img src="doc/images/rps_top_final.png" alt="rps_top routed" height="400"> <img src="doc/images/rps_bank_final.png" alt="rps_bank routed" height="200">

The RTL was frozen at commit aa0225d; one fix followed, at commit 642380a, where the lookup port range
checked register data bits that the interface specification ignores. Two changes follow the base
layouts, made in metal only on spare cells that both levels carry. In the partition, a group read of
field 3 returns a bank's dropped-acknowledgment count and clears it (interface specification, section
Dropped acknowledgments), which release 1.4 added. At the top, the stage that carries `LOAD_SHIFT` up
the spine resets to the register's reset value, so the load filter starts again from 0 after a reset
(interface specification, section Load monitor). `rtl/` holds the base's RTL, and `eco/` the changes: a
patch of each for the RTL and the testbench (the first also for the reference model), and each level's
script that wires its change in spares.

The partition stands at a 3:2 outline (76.68 x 114.48 um, 1.49 tall for 1 wide, 53.7%) with its macros in
three columns, and the top repairs hold in an ECO on the sign-off's extraction of its routing. The top's
clock trunk runs up the spine to one tap per mirrored pair, and the top's own registers hang on branches
at the taps' inputs, so they share the whole trunk with the partitions. Every clock cell of the top is
SLVT, as in the partition, so both levels' trees scale alike between the corners, and each branch is aimed
at the partitions' flops at SS and FF (Kahala-RPS plan, section Clock). The spare flops hang on the
nearest leaf of the partition's tree and on branches of their own at the top, so they shape neither tree.

Each port group of the partition has its own budget, split so that both sides keep a margin at the worst
of the eight positions, at both corners and in both modes (Kahala-RPS integration notes, section Partition
budgets). The top's ECO repairs hold against a view of the partition whose input hold checks are those
budgets. `make budget_table` splits every partition pin of the final layouts at its budget
(`doc/budgets.rst`). The setup paths into the partitions' scan inputs are false in the functional mode,
with the proof `make scan_exception`.

The 1 GHz grade is the same design closed at a 1.000 ns period, with port budgets of 0.9375 times the
937.5 MHz grade's (Kahala-RPS plan, section Speed grades), built from the same RTL, outline and
floorplan at its own period.

## The changed design

Both changes are signed off at both grades. `make signoff` on clean checkouts of commit 958eb41 read
SIGNOFF PASS at both levels of the changed design, 29 checks each, and passed every project check: run
MS15 at 937.5 MHz (S37, S38) and run MS16 at 1 GHz (S39, S40). The partition's checks include a planted
fault, a flip that writes only three of the epoch's four bits, which the migration run must catch (run
FL1). These runs rebuilt every layout byte for byte and recorded the same figures as runs MS13 and MS14
on commit b0a0a97, from which the tables below take theirs. `make handoff ECO=1` read every view of both
grades back at the sign-off's figures (runs H10 and H11). `signoff/pending` is empty. The load shift
change has no run with `--release` and no tag yet.

`make signoff` on a clean checkout rebuilds each grade's base from `rtl/`, applies both changes from
`eco/` in metal only, and signs off the changed design with every project check; `make signoff BASE=1`
signs off the base alone. The runs of the epoch test are recorded in `runs/ep1-epoch-wrap.rst`, those
of the load shift change in `runs/ls1-load-shift-reset.rst`, those of release 1.4 in
`runs/rl9-release.rst`, and the base and the clear-on-read change's own stage in
`runs/sp2-spare-flop-clock.rst`.

- The base is commit 85cbe2e, signed off at both grades on clean clones (below).
- Release 1.4, with the clear-on-read change alone, is commit 263a265, tagged `v1.4`. Both levels of
  both grades read SIGNOFF PASS with `--release` there (runs RL9 to RL12).
- The clear-on-read change takes 31 spare cells of the partition at 937.5 MHz and 30 at 1 GHz, and the
  load shift change 4 of the top's at each grade. Both levels pass the project's metal-only check and
  the sign-off's frozen check.
- Flat timing, the budget split and the scan exception proof time the partitions' memories at the
  partition's 10% derate (design review, row R56).

## Targets, 937.5 MHz grade

Figures of the changed design. Runs S33 and S34 are the sign-off runs of `make signoff` on a clean
checkout (run MS13, commit b0a0a97), and T21, SX9 and BT21 its flat timing, scan exception proof and
budget split, on the same commit.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | partition +37.3 ps, top +54.9 ps, both levels flat +41.9 ps | S33, S34, T21 |
| hold at FF, 10 ps uncertainty | slack >= 0 | partition +10.3 ps, top +10.0 ps, flat +10.0 ps | S33, S34, T21 |
| insertion delay, clock port to every flop and SRAM | <= 600 ps at SS | 444.1 ps at SS | T21 |
| skew across both levels | <= 100 ps | 53.7 ps at SS and 38.9 ps at FF under one derate | T21 |
| clock plan's shares | trunk 335 ps; spreads 70 and 50 ps, middles within 20 ps | trunk 311.5 ps; partitions 35.5 and 24.5 ps, top 42.5 and 29.8 ps, middles 14.7 and 11.7 ps apart (SS and FF) | T21 |
| port budgets of the top | lookup 425 ps, marker, ack and mode 535 ps, fabric load 585 ps | met in the sign-off's port timing | S34 |
| partition budgets | both sides met at every position | every side of every group in both modes at SS and FF; least +35.5 ps inside setup (`ack_*` inputs at SS), +36.8 ps outside setup (scan outputs at SS), +18.9 ps inside hold and +13.2 ps outside hold (scan inputs at FF) | BT21 |
| lookup latency, every bank | <= 11 cycles, equal | 9 cycles on every bank and port | S34; MS13 latency table |
| lookups per cycle, groups spread | >= 3.9 | 3.95 | S34 |
| lookups per cycle, one bank | >= 0.9 | 0.992 | S34 |
| SLVT share of cells | <= 35% | partition 4.8%, top 19.1% | MS13 |
| partition outline | about 3:2 at 53% | 76.68 x 114.48 um, 1.49; die area 8,778.3 um2 against 8,500 to 9,250 | S33; MS13 floorplan check |
| partition pins and channels | on the spine-facing edge; channels <= 12 um | 171 of 171 on the east edge; 11.86 um | MS13 floorplan check |
| routing layers | M1-M6 partition; M1-M7 top, M8/M9 power | as required | S33; S34 |
| scan and reset | full scan, 18 chains; no control output unknown after reset | 18 chains shift their length and polarity; the four-state runs pass | MS13 |
| static IR drop per rail | <= 3%: 1% partition, 2% top | partition 0.56% and 0.56%, top 1.14% and 1.46%, sum 1.70% and 2.03% | S33; S34; MS13 |
| DRC, router and LVS | no class beyond a stock block's | 0 router violations, DRC and LVS clean at both levels | S33; S34 |
| mutants caught | 26 of 30, 14 of 20 control; no rate below release 1.3's | top 29 and 19, partition 28 and 18, as in release 1.3 | S34; S33 |
| coverage, lines and branches | 90% | top 100% and 98.5%, partition 100% and 97.7% | S34; S33 |
| cells | 22,000 per partition, 16,000 top (estimates) | 10,544 and 22,658 synthesized (the top from the changed RTL); 13,099 and 36,221 placed | S33; S34 |
| power on the workload, TT | (estimate 310 mW) | partition 55.2 mW, block 454.0 mW | S33; S34 |
| spare cells, partition | a cluster within reach of every register | 26 clusters, 468 cells, reach 15.6 um (limit 20 um); 31 used, 411 left | MS13 spare check |
| spare cells, top | a cluster within reach of every register | 60 clusters, 720 cells, reach 29.4 um (limit 40 um); 4 used, 656 left | MS13 spare check |
| utilization with / without spares | outline goal holds | partition 55.67% / 55.04%, top 66.77% / 66.70% | MS13 spare check |
| changes in metal only | no cell added, removed, moved or swapped; base layers unchanged | both levels: 0 cells added, removed, moved or of another master, 17 base layers equal; the sign-off's frozen check passed at both levels | MS13 metal-only check; S33; S34 |
| changes proved against the changed RTL | equivalence | partition 1,055 of 1,055 compare points; the sign-off's proof passed at both levels, at the top on 6,850 of 6,850 registers | MS13; S33; S34 |
| changes: nets, wire | (recorded) | partition 61 nets, 902.5 um of wire added, least setup slack through a changed net +100.1 ps; top 10 nets, 15.7 um, +271.3 ps | ME3, 85cbe2e; ME5, b0a0a97 |
| paths out of and into the memories, flat, at the memories' 10% derate | slack >= 0 | setup at SS +152.8 ps out, +84.0 ps in; hold at FF +179.9 ps out, +20.6 ps in | T21 |
| hand-off views | read back at the sign-off's figures | every level, mode and corner less than 0.05 ps from S33 and S34 (tolerance 2.0 ps) | H10 |

## Targets, 1 GHz grade

The grade's limits are the 937.5 MHz grade's with a 1.000 ns period, port budgets of 0.9375 times theirs
and the macro power scaled with the clock. Runs S35 and S36 are the sign-off runs of `make signoff
GRADE=1ghz` on a clean checkout (run MS14, commit b0a0a97), and T22, SX10 and BT22 its flat timing, scan
exception proof and budget split, on the same commit.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | partition +18.3 ps, top +24.5 ps, both levels flat +13.7 ps | S35, S36, T22 |
| hold at FF, 10 ps uncertainty | slack >= 0 | partition +10.0 ps, top +10.1 ps, flat +10.1 ps | S35, S36, T22 |
| insertion delay, clock port to every flop and SRAM | <= 600 ps at SS | 446.0 ps at SS | T22 |
| skew across both levels | <= 100 ps | 54.4 ps at SS and 39.4 ps at FF under one derate | T22 |
| clock plan's shares | trunk 335 ps; spreads 70 and 50 ps, middles within 20 ps | trunk 298.2 ps; partitions 51.8 and 31.0 ps, top 44.8 and 29.9 ps, middles 6.1 and 8.9 ps apart (SS and FF) | T22 |
| port budgets of the top | lookup 399 ps, marker, ack and mode 502 ps, fabric load 549 ps | met in the sign-off's port timing | S36 |
| partition budgets | both sides met at every position | every side of every group in both modes at SS and FF; least +15.2 ps inside setup (scan outputs at SS), +69.7 ps outside setup (scan outputs at SS), +14.8 ps inside hold and +14.3 ps outside hold (scan inputs at FF) | BT22 |
| lookup latency, every bank | <= 11 cycles, equal | 9 cycles on every bank and port | S36; MS14 latency table |
| lookups per cycle, groups spread | >= 3.9 | 3.95 | S36 |
| lookups per cycle, one bank | >= 0.9 | 0.992 | S36 |
| SLVT share of cells | <= 35% | partition 3.8%, top 14.2% | MS14 |
| partition outline | about 3:2 at 53% | 76.68 x 114.48 um, 1.49; die area 8,778.3 um2 | S35; MS14 floorplan check |
| partition pins and channels | on the spine-facing edge; channels <= 12 um | 171 of 171 on the east edge; 11.86 um | MS14 floorplan check |
| routing layers | M1-M6 partition; M1-M7 top, M8/M9 power | as required | S35; S36 |
| scan and reset | 18 chains shift; no control output unknown after reset | both pass | MS14 |
| static IR drop per rail, with 4.27, 3.2 and 1.07 mW macros | <= 3%: 1% partition, 2% top | partition 0.59% and 0.60%, top 1.21% and 1.56%, sum 1.80% and 2.16% | S35; S36; MS14 |
| DRC, router and LVS | no class beyond a stock block's | 0 router violations, DRC and LVS clean at both levels | S35; S36 |
| mutants caught | 26 of 30, 14 of 20 control; no rate below release 1.3's | top 29 and 19, partition 28 and 18, as in release 1.3 | S36; S35 |
| coverage, lines and branches | 90% | top 100% and 98.5%, partition 100% and 97.7% | S36; S35 |
| cells | 22,000 per partition, 16,000 top (estimates) | 10,578 and 23,289 synthesized (the top from the changed RTL); 12,757 and 36,294 placed | S35; S36 |
| power on the workload, TT | (estimate 310 mW) | partition 58.8 mW, block 482.9 mW | S35; S36 |
| spare cells, partition | a cluster within reach of every register | 23 clusters, 414 cells, reach 15.3 um (limit 20 um); 30 used, 361 left | MS14 spare check |
| spare cells, top | a cluster within reach of every register | 60 clusters, 720 cells, reach 27.3 um (limit 40 um); 4 used, 656 left | MS14 spare check |
| utilization with / without spares | outline goal holds | partition 55.32% / 54.76%, top 66.76% / 66.69% | MS14 spare check |
| changes in metal only | no cell added, removed, moved or swapped; base layers unchanged | both levels: 0 cells added, removed, moved or of another master, 17 base layers equal; the sign-off's frozen check passed at both levels | MS14 metal-only check; S35; S36 |
| changes proved against the changed RTL | equivalence | partition 1,055 of 1,055 compare points; the sign-off's proof passed at both levels, at the top on 6,850 of 6,850 registers | MS14; S35; S36 |
| changes: nets, wire | (recorded) | partition 60 nets, 665.1 um of wire added, least setup slack through a changed net +46.6 ps; top 10 nets, 92.8 um, +313.6 ps | ME4, 85cbe2e; ME6, b0a0a97 |
| paths out of and into the memories, flat, at the memories' 10% derate | slack >= 0 | setup at SS +67.6 ps out, +104.5 ps in; hold at FF +178.0 ps out, +19.9 ps in | T22 |
| hand-off views | read back at the sign-off's figures | every level, mode and corner less than 0.05 ps from S35 and S36 (tolerance 2.0 ps) | H11 |

## The base

The base is commit 85cbe2e: release 1.3's design with spare cells at both levels, before the changes.
Both grades were signed off on clean clones with `make signoff BASE=1`.

| figure | 937.5 MHz | 1 GHz | runs, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels: partition setup +38.6 ps, hold +10.3 ps; top +53.3 ps, +10.0 ps; every own check passed | SIGNOFF PASS at both levels: partition setup +16.7 ps, hold +9.8 ps; top +24.5 ps, +10.1 ps; every own check passed | S23, S24, MS8, 85cbe2e; S25, S26, MS9, 500abee (85cbe2e's flow) |
| flat timing at SS: setup, partitions' and top's own spread | +42.0 ps, 35.5 ps, 42.5 ps | +13.6 ps, 51.8 ps, 44.8 ps | SP4; SP3; 85cbe2e |
| budget split | every side met | every side met | SP4; SP3; 85cbe2e |
| partition spares: clusters, cells, reach (limit 20 um) | 26, 468, 15.6 um | 23, 414, 15.3 um | SP4; SP3; 85cbe2e |
| top spares: clusters, cells, reach (limit 40 um) | 60, 720, 29.4 um | 60, 720, 27.3 um | SP4; SP3; 85cbe2e |
| partition utilization with / without spares | 55.67% / 55.04% | 55.32% / 54.76% | SP4; SP3; 85cbe2e |
| final DEFs, partition and top (md5) | bfc96dcf, ac2841e5 | 3b850115, 9ae84e8c | MS8; MS9 |

![The changed partition, with the nets of the change in red](doc/images/rps_bank_eco_nets.png)
![The changed top, with the nets of the load shift change in red](doc/images/rps_top_eco_nets.png)

Release 1.3 is commit 06e23b8, tagged `v1.3`; its targets are in `runs/rl7-release.rst`, and its commit
still builds its final DEFs byte for byte (run R16). Releases 1.0 to 1.2 are tagged `v1.0`, `v1.1` and
`v1.2`.

The partition is half its planned size because its logic came out smaller than estimated with the
largest in-flight table the record memory allows (32 entries); nothing was added to reach a size.
Figures that rest on the SRAMs' typical-only views are estimates.

## Building

The project needs the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, Verilator, OpenROAD, KLayout and the ASAP7 platform in
`$FLOW_HOME`. Everything is rebuilt from the committed files; `build/` holds only results.

```
make ci                          # the test command: what CI runs
make signoff SIGNOFF_RUN=MS13    # each level's base to GDS, the changes in metal only, the sign-off command on
                                 # each changed level and the project's checks; SIGNOFF_RUN names the run
                                 # in its budget table
make signoff BASE=1              # the same for the base alone, without the changes
make signoff GRADE=1ghz          # the same for the 1 GHz grade; GRADE=1ghz works on every target below
make gds abstract BLOCK=rps_bank # the partition to GDS, its LEF and timing views for the top, and the
                                 # fast view with its input hold budgets for the top's ECO
make gds BLOCK=rps_top
make gds BLOCK=rps_bank ECO=1    # the clear-on-read change in metal only on the partition's routed base; ECO=1
                                 # selects the changes' builds for the targets below
make gds BLOCK=rps_top ECO=1     # the load shift change in metal only on the top's routed base
make check_spares BLOCK=rps_bank # the spare clusters, their mix, tie-offs and reach, and the spares a change used
make check_metal_only ECO=1 BLOCK=rps_bank  # base against change: cells, masters, places, pins, GDS below M1
make check_metal_only_bad ECO=1 BLOCK=rps_bank  # the same on a moved cell and a swapped master: must fail
make handoff ECO=1               # GDS, LEF, Liberty, netlist, SPEF and SDC of each level, in build/LEVEL/handoff,
                                 # read back against the sign-off reports
make flat_timing                 # both levels flat, each mode at SS and FF, with skew and the clock shares
make budget_table                # doc/budgets.rst: each side of every partition pin against its budget
make scan_exception              # the proof of the functional-mode false path into the partitions' scan inputs
make scan_shift                  # the final netlists shift through all 18 chains
make four_state random_start     # the project's own simulations of reset
make latency_table               # doc/latency.rst from the testbench
make place equivalence           # the placed partition proved against its RTL; EQUIVALENCE_FROM=final for the routed one
make equivalence_bad             # the same proof on a copy with one broken gate, which it must find
make bank_pins                   # the directed bench at the partition's own pins
make model                       # the Murphi protocol models (outside CI)
```

`make ci` runs the macro model test, the partition pin bench, the sign-off command's lock, design, bench, mutant and coverage
checks at both levels, the partition through placement with its equivalence proof, the early
constraint checks of both levels on their placed layouts, and the floorplan and scan targets. For the
1 GHz grade it runs the lock and design checks, and places both levels for the floorplan targets and the
early constraint checks. Only `SIGNOFF PASS` from `signoff run signoff/NAME.toml` is a sign-off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; SRAMs, clock gates and the reset synchronizer behind wrappers |
| `models/` | the project's own models of the three SRAM macros |
| `tb/` | the reference model and the self-checking testbench |
| `model/` | the Murphi protocol models |
| `constraints/` | SDC by level, speed grade and mode |
| `flow/` | the layout scripts, common and per level |
| `tools/` | everything that names a particular tool, with its versions |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | the interface specification, the plan, integration notes, the review table, the protocol models and the latency table |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/` | the project's own checks: floorplan and scan targets, SLVT share, flat timing, partition budgets, the proof of the functional-mode scan false path, scan chains, latency table, drop sum, and a one-gate break for the equivalence proof |
| `tests/` | the macro model test, the partition pin bench, the scan shift bench and the fault that the partition's sign-off plants |

## Known misses and limits

- The budget split times an input's inside with the transition that the top delivers, not with the
  `BUFx4` driver of the partition's constraints, so the inside can read above the partition's own timing
  (design review, row R29; 6.5 ps on the request inputs at FF on run R6's layouts). The split credits
  each pin's outside with the reconvergence of the least shared clock path behind it, none at the scan
  pins, and the typical corner is not split.
- The top's repairs time the partitions on their own timing views, not on their setup shares, so an
  outside setup share is met only by the margin that the top's layout leaves. Over five layouts of the
  same RTL and budgets, bank 0's `ack_ready` read between -12.1 and +149.2 ps outside, and two shares of
  the 937.5 MHz grade moved in release 1.4 (integration notes, section Partition budgets). `make
  budget_table` judges every side on each final layout.
- The top's ECO holds each partition input to its hold budget through the partition's budget view,
  but the partition outputs' hold is repaired against the partition's own view, and the budget view
  stands only for the fast corner. The budget split checks the top's share of every group on the final
  layouts (design review, row R38).
- Mutant survivors (run M6): top 18 (equivalent, argued from the RTL) and 107 (a `HYSTERESIS` write of 0,
  which the top's port never passes to a bank); partition 7 (a mode count of 16, which the top's ports
  can't produce), 17 (seen at the top's ports only in timing and in how many mode changes wait, which
  the interface specification leaves free), and 101 and 102 (equivalent, argued from the RTL). The
  partition pin bench (`make bank_pins`) fails on 7, 17 and 107, but no sign-off configuration runs it,
  so they still count as survivors. See `runs/m6-survivor-tests.rst`.
- The ECO picks its port delays' reference pin with both corners loaded, and the sign-off with one. The
  ECO's own report after the repair reads the router's extraction, which reads the top's clock trunk 10 to
  15 ps faster at FF than the sign-off's.
- The clock plan first gave the top's own registers 75 ps of spread and their middle 10 ps from the
  partitions'. The layouts spread them over 28 to 41 ps but put their middle 8 to 17 ps before the
  partitions', so the shares were split again as 50 and 20 ps (runs T12 and T13, record "A clock balanced
  at both corners"). The specification's skew and insertion limits are unchanged.
- Setup at SS keeps less margin than in release 1.1: the worst path is `marker_ready` into the marker
  merge, which the ECO padded for its hold at FF (run T13).
- At 1 GHz the top's own timing read release 1.2's `marker_ready` paths 15.9 ps better than flat timing
  did (run SV1). Run TR1 traced the gap to the reference register of the port budgets (7.8 ps), the
  router's extraction (1.9 ps) and the second corner (0.5 ps), and none to the partition's view. The
  top's ECO keeps 20 ps of setup margin, and the grade is judged on flat timing (design review, row R41). Hold cells still pad those paths in the 1 GHz
  layouts, an HB2 and an HB1, with +39.3 ps of setup left (run G1B).
- `+test=random +seed=1` fails in the project's simulator (437 errors on the base sources, run SD1): the
  reference model picks the wrong one of two destination sets with the same count for a migration. The
  sign-off's bench passes the same seed, because it draws another sequence from it. The model is not
  mended yet (design review, row R53).
- The reference model has no load filter. It takes the load's part of each decision from a hint that
  a directed run gives, so no random run judges the filter, and a fault in it is found only by directed
  runs such as `+test=load_reset` (design review, row R55).
- The 5-bit marker sequence wraps from 31 to 0 at a group's 32nd migration, and no run shows a fault in
  that wrap. A group starts at most one migration per sweep visit, once in a window of at least 4,096
  cycles, and every run is shorter than 32 such windows (the longest, the migration run, takes 126,752
  cycles). The 4-bit epoch's wrap at the 16th migration is judged (run EP1).
- The SRAM figures rest on typical-only views and are estimates.
- The sign-off's proof of the partition against the RTL leaves 43 of its 9,137 compare points to random
  cycles (runs S1 and S6): bits 44:40 of a group's fanout in `u_lookup.last_word` and in the state
  buffer's entries. The RTL adds up the 32-bit destination set bit by bit, synthesis builds a tree of full
  adders, and the sign-off's solver does not prove the two forms equal within its conflict limit. Our own
  equivalence proof decides the count where it reaches the response port and the state memory, but not
  register by register, and it finds one broken gate in that logic (runs EQ1 to EQ3, record
  "Equivalence of the partition with its RTL").
