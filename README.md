# Froghopper-TSR

Froghopper-TSR is the transport stream router of a cable edge-QAM chip. It takes MPEG
transport packets from two IP video front ends, looks each one up in the tables of eight QAM
service groups, and queues, paces and sends the hits to the modulator bank with their PCR
corrected for the time spent inside. It is hardened in ASAP7 at 1.024 GHz as a top level,
`froghopper_tsr`, and one partition, `service_group`, placed eight times with six SRAM macros
each.

<img src="doc/images/froghopper_tsr.png" height="420" alt="final top level"> <img src="doc/images/service_group.png" width="360" alt="final service group"> <img src="doc/images/service_group_eco.png" width="360" alt="service group of release 2.1 with the spare cells that its ECO took in red">

The pictures are release 2.0's final layouts (run 29), which release 2.1 keeps but for metal,
and release 2.1's partition with the 26 spare cells that its ECO took in red (run 33).
`doc/images/service_group_spares.png` and `doc/images/froghopper_tsr_spares.png` mark every
spare cell of each level.

**Release 2.1 is signed off.** It makes every group treat a null packet (PID 0x1FFF) as a miss
that no group counter counts, as a metal-only ECO on release 2.0's routed partition: 26 spare
cells taken, no cell added, removed, moved or resized, 10 metal and via masks changed and none
below M1, and the top's layout release 2.0's to the byte. One `make signoff` from a clean clone
(run 34) built release 2.0 and then the ECO and gave SIGNOFF PASS on all four configurations
(`service_group`, `froghopper_tsr`, `service_group_eco`, `froghopper_tsr_eco`), with the locked
limits compared, and every own check passed, flat timing at SS and FF in both modes over the
eight ECO'd groups included. `make handoff` wrote and read back release 2.0's views and release
2.1's, whose spare list marks the taken spares. Release 2.1 is commit f009de6, tag `v2.1`.

Release 2.0 (commit 4779ce8, tag `v2.0`) is the base: release 1.2's `PCR_OFFSET` folded into
the RTL and spare cells in both levels (Froghopper-TSR plan, section Spare cells). Its RTL and
scripts are main's, so `make` builds it first; release 2.1's change is a patch in `eco/` applied
to a copy and an ECO stage on release 2.0's routed partition. The release notes
(Froghopper-TSR release notes) give what changed in each release, the figures of each run and
what is open or unchecked.

Releases 1.1 and 1.2 stay buildable from their commits: `git checkout a348084` (tag `v1.1`) or
`git checkout 3915948` (tag `v1.2`) in a clean clone, then `make signoff` and `make handoff`.
Release 1.2's commit builds release 1.1 first and then its ECO, in `build/eco/build`; its ECO
files (`eco/`, `signoff/*_eco.toml`) are kept there and are not on main.

## Targets and results

Release 2.1's figures (run 33 on run 29's build, repeated by run 34 from a clean clone); the
top's layout and release 2.0's figures are run 29's.

| target | specification | measured | run |
|---|---|---|---|
| bus cycles per packet, both links saturated | at most 12 | 12.0 | 33 (sign-off bench) |
| header beat to its buffer write | at most 12 cycles, equal in all groups | 8 in all eight groups | 33 (`make latency-check`) |
| pacer pick of a channel and its head slot | one cycle | held by RTL assertions in every bench run | 33 |
| partition cells, final (`CHANNELS` = 24) | about 23,000 | 22,823, of them 592 spare cells (26 taken by the ECO) and 475 hold buffers | 33 |
| top cells, final | about 10,600 | 13,235, of them 400 spare cells and 1,891 hold buffers | 29 |
| the ECO: cells added, removed, moved, resized | none (a metal-only change) | 0, 0, 0, 0; 67 nets rerouted | 33 (sign-off `frozen`) |
| the ECO: layers changed | metal and vias only | 10 masks (M2 to M6, V1 to V5), none below M1 | 33 (`make mask-diff`) |
| partition setup / hold slack, sign-off | not negative | +30.1 ps (SS) / +9.1 ps (FF) | 33 |
| top setup / hold slack, sign-off | not negative | +94.3 ps (SS) / +10.3 ps (FF), +10.1 ps at TT | 33 |
| flat setup / hold across both levels, both modes | not negative | +27.5 ps (SS) / +7.4 ps (FF), +12.9 ps (SS) | 33 (`make flat-timing`) |
| SLVT share per level, final netlists | at most 25% | partition 7.9%, top 2.4% | 33 (`make slvt-share`) |
| channels between partitions | at most 10 um | 5.93 to 5.98 um | 29 (`make checks-top`) |
| static IR drop per rail, both levels added | at most 3% (0.5% partition, 2.5% top) | VDD 0.32% + 1.89% = 2.21%, VSS 0.29% + 2.38% = 2.66% | 29 and 33 |
| clock tree: groups and bridge against the top's registers | within 48.8 ps | groups +13.1 to +28.6 ps (SS), +6.5 to +16.1 ps (FF); bridge +28.4 and -13.6 ps | 29 (`make clock-check`) |
| scan chains | at most 300 flops, one domain, one level | 20 chains of 271 or 272 flops in each group, 16 top chains of 171 to 178, spare flops on none | 33 (`make checks`, scan shift simulation) |
| spare cells | within reach of every register (the plan's figure) | every register within 30 um (partition) and 60 um (top) of a free spare flop; free NOR2, NAND2, AOI22 and OAI22 up to 36.3 um from the partition's west edge after the ECO | 33 (`make check-spares-eco`) |
| line and branch coverage | at least 90% | top 100% and 99.7%, partition 100% and 100% | 33 |
| mutants caught, all and control | 26 of 30, 14 of 20 | top 30 and 20, partition 30 and 20 | 33 |
| planted faults | each caught | 10 of 10 (partition, release 2.1's three among them) | 33 |
| gate-level simulation | every test, every start | all 24 items at each level, on the ECO's netlist | 33 |
| outline of the partition | 19,445 to 19,446 um2 | 170.262 x 114.21 um = 19,445.6 um2 | 33 |

Power with the assumed macro power is 41.9 mW per group and 342.7 mW for the top with its eight
groups (run 33). Paths through the SRAMs rest on typical-only views with a 10% derate, so their
slack, and the power and drop figures, are estimates.

## Hand-off

`make handoff` writes the views of both levels and reads each one back: abstracts (LEF), timing
views at SS, TT and FF (Liberty), the final netlist with and without fill and taps, the
sign-off's SPEF of each corner, the SDC of each mode and the list of spare cells (name, group,
kind, cell, place, clock net), with the merged GDS of each level.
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
  mutant checks at both levels, release 2.1's patched bench (`make eco-src` and the partition's
  ECO configuration), the partition's flow through placement with its equivalence proof,
  floorplan and spare-cell checks, the top's synthesis, and the early sign-off of both levels.
  It passed 9 of 9 steps in 869 s (14.5 minutes) in a fresh clone of commit 5d0432e with an
  empty HOME, beside run 34 (run 34), against the 20 minutes aimed at.
