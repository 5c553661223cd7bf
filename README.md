# Froghopper-TSR

Froghopper-TSR is the transport stream router of a cable edge-QAM chip. It takes MPEG
transport packets from two IP video front ends, looks each one up in the tables of eight QAM
service groups, and queues, paces and sends the hits to the modulator bank with their PCR
corrected for the time spent inside. It is hardened in ASAP7 at 1.024 GHz as a top level,
`froghopper_tsr`, and one partition, `service_group`, placed eight times with six SRAM macros
each.

<img src="doc/images/froghopper_tsr.png" height="420" alt="final top level"> <img src="doc/images/service_group.png" width="360" alt="final service group">

The pictures are release 2.2's final layouts (run 36), which release 2.3 keeps. `doc/images/service_group_spares.png`
and `doc/images/froghopper_tsr_spares.png` mark every spare cell of each level, and
`doc/images/service_group_eco.png` is release 2.1's partition with the 26 spare cells that its
ECO took in red (run 33, drawn by `make images-eco` at commit f009de6).

**Release 2.3 is signed off.** One `make signoff` from a clean clone of commit a191b1c
(run 39) laid out both levels and gave SIGNOFF PASS on `service_group` and `froghopper_tsr`,
with the locked limits compared, and every own check passed, flat timing at SS and FF in both
modes included. `make handoff` wrote and read back every view. Release 2.3 is release 2.2's
design with one more bench test, `master_time_reset`, which checks that the master-time count
starts from exactly 0 after a core reset, whichever `clk` edge a pulse of `mclk_sync` met around
the reset (Froghopper-TSR interface, Master time). Its layouts are the same bytes as release 2.2's
rebuilt on this machine (run 38).

Release 2.2 lays both levels out again from an RTL that holds two changes. Release 2.1's null
packets (PID 0x1FFF, a miss in every group that no group counter counts) are now in the RTL, the
model and the bench. A lone saturated ingress link now gets a bus slot every 12 cycles, where it
got one every 13: a port also asks for its next slot when it accepts its last beat, keeps ready
high for one more cycle when the other port does not ask, and the slot is given back when no sop
beat comes (Froghopper-TSR interface, Acceptance and the shared bus). The top's equivalence
proofs now leave `test_mode` free, and a bench run checks the resets with the synchronizers
bypassed. The release notes (Froghopper-TSR release notes) give what changed in each release,
the figures of each run and what is open or unchecked.

Earlier releases stay buildable from their commits in a clean clone, with `make signoff` and
`make handoff`: release 2.1 at `git checkout f009de6` (tag `v2.1`), which builds release 2.0 and
then its ECO, whose files (`eco/`, `signoff/*_eco.toml`) are kept on main but run only there;
release 2.0 at 4779ce8 (tag `v2.0`); release 1.2 at 3915948 (tag `v1.2`); release 1.1 at a348084
(tag `v1.1`).

## Targets and results

Release 2.2's figures, from run 36, repeated by run 37 from a clean clone with the same layouts, and by runs 38 and 39 (release 2.3) on a new machine.

