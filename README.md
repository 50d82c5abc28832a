# Kahala-RPS

Kahala-RPS is the multicast replication-point selector of a VOQ fabric-interface chip. For each of 4,096
multicast groups it chooses ingress, fabric or egress replication from the group's fanout, its traffic
over a measurement window and the fabric's load, and moves a group between modes without reordering its
packets. It is built in ASAP7 as a top level, `rps_top`, around eight copies of one hardened partition,
`rps_bank`, each holding 512 groups and seven SRAMs, in two speed grades from the same RTL, outline and
floorplan: 937.5 MHz and 1 GHz (`GRADE=1ghz`).

<img src="doc/images/rps_top_final.png" alt="rps_top routed" height="400"> <img src="doc/images/rps_bank_final.png" alt="rps_bank routed" height="200">

The RTL was frozen at commit aa0225d; one fix followed, at commit 642380a, where the lookup port range
checked register data bits that the interface specification ignores. The partition stands at a 3:2
outline (76.68 x 114.48 um, 1.49 tall for 1 wide, 53.7%) with its macros in three columns, and the top
repairs hold in an ECO on the sign-off's extraction of its routing.

The top's clock trunk runs up the spine to one tap per mirrored pair, and the top's own registers hang
on branches at the taps' inputs, so they share the whole trunk with the partitions. Every clock cell of
the top is SLVT, as in the partition, so both levels' trees scale alike between the corners, and each
branch is aimed at the partitions' flops at SS and FF (Kahala-RPS plan, section Clock). Skew is 63.0 ps at SS and
44.9 ps at FF, where release 1.1 read 100.8 ps (runs T11 and T14).

Each port group of the partition has its own budget, split so that both sides keep a margin at the worst
of the eight positions, at both corners and in both modes (Kahala-RPS integration notes, section Partition budgets).
The top's ECO repairs hold against a view of the partition whose input hold checks are those budgets.
`make budget_table` splits every partition pin of the final layouts at its budget, and every side meets
(run BT14). The setup paths into the partitions' scan inputs are false in the functional mode, with the
proof `make scan_exception` (run SX4).

`make signoff` on a clean checkout (run MS4, commit 8e0aaee, 78 minutes at 8 threads) rebuilt both
levels to GDS, ECOs included, read SIGNOFF PASS on the partition (run S15) and on the top with its eight
partitions (run S16), and passed every one of the project's own checks: the routed partition's equivalence
proof, flat timing with skew at both corners and the clock plan's shares, the scan exception proof, the
partition budgets, the scan shift, the four-state run, the latency table, the SLVT share, the floorplan
targets and the drop sum across both levels. `signoff/pending` is empty.

The 1 GHz grade is the same design closed at a 1.000 ns period, with port budgets of 0.9375 times the
937.5 MHz grade's (Kahala-RPS plan, section Speed grades). Release 1.2's layouts timed at the new period
missed setup by 23.6 ps flat, in 43 endpoints of the top, most behind hold cells that the ECO had placed at
937.5 MHz (run SV1). Built from its RTL at its own period, with the partition budgets split again, the
grade closed without an RTL change (runs G1A and G1B): flat setup +31.5 ps at SS and hold +10.2 ps at FF,
skew 47.8 and 35.7 ps. Its targets are in their own table below.

Release 1.3 is commit 06e23b8, tagged `v1.3`, and holds both grades. The 937.5 MHz grade's commands are
as before: `make signoff SIGNOFF_OPTIONS=--release` on a clean checkout (run MS5, commit c561e71, 88
minutes at 8 threads) rebuilt its final DEFs byte for byte as release 1.2's, read SIGNOFF PASS with the
release bars at both levels (runs S17 and S18) and passed every project check with 1.2's figures.
`make signoff GRADE=1ghz` on a clean checkout of commit bbd64ef, whose layout inputs are those of c561e71
(run MS6), read SIGNOFF PASS at both levels of the 1 GHz grade (runs S19 and S20), every project check
passed, and `--release` passed on its build (runs RL7 and RL8). `make handoff` read every view of both
grades back at the sign-off's figures (runs H6 and H7). `signoff/pending` is empty. 1.2's own commit, tag
`v1.2`, still builds its released final DEFs byte for byte (run R15). Releases 1.0, 1.1 and 1.2 are
tagged `v1.0`, `v1.1` and `v1.2`.

