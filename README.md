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
repairs hold in an ECO on the sign-off's extraction of its routing.

Each port group of the partition has its own budget, split so that both sides keep a margin at the worst
of the eight positions, at both corners and in both modes (`doc/integration.rst`, Partition budgets).
`make budget_table` splits every partition pin of the final layouts at its budget, and every side meets
(run BT11). The setup paths into the partitions' scan inputs are false in the functional mode, with the
proof `make scan_exception` (run SX3).

`make signoff` on a clean checkout (run MS3, commit 771691a, 63 minutes at 8 threads) rebuilt both
levels to GDS, ECOs included, read SIGNOFF PASS on the partition (run S13) and on the top with its eight
partitions (run S14), and passed every one of the project's own checks: the routed partition's equivalence
proof, flat timing, the scan exception proof, the partition budgets, the scan shift, the four-state run,
the latency table, the SLVT share, the floorplan targets and the drop sum across both levels.
`signoff/pending` is empty.

Release 1.1 is commit 420286f, tagged `v1.1`. Its changes after 771691a touch only documents and run
records, so MS3's layouts stand for it. On MS3's build, `signoff run signoff/NAME.toml --release` gave
SIGNOFF PASS on both levels (runs RL3 and RL4), and `make handoff` read every handed-off view back at
the sign-off's figures (run H4). Release 1.0 is tagged `v1.0`.

## Targets

Figures name the run in `runs/` and the commit they come from. Runs S13 and S14 are the sign-off runs of
MS3, and T10 and BT11 its flat timing and budget split, all on commit 771691a.

| target | specification | measured | run |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | partition +50.4 ps, top +32.0 ps, both levels flat +12.3 ps | S13, S14, T10 |
| hold at FF, 10 ps uncertainty | slack >= 0 | partition +10.3 ps, top +10.1 ps, flat +10.1 ps | S13, S14, T10 |
| insertion delay, clock port to every flop and SRAM | <= 600 ps | 495.1 ps at SS | T10 |
| skew across both levels | <= 100 ps | 83.1 ps under one derate (142.0 ps from the latest late to the earliest early arrival) | T10 |
| partition budgets | both sides met at every position | every side of every group in both modes at SS and FF, least +1.1 ps (outside hold of the request inputs at FF) | BT11 |
| lookup latency, every bank | <= 11 cycles, equal | 9 cycles on every bank and port (`doc/latency.rst`) | L2, 8ed72e4 |
| lookups per cycle, groups spread | >= 3.9 | 3.95 | S13 |
| lookups per cycle, one bank | >= 0.9 | 0.992 | S13 |
| SLVT share of cells | <= 35% | partition 5.0%, top 14.1% | MS3 |
| partition outline | about 3:2 at 53% | 76.68 x 114.48 um, 1.49 at 53.7%; die area 8,778.3 um2 against 8,500 to 9,250 | S13; F3, 03728b1 |
| partition pins | all on the spine-facing edge | 171 of 171 on the east edge | MS3 floorplan check |
| plain channels between partitions | <= 12 um | 11.856 um | MS3 floorplan check |
| routing layers | M1-M6 partition; M1-M7 top, M8/M9 power | as required | S13; S14 |
| static IR drop per rail | <= 3%: 1% partition, 2% top | partition 0.56% and 0.56%, top 1.14% and 1.46%, sum 1.69% and 2.03% | S13; S14; MS3 |
| DRC, router and LVS | no class beyond a stock block's | 0 router violations, DRC and LVS clean at both levels | S13; S14 |
| scan | full scan, 18 chains | 18 chains shift their length and polarity | MS3 |
| no control output unknown after reset | four-state run | passes | MS3 |
| mutants caught | 26 of 30, 14 of 20 control | top 29 and 19, partition 28 and 18 | S14; S13 |
| coverage, lines and branches | 90% | top 100% and 98.5%, partition 100% and 97.7% | S14; S13 |
| cells | 22,000 per partition, 16,000 top (estimates) | 10,537 and 22,530 synthesized; 12,461 and 35,464 after the ECO | S13; S14 |
| power on the workload, TT | (estimate 310 mW) | partition 55.2 mW, block 452.2 mW | S13; S14 |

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

- The budget split times an input's inside with the transition that the top delivers, not with the
  `BUFx4` driver of the partition's constraints, so the inside can read above the partition's own timing
  (design review, row R29; 6.5 ps on the request inputs at FF on run R6's layouts). The split credits
  neither side with the clock reconvergence pessimism that a flat path recovers, and the typical corner
  is not split.
- The top keeps its share of the partitions' input hold budgets only because its ECO repairs with 35 ps
  of hold uncertainty at the partitions' `clk` pins. That figure was set from the request inputs' inside
  hold on one layout, not from the budgets, and the least outside margin is +1.1 ps (run BT11).
- Mutant survivors (run M6): top 18 (equivalent, argued from the RTL) and 107 (a `HYSTERESIS` write of 0,
  which the top's port never passes to a bank); partition 7 (a mode count of 16, which the top's ports
  can't produce), 17 (seen at the top's ports only in timing and in how many mode changes wait, which
  the interface specification leaves free), and 101 and 102 (equivalent, argued from the RTL). The
  partition pin bench (`make bank_pins`) fails on 7, 17 and 107, but no sign-off configuration runs it,
  so they still count as survivors. See `runs/m6-survivor-tests.rst`.
- The ECO picks its port delays' reference pin with both corners loaded, and the sign-off with one, so
  the north end's inputs keep about 8 ps of hold above the margin at FF (run N2). The ECO's own report
  after the repair reads the router's extraction, which reads the top's clock trunk 10 to 15 ps faster at
  FF than the sign-off's.
- Skew is judged at SS under one derate. At FF it reads 100.8 ps, 0.8 ps over the limit: the top's own
  registers arrive from 215.9 ps and the partitions' flops up to 316.7 ps (run T10). Taken from the
  latest late arrival to the earliest early one, which adds both paths' 5% derates, it reads 142.0 ps at
  SS. The top's clock trunk takes up to 343.6 ps on the sign-off's extraction, 8.6 ps over its share in
  the plan, while the whole tree stays within its 600 ps cap (run BT11).
- The SRAM figures rest on typical-only views and are estimates.
- The sign-off's proof of the partition against the RTL leaves 43 of its 9,137 compare points to random
  cycles (runs S1 and S6): bits 44:40 of a group's fanout in `u_lookup.last_word` and in the state
  buffer's entries. The RTL adds up the 32-bit destination set bit by bit, synthesis builds a tree of full
  adders, and the sign-off's solver does not prove the two forms equal within its conflict limit. Our own
  equivalence proof decides the count where it reaches the response port and the state memory, but not
  register by register, and it finds one broken gate in that logic (runs EQ1 to EQ3, record
  "Equivalence of the partition with its RTL").