| target | specification | measured | run |
|---|---|---|---|
| bus cycles per packet, one link saturated and both | at most 12 | 12.0 and 12.0 | 36 (sign-off bench, `workload`) |
| header beat to its buffer write | at most 12 cycles, equal in all groups | 8 in all eight groups | 36 (`make latency-check`) |
| pacer pick of a channel and its head slot | one cycle | held by RTL assertions in every bench run | 36 |
| partition cells, final (`CHANNELS` = 24) | about 23,000 | 22,751, of them 592 spare cells and 578 hold buffers | 36 |
| top cells, final | about 10,600 | 13,297, of them 416 spare cells and 1,609 hold buffers | 36 |
| partition setup / hold slack, sign-off | not negative | +31.5 ps (SS) / +9.0 ps (FF) | 36 |
| top setup / hold slack, sign-off | not negative | +65.7 ps (SS) / +8.3 ps (FF), +8.0 ps at SS and +7.9 ps at TT | 36 |
| flat setup / hold across both levels, both modes | not negative | +26.9 ps (SS) / +4.4 ps (FF), +8.9 ps (SS) | 36 (`make flat-timing`) |
| SLVT share per level, final netlists | at most 25% | partition 6.9%, top 3.7% | 36 (`make slvt-share`) |
| channels between partitions | at most 10 um | 5.93 to 5.98 um | 36 (`make checks-top`) |
| static IR drop per rail, both levels added | at most 3% (0.5% partition, 2.5% top) | VDD 0.46% + 1.89% = 2.35%, VSS 0.25% + 2.38% = 2.63% | 36 |
| clock tree: groups and bridge against the top's registers | within 48.8 ps | groups +8.0 to +26.3 ps (SS), -11.0 to +15.4 ps (FF); bridge +32.0 and -13.9 ps | 36 (`make clock-check`) |
| SRAM clocks ahead of the partition's registers | 0 to 48.8 ps | 10.9 to 32.4 ps (SS), 3.4 to 12.6 ps (FF) | 36 (`make clock-check`) |
| scan chains | at most 300 flops, one domain, one level | 20 chains of 271 or 272 flops in each group, 16 top chains of 171 to 178, spare flops on none | 36 (`make checks`, scan shift simulation) |
| spare cells | within reach of every register (the plan's figure) | every register within 30 um (partition, farthest 21.4 um) and 60 um (top, farthest 54.1 um) of a spare flop | 36 (`make check-spares`) |
| line and branch coverage | at least 90% | top 100% and 100%, partition 100% and 100% | 36 |
| mutants caught, all and control | 26 of 30, 14 of 20 | top 30 and 20, partition 30 and 20 | 39 (runs 36 and 38: top 30 and 19, mutant 92 undecided) |
| planted faults | each caught | partition 10 of 10, top 4 of 4 | 39 |
| gate-level simulation | every test, every start | all 24 items at each level | 36 |
| outline of the partition | 19,445 to 19,446 um2 | 170.262 x 114.21 um = 19,445.6 um2 | 36 |

Power with the assumed macro power is 41.9 mW per group and 343.3 mW for the top with its
eight groups (run 36). Paths through the SRAMs rest on typical-only views with a 10% derate, so
their slack, and the power and drop figures, are estimates.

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
  mutant checks at both levels, the partition's flow through placement with its equivalence
  proof, floorplan and spare-cell checks, the top's synthesis, and the early sign-off of both
  levels. It passed 7 of 7 steps in 873 s (14.6 minutes) in a fresh clone of commit a191b1c
  with an empty HOME, beside run 39, against the 20 minutes aimed at.
- `make final-service_group`, `make final-froghopper_tsr` build each level to GDS, through
  each level's ECO stage on the routed database (`make eco-LEVEL`); `make place-LEVEL` stops
  at placement. Each level reaches GDS in about 3 minutes here.
- `make own-checks` runs the project's own checks on the final layouts: floorplan, scan and
  SLVT share of each level (`checks`, `checks-top`, `slvt-share`), the spare cells
  (`check-spares`), scan shift and four-state reset of the final netlists and the header
  latency (`final-sim-checks`), clock tree insertion, skew and the SRAMs' clock offset
  (`clock-check`), flat timing with the budget table (`flat-timing`, and `make budget-table`
  for the table), and the hold buffers of each level by class (`hold-buffers`).
- `make signoff` rebuilds every level to GDS, runs the sign-off of each level and the own
  checks. Its misses are the next work. With `make handoff` it took 74 minutes from a clean clone in run 39.
- `make handoff` writes and reads back the hand-off views; `make test-handoff` shows each
  read-back failing on a bad input. `make images images-spares` draws the pictures.

Build results go to `build/`, which is not committed.

## Status

Release 2.3 is signed off (run 39). `signoff/pending` is empty. Open, with figures and causes
in the release notes: flat hold at FF +4.4 ps, below release 2.0's +9.1 ps, on the top's ingress
inputs; the top's setup +65.7 ps against release 2.0's +94.3 ps; the pins of both levels moved
along their edges with the new netlist; no bench run drives valid low inside an ingress packet;
the 8-cycle bound from a channel becoming eligible to its word 0 is worked out from the RTL, not
measured; the bench's runs took 33.9 s in run 39 but 46 s in run 38 and 47 s in CI, against the 40 s the sign-off asks for; the top's clock tree
keeps the builder's 30 ps skew limit (the 60 ps limit of run 31 was not taken into this layout);
`master_time_reset` places no pulse in the three cycles after `rst_n` rises; and release 2.0's open items: crosstalk, which nothing times, and DRC run on the sign-off's draw
of windows only. `runs/` holds the run table (`runs/runs.csv`) and a record of each run that
decided something. The tools, their versions and the step each runs are in `tools/README.rst`.