## Targets, 937.5 MHz grade

Figures name the run in `runs/` and the commit they come from. Runs S15 and S16 are the sign-off runs of
MS4, and T14, SX4 and BT14 its flat timing, scan exception proof and budget split, all on commit 8e0aaee.
Release 1.3's run MS5 (commit c561e71) rebuilt these layouts byte for byte and repeated every figure
(runs S17, S18, T15, SX5 and BT15).

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | partition +50.4 ps, top +25.9 ps, both levels flat +10.0 ps | S15, S16, T14 |
| hold at FF, 10 ps uncertainty | slack >= 0 | partition +10.3 ps, top +10.2 ps, flat +10.2 ps | S15, S16, T14 |
| insertion delay, clock port to every flop and SRAM | <= 600 ps at SS | 445.1 ps at SS (310.7 ps at FF) | T14 |
| skew across both levels | <= 100 ps | 63.0 ps at SS and 44.9 ps at FF under one derate (113.7 and 79.7 ps from the latest late to the earliest early arrival) | T14 |
| clock plan's shares | trunk 335 ps; spreads 70 and 50 ps, middles within 20 ps | trunk 294.1 ps; partitions 63.0 and 37.0 ps, top 36.7 and 28.3 ps, middles 8.4 and 12.3 ps apart (SS and FF) | T14 |
| partition budgets | both sides met at every position | every side of every group in both modes at SS and FF; least +18.7 ps (inside hold of the scan inputs at FF), +21.0 ps outside (setup of the scan outputs at SS) and +23.2 ps outside hold (scan inputs at FF) | BT14 |
| lookup latency, every bank | <= 11 cycles, equal | 9 cycles on every bank and port (`doc/latency.rst`) | L2, 8ed72e4 |
| lookups per cycle, groups spread | >= 3.9 | 3.95 | S16 |
| lookups per cycle, one bank | >= 0.9 | 0.992 | S16 |
| SLVT share of cells | <= 35% | partition 5.0%, top 13.5% | MS4 |
| partition outline | about 3:2 at 53% | 76.68 x 114.48 um, 1.49 at 53.7%; die area 8,778.3 um2 against 8,500 to 9,250 | S15; F3, 03728b1 |
| partition pins | all on the spine-facing edge | 171 of 171 on the east edge | MS4 floorplan check |
| plain channels between partitions | <= 12 um | 11.856 um | MS4 floorplan check |
| routing layers | M1-M6 partition; M1-M7 top, M8/M9 power | as required | S15; S16 |
| static IR drop per rail | <= 3%: 1% partition, 2% top | partition 0.56% and 0.56%, top 1.14% and 1.46%, sum 1.69% and 2.03% | S15; S16; MS4 |
| DRC, router and LVS | no class beyond a stock block's | 0 router violations, DRC and LVS clean at both levels | S15; S16 |
| scan | full scan, 18 chains | 18 chains shift their length and polarity | MS4 |
| no control output unknown after reset | four-state run | passes | MS4 |
| mutants caught | 26 of 30, 14 of 20 control | top 29 and 19, partition 28 and 18 | S16; S15 |
| coverage, lines and branches | 90% | top 100% and 98.5%, partition 100% and 97.7% | S16; S15 |
| cells | 22,000 per partition, 16,000 top (estimates) | 10,537 and 22,530 synthesized; 12,461 and 35,047 after the ECO | S15; S16 |
| power on the workload, TT | (estimate 310 mW) | partition 55.2 mW, block 452.5 mW | S15; S16 |

The partition is half its planned size because its logic came out smaller than estimated with the
largest in-flight table the record memory allows (32 entries); nothing was added to reach a size.
Figures that rest on the SRAMs' typical-only views are estimates.

## Targets, 1 GHz grade

