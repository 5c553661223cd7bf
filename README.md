# Froghopper-TSR

Froghopper-TSR is the transport stream router of a cable edge-QAM chip. It takes MPEG
transport packets from two IP video front ends, looks each one up in the tables of eight QAM
service groups, and queues, paces and sends the hits to the modulator bank with their PCR
corrected for the time spent inside. It is hardened in ASAP7 at 1.024 GHz as a top level,
`froghopper_tsr`, and one partition, `service_group`, placed eight times with six SRAM macros
each.

<img src="doc/images/froghopper_tsr.png" height="420" alt="placed top level"> <img src="doc/images/service_group.png" width="360" alt="placed service group">

**Release 1.2 is signed off.** It adds the group register `PCR_OFFSET`, which adds the modulator
bank's delay to each group's PCR correction, as a scripted ECO on release 1.1's signed-off
partition (`eco/`, run 24): the top is release 1.1's layout to the byte, and the partition keeps
its pins, outline and every base cell's place. One `make signoff` from a clean clone of commit
cf2860b with the locked limits compared (run 26) rebuilt release 1.1 and the ECO and gave
SIGNOFF PASS on both levels of release 1.1 and on both levels' ECO configurations, with their
`[frozen]` tables met, and every own check passed on both chips, flat timing at SS and FF in
both modes included; `make handoff` then wrote and read back the views of both releases. Release
1.2 (commit 3915948, tag `v1.2`) adds the records of runs 25 and 26 and the documents to
cf2860b. `make signoff` with `make handoff` from a clean clone of 3915948 on a replacement
machine (run 27) gave the same verdicts and figures. The release notes give the change, how the
ECO was made and checked, its results and its open items.

**Release 1.1 is signed off.** `make signoff` from a clean clone of commit a6e3756 (run 20)
gave SIGNOFF PASS at both levels with the locked limits compared, and every one of the
project's own checks passed, flat timing across both levels at SS and FF in both modes
included. `signoff/pending` is empty. Release 1.1 (commit a348084, tag `v1.1`) adds the run's record and the
documents to that commit. It keeps release 1.0's RTL, testbench and budgets and recovers its
hold buffers at their causes: 5,952 over the chip in place of 32,964 (run 19). `make signoff`
with `make handoff` from a clean clone of a348084 (run 21) gave the same results. The figures
below are release 1.1's, from run 20; release 1.2's are in the release notes and the
record of run 26. The release notes (Froghopper-TSR release notes) list what changed and
what is thin, estimated or left out.

## Targets and results

| target | specification | measured | run, commit |
|---|---|---|---|
| bus cycles per packet, both links saturated | at most 12 | 12.0 | 20, a6e3756 (sign-off bench) |
| header beat to its buffer write | at most 12 cycles, equal in all groups | 8 in all eight groups | 20, a6e3756 (`make latency-check`) |
| pacer pick of a channel and its head slot | one cycle | held by RTL assertions in every bench run | 20, a6e3756 |
| partition cells, final (`CHANNELS` = 24) | about 23,000 | 22,277, of them 565 hold buffers | 20, a6e3756 |
| top cells, final | about 10,600 | 12,494, of them 1,432 hold buffers | 20, a6e3756 |
| partition setup / hold slack, sign-off | not negative | +21.4 ps (SS) / +8.7 ps (FF) | 20, a6e3756 |
| top setup / hold slack, sign-off | not negative | +52.4 ps (SS) / +10.6 ps (FF) | 20, a6e3756 |
| flat setup / hold across both levels, both modes | not negative | +33.3 ps (SS) / +8.6 ps (FF), +26.2 ps (SS) | 20, a6e3756 (`make flat-timing`) |
| SLVT share per level | at most 25% | partition 12.4% as placed, top 3.6% | 20, a6e3756 |
| channels between partitions | at most 10 um | 5.93 to 5.98 um | 20, a6e3756 (`make checks-top`) |
| static IR drop per rail, both levels added | at most 3% (0.5% partition, 2.5% top) | VDD 0.37% + 1.87% = 2.24%, VSS 0.25% + 2.36% = 2.61% | 20, a6e3756 |
| clock tree: groups and bridge against the top's registers | within 48.8 ps | groups +8.9 to +29.4 ps (SS), +2.7 to +29.6 ps (FF); bridge -0.2 and -17.6 ps | 20, a6e3756 (`make clock-check`) |
| scan chains | at most 300 flops, one domain, one level | 20 chains of 268 or 269 flops in each group, 16 top chains of 171 to 178 | 20, a6e3756 |
| line and branch coverage | at least 90% | top 99.8% and 99.5%, partition 100% and 100% | 20, a6e3756 |
| mutants caught, all and control | 26 of 30, 14 of 20 | top 30 and 19, partition 30 and 20 | 20, a6e3756 |
| gate-level simulation | every test, every start | all 24 items at each level | 20, a6e3756 |
| outline of the partition | 19,445 to 19,446 um2 | 170.262 x 114.21 um = 19,445.6 um2 | 20, a6e3756 |

