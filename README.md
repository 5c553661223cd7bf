# Froghopper-TSR

Froghopper-TSR is the transport stream router of a cable edge-QAM chip. It takes MPEG
transport packets from two IP video front ends, looks each one up in the tables of eight QAM
service groups, and queues, paces and sends the hits to the modulator bank with their PCR
corrected for the time spent inside. It is hardened in ASAP7 at 1.024 GHz as a top level,
`froghopper_tsr`, and one partition, `service_group`, placed eight times with six SRAM macros
each.

<img src="doc/images/froghopper_tsr.png" height="420" alt="placed top level"> <img src="doc/images/service_group.png" width="360" alt="placed service group">

**The design is not signed off.** `make signoff` from a clean checkout (run 14, commit
f7e0eaf) gives SIGNOFF PASS at both levels, but one of the project's own checks fails: flat
timing across both levels misses hold at FF by 9.1 ps on the ingress data inputs, which the
top's own sign-off passes. That item, with its figure, is in `signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| bus cycles per packet, both links saturated | at most 12 | 12.0 | 14, f7e0eaf (sign-off bench) |
| header beat to its buffer write | at most 12 cycles, equal in all groups | 8 in all eight groups | 14, f7e0eaf (`make latency-check`) |
| pacer pick of a channel and its head slot | one cycle | held by RTL assertions in every bench run | 14, f7e0eaf |
| partition cells as placed (`CHANNELS` = 24) | about 23,000 | 21,269 | 07, be317d3 |
| partition setup / hold slack, routed | not negative | +30.5 ps (SS) / +9.2 ps (FF) | 14, f7e0eaf |
| top setup / hold slack, routed | not negative | +8.7 ps (SS) / +8.3 ps (FF) | 14, f7e0eaf |
| flat setup / hold across both levels | not negative | +21.1 ps (SS) / **-9.1 ps (FF)** | 14, f7e0eaf |
| SLVT share per level | at most 25% | partition 10.2%, top 11.4% | 14, f7e0eaf |
| channels between partitions | at most 10 um | 5.93 to 5.98 um | 14, f7e0eaf (`make checks-top`) |
| static IR drop | 0.5% partition, 2.5% top | 0.37% partition; top 1.88% VDD, 2.36% VSS | 14, f7e0eaf |
| clock tree: group offsets, bridge skew | within 48.8 ps | -14.1 ps at most; -16.2 and -30.5 ps | 14, f7e0eaf (`make clock-check`) |
| scan chains | at most 300 flops, one domain, one level | 20 chains of 268 or 269 flops in each group, 16 top chains of 171 to 178 | 14, f7e0eaf |
| line and branch coverage | at least 90% | top 99.8% and 99.5%, partition 100% and 100% | 14, f7e0eaf |
| mutants caught, all and control | 26 of 30, 14 of 20 | top 29 and 18, partition 30 and 20 | 14, f7e0eaf |
| gate-level simulation | every test, every start | all 24 items at each level | 14, f7e0eaf |

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; sizes in `tsr_pkg.sv` |
| `model/`, `tb/` | reference model and top-level testbench, macro and clock-gate models |
| `constraints/` | SDC per level and mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, placement and scan scripts per level |
| `tools/` | the tool commands, synthesis script and hooks; `tools/README.rst` names each tool |
| `scripts/`, `tests/` | the project's own checks and their bad inputs |
| `signoff/` | sign-off configuration per level, the specification's limits, open items |
| `designs/` | design descriptions for sign-off |
| `doc/` | plan, interface specification, design review |
| `runs/` | run table and records |

## Building and testing

The project needs the installed EDA tools named in `tools/README.rst`, Verilator, OpenROAD
and KLayout with the ASAP7 platform of OpenROAD-flow-scripts, and the `signoff` command,
which is the project's sign-off.

- `bash .ci/run` is the test command: the sign-off's lock, design, bench, coverage and
  mutant checks at both levels, the partition's flow through placement with its equivalence
  proof and floorplan checks, the top's synthesis, and the early sign-off of both levels. It
  passed 7 of 7 steps in 17 minutes in a fresh clone of commit d70569e with an empty HOME,
  within the 20 minutes that CI aims at.
- `make final-service_group`, `make final-froghopper_tsr` build each level to GDS;
  `make place-LEVEL` stops at placement.
- `make own-checks` runs the project's own checks on the final layouts: floorplan, scan and
  SLVT share of each level (`checks`, `checks-top`), scan shift and four-state reset of the
  final netlists and the header latency (`final-sim-checks`), clock tree insertion and skew
  (`clock-check`), and flat timing with the budget table (`flat-timing`, `doc/budgets.rst`).
- `make signoff` rebuilds every level to GDS, runs the sign-off of each level and the own
  checks. Its misses are the next work.

Build results go to `build/`, which is not committed.

## Status

The RTL is frozen at commit cebba87 (`doc/plan.rst`, RTL freeze); later RTL changes need
a reason from a report, a review finding or a failing test. Open items stand in
`signoff/pending`, and `runs/` holds the run table (`runs/runs.csv`) and a record of each run
that decided something.
