# Froghopper-TSR

Froghopper-TSR is the transport stream router of a cable edge-QAM chip. It takes MPEG
transport packets from two IP video front ends, looks each one up in the tables of eight QAM
service groups, and queues, paces and sends the hits to the modulator bank with their PCR
corrected for the time spent inside. It is hardened in ASAP7 at 1.024 GHz as a top level,
`froghopper_tsr`, and one partition, `service_group`, placed eight times with six SRAM macros
each.

<img src="doc/images/froghopper_tsr.png" height="420" alt="placed top level"> <img src="doc/images/service_group.png" width="360" alt="placed service group">

**The design is not signed off.** Both levels are routed to GDS, and `make signoff` has run
from a clean checkout (run 13). The partition gives SIGNOFF PASS. The top passes 24 of the
sign-off's checks, drc, lvs and slack among them, and misses two: static drop (4.91% against
2.5%) and gate-level simulation from two random starts. The project's own checks all pass.
The open items, each with its figure, are in `signoff/pending`.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| bus cycles per packet, both links saturated | at most 12 | 12.0 | 13, 4f4fc63 (sign-off bench) |
| header beat to its buffer write | at most 12 cycles, equal in all groups | 8 in all eight groups | 13, 4f4fc63 (`make latency-check`) |
| pacer pick of a channel and its head slot | one cycle | held by RTL assertions in every bench run | 13, 4f4fc63 |
| partition cells as placed (`CHANNELS` = 24) | about 23,000 | 21,269 | 07, be317d3 |
| partition setup / hold slack, routed | not negative | +30.5 ps (SS) / +9.2 ps (FF) | 13, 4f4fc63 |
| top setup / hold slack, routed | not negative | +7.4 ps (SS) / +9.2 ps (FF) | 13, 4f4fc63 |
| flat setup / hold across both levels | not negative | +26.4 ps (SS) / +7.6 ps (FF) | 13, 4f4fc63 |
| SLVT share per level | at most 25% | partition 10.2%, top 11.4% | 13, 4f4fc63 |
| channels between partitions | at most 10 um | 5.93 to 5.98 um | 13, 4f4fc63 (`make checks-top`) |
| static IR drop | 0.5% partition, 2.5% top | 0.37% partition; **4.91% top** | 13, 4f4fc63 |
| clock tree: group offsets, bridge skew | within 48.8 ps | -17.7 to +6.4 ps; -5.9 and -11.7 ps | 13, bb7853e (`make clock-check`) |
| scan chains | at most 300 flops, one domain, one level | 20 chains of 268 or 269 flops in each group, 16 top chains of 171 to 178 | 13, 4f4fc63 |
| line and branch coverage | at least 90% | 99.7% and 99.4% | 13, 4f4fc63 |
| mutants caught, all and control | 26 of 30, 14 of 20 | top 29 and 18, partition 30 and 20 | 13, 4f4fc63 |
| gate-level simulation | every test, every start | **partition all; top fails from two of four starts** | 13, 4f4fc63 |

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
  takes about 30 minutes on 15 cores, over the 20 that CI aims at, because the mutant checks take
  most of it.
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
