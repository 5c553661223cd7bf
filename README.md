# Froghopper-TSR

Froghopper-TSR is the transport stream router of a cable edge-QAM chip. It takes MPEG
transport packets from two IP video front ends, looks each one up in the tables of eight QAM
service groups, and queues, paces and sends the hits to the modulator bank with their PCR
corrected for the time spent inside. It is hardened in ASAP7 at 1.024 GHz as a top level,
`froghopper_tsr`, and one partition, `service_group`, placed eight times with six SRAM macros
each.

<img src="doc/images/froghopper_tsr.png" height="420" alt="placed top level"> <img src="doc/images/service_group.png" width="360" alt="placed service group">

**The design is not signed off.** Both levels are routed to GDS. The partition's whole
sign-off run on its current GDS passes 28 checks and fails only record, since its figures
were not yet recorded in `runs/signoff.csv`. The top has passed structure, sdc, slack and
lvs on its current layout, and its other checks are still to be run. The open items, each
with its figure, are in `signoff/pending`.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| bus cycles per packet, both links saturated | at most 12 | 12.0 | bench `workload` (sign-off bench check) |
| header beat to its buffer write | at most 12 cycles, equal in all groups | 8 in all eight groups | `make latency-check` |
| pacer pick of a channel and its head slot | one cycle | held by RTL assertions in every bench run | bench |
| partition cells as placed (`CHANNELS` = 24) | about 23,000 | 21,269 | run 07 |
| partition setup / hold slack, routed, SS | not negative | +30.5 / +9.2 ps (hold at FF) | sign-off rerun after run 10 |
| top placed setup slack at SS | within 49 ps of the period | +130.5 ps | run 09 |
| top setup / hold slack, routed | not negative | +4.2 / +8.9 ps | sign-off slack check after run 09 |
| flat setup / hold across both levels | not negative | -4.3 ps at SS (one crossing) / +9.2 ps at FF | run 11 |
| SLVT share per level | at most 25% | partition 10.2%, top 11.2% | runs 07, 09 |
| channels between partitions | at most 10 um | 5.93 to 5.98 um | run 09 |
| static IR drop | 0.5% partition, 2.5% top | 0.37% partition; 0.90% top (first routed layout) | sign-off, runs 10 and 09 |
| scan chains | at most 300 flops, one domain, one level | 20 chains of 268 or 269 flops in each group, `clk` only | `make scan-sim-service_group` |
| line and branch coverage | at least 90% | 99.7% and 99.4% | sign-off coverage check |
| mutants caught, all and control | 26 of 30, 14 of 20 | top 29 and 18, partition 30 and 20 | sign-off mutant check |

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
- `make sim-checks`, `make flat-timing` and `make checks` run the project's own checks: scan
  shift, four-state reset, header latency, flat timing with the budget table
  (`doc/budgets.rst`), floorplan, scan and SLVT share.
- `make signoff` rebuilds every level to GDS, runs the sign-off of each level and the own
  checks. Its misses are the next work.

Build results go to `build/`, which is not committed.

## Status

The RTL is frozen at commit cebba87 (`doc/plan.rst`, RTL freeze); later RTL changes need
a reason from a report, a review finding or a failing test. Open items stand in
`signoff/pending`, and `runs/` holds the run table (`runs/runs.csv`) and a record of each run
that decided something.
