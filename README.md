# Kahala-RPS

Kahala-RPS is the multicast replication-point selector of a VOQ fabric-interface chip. For each of 4,096
multicast groups it chooses ingress, fabric or egress replication from the group's fanout, its traffic
over a measurement window and the fabric's load, and moves a group between modes without reordering its
packets. It is built in ASAP7 at 937.5 MHz as a top level, `rps_top`, around eight copies of one hardened
partition, `rps_bank`, each holding 512 groups and seven SRAMs.

<img src="doc/images/rps_top_final.png" alt="rps_top routed" height="400"> <img src="doc/images/rps_bank_final.png" alt="rps_bank routed" height="200">

The RTL was frozen at commit aa0225d; one fix followed, at commit 642380a, where the lookup port range
checked register data bits that the interface specification ignores. The partition stands at a 3:2
outline (76.68 x 114.48 um, 1.49 tall for 1 wide, 53.7%) with its macros in three columns, and the top
repairs hold in an ECO on its extracted routing.

`make signoff` on a clean checkout (run MS2, commit 1f511f3, 39 minutes at 8 threads) rebuilt both levels
to GDS, ECOs included, read SIGNOFF PASS on the partition and on the top with its eight partitions, and
passed every one of the project's own checks: flat timing, the scan shift, the four-state run, the
latency table, the SLVT share, the floorplan targets and the drop sum across both levels. That signed
off the design as it stood, and `signoff/pending` is empty.

Release 1.0 is commit dddc528, tagged `v1.0`. On the build of MS2, whose layouts the commits from
1f511f3 to dddc528 leave unchanged, `signoff run signoff/NAME.toml --release` gave SIGNOFF PASS on both levels (runs RL1 and
RL2), and `make handoff` read every handed-off view back within 0.1 ps of the sign-off (run H2).

Commit 6957350 gave each partition port group its own budget, and both levels were rebuilt with them
(run BT5). No whole sign-off run has been made on these layouts, so the current commit is not signed off.
The figures below are those of release 1.0.

## Targets

Figures name the run in `runs/` and the commit they come from. Runs S11 and S12 are the sign-off runs
of MS2, and T7 and BT3 the flat timing of the same layouts.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | partition +110.1 ps, top +17.6 ps, both levels flat +22.6 ps | S11, S12, T7; 1f511f3 |
| hold at FF, 10 ps uncertainty | slack >= 0 | partition +12.6 ps, top +12.3 ps, flat +10.0 ps | S11, S12, T7 |
| insertion delay, clock port to every flop and SRAM | <= 600 ps | 485.2 ps at SS | T7, 1f511f3 |
| skew across both levels | <= 100 ps | 61.1 ps under one derate; every row 55.2 ps (121.1 ps from the latest late to the earliest early arrival) | T7, 1f511f3 |
| lookup latency, every bank | <= 11 cycles, equal | 9 cycles on every bank and port (`doc/latency.rst`) | L2, 8ed72e4 |
| lookups per cycle, groups spread | >= 3.9 | 3.95 | S11, 1f511f3 |
| lookups per cycle, one bank | >= 0.9 | 0.992 | S11, 1f511f3 |
| SLVT share of cells | <= 35% | partition 4.6%, top 14.2% | MS2, 1f511f3 |
| partition outline | about 3:2 at 53% | 76.68 x 114.48 um, 1.49 at 53.7%; die area 8,778.3 um2 against 8,500 to 9,250 | S11; F3, 03728b1 |
| partition pins | all on the spine-facing edge | 171 of 171 on the east edge | MS2 floorplan check |
| plain channels between partitions | <= 12 um | 11.856 um | MS2 floorplan check |
| routing layers | M1-M6 partition; M1-M7 top, M8/M9 power | as required | S11; S12 |
| static IR drop per rail | <= 3%: 1% partition, 2% top | partition 0.56% and 0.56%, top 1.14% and 1.46%, sum 1.69% and 2.03% | S11; S12 |
| DRC, router and LVS | no class beyond a stock block's | 0 router violations, DRC and LVS clean at both levels | S11; S12 |
| scan | full scan, 18 chains | 18 chains shift their length and polarity | MS2, 1f511f3 |
| no control output unknown after reset | four-state run | passes | MS2, 1f511f3 |
| mutants caught | 26 of 30, 14 of 20 control | top 29 and 19, partition 28 and 18 | M6, b38c47d |
| coverage, lines and branches | 90% | top 100% and 98.5%, partition 100% and 97.7% | S12; S11 |
| cells | 22,000 per partition, 16,000 top (estimates) | 10,540 and 22,447 synthesized; 12,635 and 37,253 placed | S11; S12 |
| power on the workload, TT | (estimate 310 mW) | partition 55.1 mW, block 452.3 mW | S11; S12 |

