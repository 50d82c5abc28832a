# Kahala-RPS

Kahala-RPS is the multicast replication-point selector of a VOQ fabric-interface chip. For each of 4,096
multicast groups it chooses ingress, fabric or egress replication from the group's fanout, its traffic
over a measurement window and the fabric's load, and moves a group between modes without reordering its
packets. It is built in ASAP7 at 937.5 MHz as a top level, `rps_top`, around eight copies of one hardened
partition, `rps_bank`, each holding 512 groups and seven SRAMs.

<img src="doc/images/rps_top_final.png" alt="rps_top routed" height="400"> <img src="doc/images/rps_bank_final.png" alt="rps_bank routed" height="200">

The design is **not signed off**. Both levels are placed at full size. The partition is routed, has a
GDS, and its whole sign-off run read SIGNOFF OPEN with only the mutant score open, which the
testbench has since raised to 28 of 30. The top is routed
with its clock trunk and has a GDS; flat timing across both levels misses the skew cap and setup by
6.9 ps, and the top's first whole sign-off run fails on setup (-16.2 ps) and static drop (3.7%
against its 2% share). Open items stand in `signoff/pending`.

## Targets

Figures name the run in `runs/` and the commit they come from. Placed timing is before the clock tree,
with ideal clocks.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS, 5% OCV, 30 ps uncertainty | slack >= 0 | partition +98.2 ps (sign-off); both levels flat -6.9 ps (routed, open) | S1, cf4c465; T1, 0dbd8f8 |
| hold at FF, 10 ps uncertainty | slack >= 0 | partition +10.0 ps (sign-off); both levels flat +5.6 ps | S1, cf4c465; T1, 0dbd8f8 |
| insertion delay, clock port to every flop and SRAM | <= 600 ps | 548.4 ps (partition alone 117.7 ps from its pin) | T1, 0dbd8f8; S1 |
| skew across both levels | <= 100 ps | 185.9 ps (open) | T1, 0dbd8f8 |
| lookup latency, every bank | <= 11 cycles, equal | 9 cycles on every bank and port | B2, cb7a1e6 |
| lookups per cycle, groups spread | >= 3.9 | 3.95 | B2, cb7a1e6 |
| lookups per cycle, one bank | >= 0.9 | 0.992 | B2, cb7a1e6 |
| SLVT share of cells | <= 35% | partition 7.9%, top 8.0% (routed) | T1, 0dbd8f8 |
| partition outline | about 3:2 at 53% | 1.68 at 53.3% (open) | F1, b430082 |
| partition pins | all on the spine-facing edge | 171 of 171 on the east edge | F1, b430082 |
| plain channels between partitions | <= 12 um | 11.94 um | F1, b430082 |
| routing layers | M1-M6 partition; M1-M7 top, M8/M9 power | as required | F1, b430082 |
| static IR drop | <= 3% per rail: 1% partition, 2% top | partition 0.56%; top 3.70% (open) | S1, cf4c465; S3, bb466b9 |
| cells | 22,000 per partition, 16,000 top (estimates) | 10,547 and 22,358 synthesized | P3, b430082 |
| mutants caught | 26 of 30, 14 of 20 control | top 27 and 17; partition 28 and 18 | M3, e09ef97 |
| placed netlist equal to RTL | proved | proved (partition) | E1, 4dceacc |
| partition DRC and LVS | no class beyond a stock block's | 0 violations, LVS clean | S1, cf4c465 |

The partition is half its planned size because its logic came out smaller than estimated with the
largest in-flight table the record memory allows (32 entries); nothing was added to reach a size.

## Building

The project needs the installed sign-off command `signoff`, the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`, Verilator, OpenROAD, KLayout and the ASAP7 platform in
`$FLOW_HOME`. Everything is rebuilt from the committed files; `build/` holds only results.

```
make ci                          # the test command: what CI runs
make place BLOCK=rps_bank        # synthesis, floorplan, placement of one level
make abstract BLOCK=rps_bank     # the partition's LEF and timing views for the top
make place BLOCK=rps_top
make equivalence BLOCK=rps_bank  # the placed netlist against the RTL
make model                       # the Murphi protocol models (outside CI)
make four_state random_start     # the project's own simulations of reset
```

`make ci` runs the sign-off command's lock, design, bench and mutant checks at both levels, the macro
model test, the partition through placement with its equivalence proof, the early constraint checks of
both levels on their placed layouts, and the floorplan and scan targets. Only `SIGNOFF PASS` from
`signoff run signoff/NAME.toml` is a sign-off.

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
| `doc/` | the interface specification, the plan, integration notes, the review table and the protocol models |
| `runs/` | the run table and a record of each run that decided something |
| `scripts/` | the floorplan and scan target check |
| `tests/` | the macro model test |

## Known misses

- The partition's outline is 1.68 tall for 1 wide at 53.3% utilization, against about 3:2 at 53%; it
  is settled at RTL freeze.
- Skew across both levels is 185.9 ps against 100 ps: the top's gated clock branches are deeper than
  the partitions' trees. Flat setup misses by 6.9 ps in the load filter.
- The top's static drop is 3.70% against its 2% share, at 453.6 mW; the top misses setup by 16.2 ps
  in its own sign-off run.
- The scan shift simulation has not been run, and no run of the top is recorded yet.