- `make final-service_group`, `make final-froghopper_tsr` build each level to GDS, through
  each level's ECO stage on the routed database (`make eco-LEVEL`); `make place-LEVEL` stops
  at placement. Each level reaches GDS in about 3 minutes here.
- `make own-checks` runs the project's own checks on the final layouts: floorplan, scan and
  SLVT share of each level (`checks`, `checks-top`, `slvt-share`), the spare cells
  (`check-spares`), scan shift and four-state reset of the final netlists and the header
  latency (`final-sim-checks`), clock tree insertion, skew and the SRAMs' clock offset
  (`clock-check`), flat timing with the budget table (`flat-timing`, and `make budget-table`
  for the table), and the hold buffers of each level by class (`hold-buffers`).
- Two own checks read the partition of release 2.1's ECO in
  `build/eco/build/service_group` and rebuild nothing. `make check-spares-eco` holds the spares
  that the ECO took against the list its stage wrote and every other spare to release 2.0's
  rules, dont_touch included, and reports the kinds and reach left. `make mask-diff` compares
  the partition's GDS with release 2.0's (`MASK_BASE_GDS`, `MASK_ECO_GDS`), fails if a layer
  below M1, a cell or a placed cell differs, and lists the metal and via masks that do.
  `make test-mask-diff` shows it failing on bad copies of the base GDS.
- `make signoff` rebuilds every level to GDS, runs the sign-off of each level and the own
  checks, and then does the same for release 2.1: `make eco-signoff` builds the patched copy
  (`make eco-src`, `make eco-synth`), runs the ECO stage on release 2.0's routed partition
  (`make eco`), signs off `signoff/service_group_eco.toml` and `signoff/froghopper_tsr_eco.toml`
  and runs the own checks on the chip with the ECO'd groups (`make eco-own-checks`). Its misses
  are the next work. With `make handoff` it took 139 minutes from a clean clone in run 34.
- `make handoff` writes and reads back the hand-off views; `make test-handoff` shows each
  read-back failing on a bad input. `make images images-spares images-eco` draws the pictures.

Build results go to `build/`, which is not committed.

## Status

Release 2.1 is signed off (run 34). `signoff/pending` is empty. Open, with figures and causes
in the release notes: flat hold at FF +7.4 ps against release 2.0's +9.1 ps, on a top path that
the ECO does not touch, whose output budget counts from another reference register with the
ECO'd groups; no drawn mutant falls in the null logic, which three planted faults stand for;
no spare flop has been taken, so the re-link of a spare flop into a scan chain has not run; the
ECO changes 10 masks; and release 2.0's open items: flat setup +27.5 ps against release 1.1's
+33.3 ps (a token path inside the partition), the top's hold buffers (1,891 against 1,432, now
traced to the clock tree builder's skew limit, run 31), crosstalk, which nothing times, and DRC
run on the sign-off's draw of windows only. `runs/` holds the run table (`runs/runs.csv`) and a
record of each run that decided something. The tools, their versions and the step each runs
are in `tools/README.rst`.