The partition is half its planned size because its logic came out smaller than estimated with the
largest in-flight table the record memory allows (32 entries); nothing was added to reach a size.
Figures that rest on the SRAMs' typical-only views are estimates.

## Building

The project needs the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, Verilator, OpenROAD, KLayout and the ASAP7 platform in
`$FLOW_HOME`. Everything is rebuilt from the committed files; `build/` holds only results.

```
make ci                          # the test command: what CI runs
make signoff                     # both levels to GDS, the sign-off command on each, the project's checks
make gds abstract BLOCK=rps_bank # the partition to GDS, its LEF and timing views for the top
make gds BLOCK=rps_top
make handoff                     # GDS, LEF, Liberty, netlist, SPEF and SDC of each level, in build/LEVEL/handoff,
                                 # read back against the sign-off reports
make flat_timing                 # both levels flat, each mode at SS and FF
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
constraint checks of both levels on their placed layouts, and the floorplan and scan targets. Only
`SIGNOFF PASS` from `signoff run signoff/NAME.toml` is a sign-off.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file; SRAMs, clock gates and the reset synchronizer behind wrappers |
| `models/` | the project's own models of the three SRAM macros |
| `tb/` | the reference model and the self-checking testbench |
| `model/` | the Murphi protocol models |
| `constraints/` | SDC by level and mode |
| `flow/` | the layout scripts, common and per level |
| `tools/` | everything that names a particular tool, with its versions |
| `signoff/` | the sign-off configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that the sign-off command reads |
| `doc/` | the interface specification, the plan, integration notes, the review table, the protocol models and the latency table |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/` | the project's own checks: floorplan and scan targets, SLVT share, flat timing, partition budgets, the proof of the functional-mode scan false path, scan chains, latency table, drop sum, and a one-gate break for the equivalence proof |
| `tests/` | the macro model test, the partition pin bench and the scan shift bench |

## Known misses and limits

- The partition budgets split each output in the opposite sense to the sign-off's timer, which reads
  every output's inside 20.9 ps looser in setup at SS and 12.7 ps looser in hold at FF, and they are
  checked for hold at FF only. At SS the outside misses its hold share on five output groups, by up to
  28.0 ps on the response of `u_bank0` (run BT5). Flat timing meets. See the design review, rows R26
  to R29.
- The north end's inputs carry more hold cells than their 10 ps margin needs: 22.5 to 82.0 ps of hold
  slack at FF after the ECO on run R3's layout. Why the repair overshoots was not found.
- Mutant survivors (run M6): top 18 (equivalent, argued from the RTL) and 107 (a `HYSTERESIS` write of 0,
  which the top's port never passes to a bank); partition 7 (a mode count of 16, which the top's ports
  can't produce), 17 (seen at the top's ports only in timing and in how many mode changes wait, which
  the interface specification leaves free), and 101 and 102 (equivalent, argued from the RTL). The
  partition pin bench (`make bank_pins`) fails on 7, 17 and 107, but no sign-off configuration runs it,
  so they still count as survivors. See `runs/m6-survivor-tests.rst`.
- Skew is judged under one derate. Taken from the latest late arrival to the earliest early one, which
  adds both paths' 5% derates, it reads 121.1 ps.
- The SRAM figures rest on typical-only views and are estimates.
- The sign-off's proof of the partition against the RTL leaves 43 of its 9,137 compare points to random
  cycles (runs S1 and S6): bits 44:40 of a group's fanout in `u_lookup.last_word` and in the state
  buffer's entries. The RTL adds up the 32-bit destination set bit by bit, synthesis builds a tree of full
  adders, and the sign-off's solver does not prove the two forms equal within its conflict limit. Our own
  equivalence proof decides the count where it reaches the response port and the state memory, but not
  register by register, and it finds one broken gate in that logic (runs EQ1 to EQ3, record
  "Equivalence of the partition with its RTL").