Power with the assumed macro power is 41.5 mW per group and 339.9 mW for the top with its eight
groups (run 20). Paths through the SRAMs rest on typical-only views with a 10% derate, so their
slack, and the power and drop figures, are estimates.

## Hand-off

`make handoff` writes the views of both levels and reads each one back: abstracts (LEF), timing
views at SS, TT and FF (Liberty), the final netlist with and without fill and taps, the
sign-off's SPEF of each corner and the SDC of each mode, with the merged GDS of each level.
`build/handoff/manifest.txt` lists them with sizes and checksums. The views, their files and
targets are listed in Hand-off to chip integration; the chip team's notes are in
Froghopper-TSR integration notes, and the partition's budgets before and after the one revision
in Partition port budgets against flat timing.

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
| `doc/` | plan, interface specification, design review, budget table, integration notes, hand-off manifest, release note |
| `runs/` | run table and records |

## Building and testing

The project needs the installed EDA tools named in `tools/README.rst`, Verilator, OpenROAD
and KLayout with the ASAP7 platform of OpenROAD-flow-scripts, and the `signoff` command,
which is the project's sign-off.

- `bash .ci/run` is the test command: the sign-off's lock, design, bench, coverage and
  mutant checks at both levels, the lock, design and bench checks of release 1.2's patched
  bench, the partition's flow through placement with its equivalence proof and floorplan
  checks, the top's synthesis, and the early sign-off of both levels. It passed 9 of 9 steps in
  12 minutes (729 s) in a fresh clone of release 1.2's commit 3915948 with an empty HOME (run
  27), against the 20 minutes aimed at.
- `make final-service_group`, `make final-froghopper_tsr` build each level to GDS, through
  each level's ECO stage on the routed database (`make eco-LEVEL`); `make place-LEVEL` stops
  at placement.
- `make own-checks` runs the project's own checks on the final layouts: floorplan, scan and
  SLVT share of each level (`checks`, `checks-top`), scan shift and four-state reset of the
  final netlists and the header latency (`final-sim-checks`), clock tree insertion, skew and
  the SRAMs' clock offset (`clock-check`), flat timing with the budget table (`flat-timing`,
  and `make budget-table` for the table), and the hold buffers of each level by class
  (`hold-buffers`).
- `make signoff` rebuilds every level to GDS, runs the sign-off of each level and the own
  checks, then release 1.2's ECO with its own sign-off of both levels and the own checks on
  the ECO'd chip (`make eco-signoff`). Its misses are the next work. Release 1.1's part took 61
  minutes in run 20; the whole, with release 1.2, took 113 minutes at 8 layout threads in
  run 26.
- `make eco-src` applies release 1.2's patch (`eco/release_1_2.patch`) to a copy of the RTL,
  model and testbench in `build/eco/src`; `make eco` synthesizes it, runs the ECO stage on
  release 1.1's routed partition and the flow's later stages in `build/eco/build`, a build
  folder that starts as a copy of release 1.1's; `make eco-own-checks` runs every own check
  there.
- `make handoff` writes and reads back the hand-off views of release 1.1 and of release 1.2
  (`make eco-handoff`, in `build/eco/build/handoff`); `make test-handoff` shows each read-back
  failing on a bad input.

Build results go to `build/`, which is not committed.

## Status

The RTL is frozen at commit cebba87 (Froghopper-TSR plan, section RTL freeze), with one later
change listed there. Closed in release 1.0: flat hold at FF (run 14, -9.1 ps), the one budget
revision of the partition (run 16), the top's unneeded repair buffers (run 16) and the mutant on
`ENQUEUED` (run 17). Closed in release 1.1: the difference between the flow's and the
sign-off's extraction of clock nets, the thin hold in the partition (+2.1 ps, now +8.7 ps) and
most of the hold buffers (run 19). Open, with figures and causes in the release notes: crosstalk,
which nothing times (the top turns the router's noise repair off, and it would matter most on
the spine and on the top's wires over the groups), `u_group_0`'s clock up to 29.6 ps late against
48.8 ps allowed, the hold buffers whose causes remain, one surviving control mutant at the top,
and DRC run on the sign-off's draw of windows only; in release 1.2 also the lack of spare
cells, the partition's setup margin (+12.3 ps against +21.4 ps), the residence's count three
cycles old, and the window of a `PCR_OFFSET` write, whose check was not seen to fail on a fault. `signoff/pending` holds any miss, and `runs/` holds the run
table (`runs/runs.csv`) and a record of each run that decided something. The tools, their
versions and the step each runs are in `tools/README.rst`.