The grade's limits are the 937.5 MHz grade's with a 1.000 ns period, port budgets of 0.9375 times theirs
and the macro power scaled with the clock. Runs S19 and S20 are the sign-off runs of `make signoff
GRADE=1ghz` (run MS6, commit bbd64ef), T16, SX6 and BT16 its flat timing, scan exception proof and budget
split, and RL7 and RL8 the release runs on its build.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | partition +15.5 ps, top +47.2 ps, both levels flat +31.5 ps | S19, S20, T16 |
| hold at FF, 10 ps uncertainty | slack >= 0 | partition +10.6 ps, top +10.2 ps, flat +10.2 ps | S19, S20, T16 |
| insertion delay, clock port to every flop and SRAM | <= 600 ps at SS | 439.6 ps at SS | T16 |
| skew across both levels | <= 100 ps | 47.8 ps at SS and 35.7 ps at FF under one derate | T16 |
| clock plan's shares | trunk 335 ps; spreads 70 and 50 ps, middles within 20 ps | trunk 300.7 ps; partitions 42.6 and 31.5 ps, top 38.1 and 25.6 ps, middles 7.4 and 7.2 ps apart (SS and FF) | T16 |
| port budgets of the top | lookup 399 ps, marker, ack and mode 502 ps, fabric load 549 ps | met in the sign-off's port timing | S20 |
| partition budgets | both sides met at every position | every side of every group in both modes at SS and FF; least +13.6 ps inside setup (marker outputs at SS), +33.9 ps outside setup (mode outputs at SS), +16.7 ps inside hold (scan inputs at FF) and +13.1 ps outside hold (response outputs at FF) | BT16 |
| lookup latency, every bank | <= 11 cycles, equal | 9 cycles on every bank and port | S20 |
| lookups per cycle, groups spread | >= 3.9 | 3.95 | S20 |
| lookups per cycle, one bank | >= 0.9 | 0.992 | S20 |
| SLVT share of cells | <= 35% | partition 4.2%, top 12.4% | MS6 |
| partition outline | about 3:2 at 53% | 76.68 x 114.48 um, 1.49 at 53.7% (the 937.5 MHz grade's) | S19 |
| partition pins and channels | on the spine-facing edge; channels <= 12 um | 171 of 171 on the east edge; 11.856 um | MS6 floorplan check |
| routing layers | M1-M6 partition; M1-M7 top, M8/M9 power | as required | S19; S20 |
| scan and reset | 18 chains shift; no control output unknown after reset | both pass | MS6 |
| static IR drop per rail, with 4.27, 3.2 and 1.07 mW macros | <= 3%: 1% partition, 2% top | partition 0.59% and 0.60%, top 1.22% and 1.57%, sum 1.81% and 2.17% | S19; S20; MS6 |
| DRC, router and LVS | no class beyond a stock block's | 0 router violations, DRC and LVS clean at both levels | S19; S20 |
| mutants caught | 26 of 30, 14 of 20 control | top 29 and 19, partition 28 and 18 (the same RTL and bench) | S20; S19 |
| coverage, lines and branches | 90% | top 100% and 98.5%, partition 100% and 97.7% | S20; S19 |
| cells | 22,000 per partition, 16,000 top (estimates) | 10,595 and 22,574 synthesized; 12,446 and 35,204 after the ECO | S19; S20 |
| power on the workload, TT | (estimate 310 mW) | partition 59.1 mW, block 484.5 mW (937.5 MHz grade: 55.2 and 452.5 mW) | S19; S20 |

The 1 GHz grade needed no RTL change, and its constraints differ from the 937.5 MHz grade's only in the
period, the port budgets and the partition's setup budgets. The figures rest on the same typical-only
SRAM views and are estimates where they touch the SRAMs.

## Release 1.4, in progress

Release 1.4 adds spare cells to both levels and clears the dropped-acknowledgment count on a group read
of field 3 (interface specification, section Dropped acknowledgments) as a change in metal only. It is
not signed off yet. Runs are in `runs/sp1-spare-cells.rst` and `runs/sp2-spare-flop-clock.rst`.

The base is commit 85cbe2e. The spare flops no longer shape either level's clock tree, and the budget
split reads the top's port delays as the sign-off does. Two partition shares of the 937.5 MHz grade moved
(scan outputs 865 ps, `ack_ready` 845 ps). The figures of the base and the change:

| figure | 937.5 MHz | 1 GHz | runs, commit |
|---|---|---|---|
| partition spares: clusters, cells, reach (limit 20 um) | 26, 468, 15.6 um | 23, 414, 15.3 um | SP4; SP3; 85cbe2e |
| top spares: clusters, cells, reach (limit 40 um) | 60, 720, 29.4 um | 60, 720, 27.3 um | SP4; SP3; 85cbe2e |
| partition utilization with / without spares | 55.67% / 55.04% | 55.32% / 54.76% | SP4; SP3; 85cbe2e |
| base, flat timing at SS: setup, partitions' and top's own spread | +42.0 ps, 35.5 ps, 42.5 ps | +13.6 ps, 51.8 ps, 44.8 ps | SP4; SP3; 85cbe2e |
| base, budget split | every side met | every side met | SP4; SP3; 85cbe2e |
| base sign-off, `make signoff BASE=1` on a clean clone | SIGNOFF PASS at both levels: partition setup +38.6 ps, hold +10.3 ps; top +53.3 ps, +10.0 ps; every own check passed | SIGNOFF PASS at both levels: partition setup +16.7 ps, hold +9.8 ps; top +24.5 ps, +10.1 ps; every own check passed | S23, S24, MS8, 85cbe2e; S25, S26, MS9, 500abee (85cbe2e's flow) |
| change: partition spares used, left | 31, 411 | 30, 361 | ME3; ME4; 85cbe2e |
| change: nets, wire added, WNS base to change | 61, 902.5 um, 36.1 to 36.1 ps | 60, 665.1 um, 16.7 to 16.7 ps | ME3; ME4; 85cbe2e |
| change: top spares used, left | 0, 660 | 0, 660 | ME3; ME4; 85cbe2e |
| change: own proof against the changed RTL | 1,055 of 1,055 points | 1,055 of 1,055 points | ME3; ME4; 85cbe2e |
| change: metal-only check, both levels | passed | passed | MO2, 85cbe2e |
| change: flat timing and budget split | every figure met | every figure met | T17, BT17; T18, BT18; 85cbe2e |

The top keeps its base layout at both grades: its changed DEF is the base's byte for byte. The changed
partition at 937.5 MHz read SIGNOFF PASS (S27: setup +37.3 ps, hold +10.3 ps) in a `make signoff` on a
clean clone of 814a2c0 that was stopped during the top's run (MS10). The change has not had a whole
sign-off run at either grade, the hand-off was not read back, and no release was tagged. `make signoff`
builds each grade's base from `rtl/`, applies the change from `eco/` and signs off the change; `make
signoff BASE=1` signs off the base.

![The changed partition, with the nets of the change in red](doc/images/rps_bank_eco_nets.png)

## Building

The project needs the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, Verilator, OpenROAD, KLayout and the ASAP7 platform in
`$FLOW_HOME`. Everything is rebuilt from the committed files; `build/` holds only results.

```
make ci                          # the test command: what CI runs
make signoff SIGNOFF_RUN=MS5     # both levels to GDS, the sign-off command on each, the project's checks;
                                 # SIGNOFF_RUN names the run in its budget table
make signoff GRADE=1ghz          # the same for the 1 GHz grade; GRADE=1ghz works on every target below
make gds abstract BLOCK=rps_bank # the partition to GDS, its LEF and timing views for the top, and the
                                 # fast view with its input hold budgets for the top's ECO
make gds BLOCK=rps_top
make handoff                     # GDS, LEF, Liberty, netlist, SPEF and SDC of each level, in build/LEVEL/handoff,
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
| `tests/` | the macro model test, the partition pin bench and the scan shift bench |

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
  mended in release 1.4 (design review, row R53).
- The SRAM figures rest on typical-only views and are estimates.
- The sign-off's proof of the partition against the RTL leaves 43 of its 9,137 compare points to random
  cycles (runs S1 and S6): bits 44:40 of a group's fanout in `u_lookup.last_word` and in the state
  buffer's entries. The RTL adds up the 32-bit destination set bit by bit, synthesis builds a tree of full
  adders, and the sign-off's solver does not prove the two forms equal within its conflict limit. Our own
  equivalence proof decides the count where it reaches the response port and the state memory, but not
  register by register, and it finds one broken gate in that logic (runs EQ1 to EQ3, record
  "Equivalence of the partition with its RTL").
