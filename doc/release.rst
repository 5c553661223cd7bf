Froghopper-TSR release notes
============================

Release 2.3
-----------

Release 2.3 is release 2.2's design with one more bench test. The RTL, the constraints and the
layout scripts are unchanged, and the final DEFs of both levels are the same bytes as those of
release 2.2 rebuilt on this machine (run 38).

The master-time count starts from 0 when the core reset ends (Froghopper-TSR interface, Master
time). The ``core_reset`` run read ``MASTER_TIME`` with one step of slack either way for the
pulses and traffic around the reset, so a step register that kept a pulse through the reset
passed every run. The new test ``master_time_reset``, joined to that run as
``+test=core_reset,master_time_reset``, resets the core 16 times with no traffic: one pulse
sampled at each ``clk`` edge from six before the fall of ``rst_n`` to six after it, three pulses
deep in the reset, and pulses every other cycle running into it in both phases. At each release
``MASTER_TIME`` must read exactly 0, again 40 cycles later, and exactly 3 after three pulses. The
top's sign-off plants that fault (``master_time_step_not_reset.patch``) and catches it in this
run.

Release 2.3 is signed off by one ``make signoff`` from a clean clone of commit a191b1c (run 39):
SIGNOFF PASS on ``service_group`` and ``froghopper_tsr``, and every own check passing.
``make handoff`` then wrote and read back every view. Every figure of release 2.2 stands, with
these changes at the top:

.. list-table::
   :header-rows: 1

   * - figure
     - top, 2.2 (run 36)
     - top, 2.3 (run 39)
   * - planted faults caught
     - 3 of 3
     - 4 of 4
   * - mutants caught, all / control
     - 30 / 19 (30 / 20 in run 37)
     - 30 / 20
   * - simulation time of the bench's runs
     - 46 s
     - 33.9 s (35.2 s at the partition)

The simulation time moves with the machine's load: CI, which ran beside run 39, took 47 s at the
top and 50 s at the partition, and run 38 took 46.2 s and 40.6 s.

Open items of release 2.3
~~~~~~~~~~~~~~~~~~~~~~~~~

- Release 2.2's open items stand, since no RTL or layout changed.
- ``master_time_reset`` places no pulse in the three cycles after ``rst_n`` rises, where the
  count may or may not take it, gives its pulses after the release two cycles apart, and no run
  reaches the wrap of the 32-bit count (``counter_carry`` moves it by 65,540).
- The partition's bench runs ``core_reset`` alone, without ``master_time_reset``, because its
  planted faults name that run. The master-time counter lies in the top.

Release 2.2
-----------

Release 2.2 lays both levels out again from an RTL that holds two changes:

- Release 2.1's null packets: a packet with input PID 0x1FFF is a miss in every group that no
  group counter counts (Froghopper-TSR interface, Null packets), now in the RTL, the model and
  the bench, where release 2.1 had it as a patch and a metal-only ECO.
- A lone saturated ingress link gets a bus slot every 12 cycles, as the requirements ask, where
  release 2.1 gave it one every 13. A port also asks for its next slot in the cycle in which it
  accepts beat 11 with eop and without sop. If the other port does not ask then, ready stays
  high for one more cycle, and if no sop beat is accepted in it the slot is given back, one
  cycle later for the other port than without the held slot (Froghopper-TSR interface,
  Acceptance and the shared bus, and two new contention rows).

Release 2.2 is signed off by one ``make signoff`` from a clean clone of commit 862e7e0 (run 37),
with the locked limits compared: SIGNOFF PASS on ``service_group`` and ``froghopper_tsr``, and
every own check passing, flat timing at SS and FF in both modes included. ``make handoff`` then
wrote and read back every view. The layouts are the same bytes as run 36's. CI passed 7 of 7 steps in
792 s in a fresh clone of commit b4bd58c, whose sources are 862e7e0's, with an empty ``HOME``.

What changed since release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL: ``ingress_port`` asks at its last beat, ``ingress_merge`` gives an unused slot back two
  cycles after its grant (one new register pair, ``offered``). Release 2.1's patch is folded in.
- Interface: the Acceptance section states each case at the ports edge by edge, and the gaps
  that a reader had to guess are closed: a valid stays high until its beat is accepted; stray
  beats are outside the alternation; a sop inside a packet is not counted; an invalid channel
  leaves its entry alone; when egress can take a packet, where the round robin starts, and when
  a master-time step reaches the buckets; a bound of 8 cycles from a channel becoming eligible
  to its word 0; a master-time pulse near the release of ``rst_n``; no address while a read
  runs; SLVERR for reading a write-only register; what "before the write was issued" means and
  what a table read returns around lookups; when the AXI readies fall in a core reset; and
  contention rows for ``CAP``, ``RATE`` and ``DEPTH`` writes.
- Bench: ``single_link`` (each link alone for 160 packets, every sop 12 cycles after the last,
  and the contention rows at their cycles), a lone phase in ``workload`` that prints
  ``cycles_per_packet_one_link``, and ``reset_bypass`` (``test_mode`` high, every ready and
  valid of a domain low from the first edge of its reset, with traffic and accesses on their
  way). Three planted faults of the top stand for them, and the three null faults now plant in
  the RTL.
- Equivalence: both top configurations hold ``scan_en`` low alone, so the netlist is proved with
  ``test_mode`` free; release 2.0's and 2.1's tops were rebuilt at commit f009de6 and proved so
  too (run 35).
- Flow: the top has a sixth coverage group of spare cells, and the partition takes an SRAM's
  clock back a level while its lead at SS, estimated before routing, is over 30 ps (run 36,
  Froghopper-TSR plan, Clock schedule).
- Build: ``make signoff``, ``make handoff`` and CI no longer run release 2.1's ECO. Its files
  stay in ``eco/`` and ``signoff/*_eco.toml`` and run at commit f009de6.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 2.1 (run 33)
     - partition, 2.2 (run 36)
     - top, 2.1 (run 33)
     - top, 2.2 (run 36)
   * - setup at SS / hold at FF
     - +30.1 / +9.1 ps
     - +31.5 / +9.0 ps
     - +94.3 / +10.3 ps
     - +65.7 / +8.3 ps
   * - cells, final
     - 22,823
     - 22,751
     - 13,235
     - 13,297
   * - hold buffers
     - 475
     - 578
     - 1,891
     - 1,609
   * - SLVT share, final netlist
     - 7.9%
     - 6.9%
     - 2.4%
     - 3.7%
   * - power (assumed macro power)
     - 41.9 mW
     - 41.9 mW
     - 342.7 mW
     - 343.3 mW
   * - static drop, VDD / VSS
     - 0.32 / 0.29%
     - 0.46 / 0.25%
     - 1.89 / 2.38%
     - 1.89 / 2.38%
   * - mutants caught, all / control
     - 30 / 20
     - 30 / 20
     - 30 / 20
     - 30 / 20 (run 37; 30 / 19 in run 36)
   * - planted faults caught
     - 10 of 10
     - 10 of 10
     -
     - 3 of 3
   * - bus cycles a packet, one link / both
     -
     -
     - 13 / 12
     - 12.000 / 12.000

Flat timing over all eight instances passed in both modes at SS and FF (run 36): setup +26.9
ps at SS, hold +8.9 ps at SS and +4.4 ps at FF, against release 2.1's +7.4 ps. The worst hold
at FF is now the top's ingress input ``ing0_data[72]`` into ``u_ingress_0.beat_data[72]``,
whose budget counts from the chip's mean clock arrival. Setup at the top fell from +94.3 to
+65.7 ps, on ``eg3_ready`` into ``u_group_3``. The sum of the two levels' static drop is 2.35%
on VDD and 2.63% on VSS, against 3%. The SRAM clocks lead the partition's registers by 10.9 to
32.4 ps at SS and 3.4 to 12.6 ps at FF, and the groups' clocks lie within 26.3 ps of the top's
registers (``make clock-check``).

Open items of release 2.2
~~~~~~~~~~~~~~~~~~~~~~~~~

- Flat hold at FF is +4.4 ps, below release 2.0's +9.1 and 2.1's +7.4 ps, on the top's ingress
  inputs; nothing was done to raise it, since it meets the limit.
- Mutant 92 (the ring stop's local access in group 7 stuck at taking the flit) cannot be
  reached from the ports. Run 37 proved it equivalent, but in run 36 the proof was undecided
  within the check's minute and it survived (19 of 20 in control logic), so the top's control
  figure depends on that proof finishing.
- The bench's runs took 46 s of simulation in all at the top (run 36), over the 40 s that the
  sign-off asks for; it notes this, and gate-level simulation and the mutant check take longer.
- Valid low inside an ingress packet, which the interface now specifies, is not driven by any
  bench run. ``reset_bypass`` cannot show a fault in its two cases of accesses on their way,
  whose outputs are already low, and does not check whether the cut write lands.
- The pins of both levels moved along their edges with the new netlist (239 of the
  partition's 367, 858 of the top's 1,077), so the chip's wiring to the top follows the new
  abstract.
- The bound of 8 cycles from a channel becoming eligible to its word 0 was worked out from the
  RTL (five cycles, two more for a master-time step and one for a bank write) and is not
  measured by the bench.
- The top's clock tree keeps the builder's 30 ps skew limit. The 60 ps limit planned from run
  31 was not taken into this layout, which takes only the changes of this release, so the
  top's hold buffers (1,609) still carry that cause.
- Release 2.1's open items on the ECO (masks, case 44) belong to commit f009de6. Release 2.0's
  other open items stand: crosstalk, which nothing times, and DRC run on the sign-off's draw of
  windows only.

Release 2.1
-----------

Release 2.1 treats a null packet (PID 0x1FFF) as a miss in every group that no group counter
counts, whatever the table holds (Froghopper-TSR interface, section Null packets). It is a
metal-only ECO on release 2.0's routed partition, made with spare cells alone: no cell is added,
removed, moved or resized, fill and taps are release 2.0's, and only wires and vias change. The
top's layout is release 2.0's to the byte. Nothing changes at the ports: pins, budgets, the
bus, latency and the top's port counters are release 2.0's.

Release 2.1 is signed off by one ``make signoff`` from a clean clone of commit 5d0432e (run 34),
which built release 2.0 and then the ECO, with the locked limits compared: SIGNOFF PASS on all
four configurations (``service_group`` and ``froghopper_tsr`` of release 2.0, and
``service_group_eco`` and ``froghopper_tsr_eco``), and every own check passing at both releases,
flat timing at SS and FF in both modes over the eight ECO'd groups, the spare check of the ECO,
the mask comparison and the top's layout against release 2.0's included. ``make handoff`` then
wrote and read back both releases' views. The layouts are the same bytes as those of runs 29 and
33. CI passed 9 of 9 steps in 869 s on commit 5d0432e. The release commit adds the records, the
documents, the ECO's picture and its drawing option to 5d0432e. It is commit f009de6 and
carries the tag ``v2.1``.

What changed since release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL and model, as a patch on release 2.0's (``eco/release_2_1.patch``), applied by make to a
  copy: ``u_table.hit_7`` is low for a header whose PID is 0x1FFF, so the packet takes no slot,
  no cap count and no write-back, and ``u_manager.miss_event`` leaves it out of ``DROP_MISS``.
  No register is added. Release 2.0's RTL and scripts on main are unchanged, so make still
  builds release 2.0 first.
- Bench, as a second patch (``eco/release_2_1_bench.patch``): the ``null_packets`` test, run
  after ``table``, with nulls on both ports in mid-traffic, 0x1FFF entries that must never hit,
  PIDs 0x1FFE and 0x0FFF as normal streams, multicast, aborted nulls, nulls at the first ready
  after ``rst_n`` and table commands on the 0x1FFF entry during a null's lookup; the decision
  sums leave nulls out. Three planted faults stand for the null logic (the compare missing PID
  bit 12, nulls still counted in ``DROP_MISS``, a null still updating its entry), beside release
  2.0's seven, all sign-off faults of ``signoff/service_group_eco.toml``.
- ECO stage (``eco/``): each register's new term is a 13-input AND of the PID registers'
  inverted outputs and an AO22 at its D pin, 26 spares from groups 02, 19, 20, 26 and 36. The
  changed nets are routed alone, every other wire held as fixed shapes, in rounds (run 32):
  67 nets rerouted. The stage writes the taken spares and the rerouted nets, with their
  generator named (Froghopper-TSR plan, section Release 2.1 ECO).
- Masks: the partition's GDS differs from release 2.0's on the drawn geometry of M2 to M6 and V1
  to V5, **10 metal and via masks**, and on no layer below M1 (``make mask-diff``, run 33). M1
  gains 35 shapes that lie over existing ones, so its mask is unchanged. The top's own masks do
  not change.
- Sign-off configurations ``signoff/service_group_eco.toml`` (``[frozen]`` from release 2.0's
  final partition with ``base_layers``, ``ports``, ``pins``, ``pin_order``, ``outline`` and
  ``clock_tree``, and goals of no cell added, removed, moved or resized) and
  ``signoff/froghopper_tsr_eco.toml`` (release 2.0's top with the ECO'd groups).
- Own checks: ``make check-spares-eco`` holds the taken spares against the stage's list and
  every other spare to release 2.0's rules with its ``dont_touch``; ``make mask-diff``; the
  hand-off's spare lists mark each spare free or taken with its output net.
- The top's later clock tree of release 2.0 was traced on scratch trees (run 31): the tree
  builder's 30 ps skew limit, already below what it keeps back for routing, made it build a
  deeper tree once the partition's ``clk`` pin had moved 64.4 um south in release 2.0's
  abstract, and release 2.0's placement of the top does the same on its own. A limit of 60 ps
  is planned for the next full layout (19 ps earlier, 129 fewer hold buffers on release 2.0's
  placement), to be built both ways before it is kept. Release 2.1 keeps release 2.0's top.
- CI runs the patched bench (``make eco-src`` and the ECO configuration's bench).

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 2.0 (run 29)
     - partition, 2.1 (run 33)
     - top, 2.0 (run 29)
     - top, 2.1 (run 33)
   * - sign-off
     - PASS
     - PASS, 31 checks (``service_group_eco``, runs 33 and 34)
     - PASS
     - PASS, 31 checks (``froghopper_tsr_eco``, run 34)
   * - setup at SS / hold at FF
     - +30.1 / +9.0 ps
     - +30.1 / +9.1 ps
     - +94.3 / +10.3 ps
     - +94.3 / +10.3 ps (+10.1 at TT)
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0; 67 nets rerouted
     -
     - none (release 2.0's layout)
   * - spares taken
     -
     - 26 of 592, in 5 of 37 groups
     -
     - none
   * - hold buffers
     - 475
     - 475
     - 1,891
     - 1,891
   * - SLVT share, final netlist
     - 7.9%
     - 7.9%
     - 2.4%
     - 2.4%
   * - power (assumed macro power)
     - 41.9 mW
     - 41.9 mW
     - 342.6 mW
     - 342.7 mW
   * - static drop, worse rail
     - 0.32%
     - 0.32%
     - 2.38%
     - 2.38%
   * - mutants caught, all / control
     - 30 / 20
     - 30 / 20
     - 30 / 20
     - 30 / 20
   * - planted faults caught
     - 7 of 7
     - 10 of 10
     -
     -

Flat timing over all eight ECO'd instances passed in both modes at SS and FF (run 33): setup
+27.5 ps at SS as in release 2.0, hold +12.9 ps at SS and +7.4 ps at FF against release 2.0's
+9.1 ps. The worst hold at FF is a path of the top that the ECO does not touch, from
``u_ingress_0.beat_data[19]`` to the top's ``scan_out[167]``. In flat timing the top's output
budgets count from the register that the sign-off's constraint helper finds nearest the chip's
mean clock arrival. With the ECO'd groups' extraction that register is ``u_group_1``'s
``u_ring.enqueued[142]`` (361.5 ps at FF), where release 2.0's flat run took ``u_group_3``'s
``u_pacer.tokens[289]`` (361.9 ps), and the two share different lengths of clock path with the
top's registers, so every output budget of the top moves. Release 2.0's worst flat hold, inside
``u_group_7`` (bus register to ``u_table.data_6[25]``, +9.1 ps), is not the worst now, and the
top's own sign-off reads +10.3 ps at FF as in release 2.0. Partition coverage is 100% of lines and branches, the
gate-level runs pass on the ECO's netlist from every start, and the scan shift simulation, the
four-state reset simulation and the header latency (8 cycles in every group) pass with it.

Targets of this release:

- Partition setup at SS +30.1 ps (at least +25) and hold at FF +9.1 ps (at least +8.7): met.
- Flat setup +27.5 ps (at least release 2.0's +27.5): met. Flat hold at FF +7.4 ps against
  release 2.0's +9.1: missed by 1.7 ps, on the path named above, which the ECO does not touch.
- SIGNOFF PASS on all four configurations and every own check: met (run 34).
- CI within 20 minutes from a clean clone with an empty HOME, the patched bench in it: 869 s.

Open items of release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~

- No drawn mutant falls in the null logic, in the sign-off's draw or in two more draws tried
  (``--seed 2`` and ``3``, which also left nine survivors in release 2.0's logic, within the bars
  and not yet answered by tests); the three planted faults stand for it.
- The bench sees a table command's wait only through its result, the first null after
  ``rst_n`` is taken at the first ready after the table clear, and the 80 packets held at the end
  of ``null_packets`` are not drained.
- No spare flop was taken, so design review case 44 (a spare flop taken into a scan chain)
  stays open and has not been run.
- The ECO changes 10 of the partition's masks. Keeping the new wiring to M2 to M4 did not route
  (run 32), and no other way of sparing the upper masks was tried.
- The registers at the partition's west edge now lie up to 36.3 um from a free NOR2, NAND2,
  AOI22 or OAI22, beyond the 30 um reach (plan, section What the first fix took).
- Release 2.0's open items stand, the top's clock tree and hold buffers among them (its cause is
  now traced, run 31, and its fix waits for the next full layout).

Release 2.0
-----------

Release 2.0 is the base for the next tape-out. Release 1.2's group register ``PCR_OFFSET`` is
folded into the RTL, the model and the bench and laid out with the rest, and both levels carry
spare cells for later metal-only fixes. What is seen at the ports is release 1.2's, except
that a packet now uses the count and the ``PCR_OFFSET`` value of the cycle before its word 0
acceptance, two cycles younger than in release 1.2 (Froghopper-TSR interface, section PCR
correction). Pins, outlines, port budgets (the one revision of run 16) and the power grid are
unchanged.

Release 2.0 is signed off by one ``make signoff`` from a clean clone of commit e7afb84 (run 30),
with the locked limits compared against the figures that run 29 recorded: SIGNOFF PASS at both
levels, and every own check passing, flat timing at SS and FF in both modes and the spare-cell
check included. ``make handoff`` then wrote and read back every view. The release commit adds
the run's record and the documents to e7afb84, and drops release 1.2's ECO hooks from
``tools/``, which nothing on main calls. It is commit 4779ce8 and carries the tag ``v2.0``.

What changed since release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- RTL: the ring stop's ``PCR_OFFSET`` register, decode and read path are the patch's; the count
  plus offset is one 32-bit register stage in ``pcr_correct`` in place of the ECO's three byte
  stages (Froghopper-TSR plan, section RTL freeze).
- Release 1.2's ECO (``eco/``, ``signoff/service_group_eco.toml``,
  ``signoff/froghopper_tsr_eco.toml`` and its hooks in ``tools/``) described a change on release
  1.1's database. It left main and is kept at release 1.2's commit 3915948 (tag ``v1.2``),
  which still builds both earlier releases (README).
- Spare cells: 37 groups of 16 cells in the partition (592 cells, 2.6%) and 25 at the top (400,
  3.0%): inverters, buffers, NAND2, NOR2, AOI22, OAI22, XOR2, AO22 and two ``SDFHx1`` each, tied
  low, outputs open, ``dont_touch``, named ``spare_gNN_KIND_I``. Every register lies within 30 um
  (partition) or 60 um (top) of a spare flop. The spare flops are clocked from the tree's
  leaves, on ``aclk`` in the bridge's groups, and on no scan chain. The plan derives all of it
  (Froghopper-TSR plan, section Spare cells), and review cases 39 to 44 changed it before the
  recorded run. ``make check-spares`` holds it in CI and on the final layouts, and ``make
  handoff`` lists every spare with its kind and place.
- The top's ECO stage brings the groups' egress and scan outputs to 20 ps of hold at FF, since
  flat timing counts their budget from a later reference than the top's own (run 29).
- Bench: the ``pcr`` run takes word 0 at the first edge after a ``PCR_OFFSET`` write response;
  the new ``counter_carry`` test carries the port counters and the master-time count across
  65,536 events (133,030 cycles, 4.6 s); seven planted faults are sign-off faults of the
  partition (``[[fault]]``), release 1.2's five, the offset taken one packet late and a bench
  fault that releases egress a cycle late. The top's mutant in the high half of
  ``PORT0_STRAY_BEATS``, a survivor since release 1.0, is caught.
- Each level's SLVT share is measured on its final netlist (``make slvt-share``). Measured that
  way, release 1.1 had 8.1% in the partition and 3.6% at the top, and release 1.2 8.0% and
  3.6% (run 28); the 12.4% given for release 1.1 was the placed partition's.
- The README's pictures are release 2.0's final layouts, with one of each level's spare cells.
- A later ``[frozen]`` table lists its cells under ``except`` from the ECO stage that changed
  them, in a file that names its generator, or as a pattern with its reason. Release 2.0 has no
  ``[frozen]`` table.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 1.2 (run 26)
     - partition, 2.0 (run 29)
     - top, 1.2 (run 26)
     - top, 2.0 (run 29)
   * - sign-off
     - PASS (``service_group_eco``)
     - PASS, 29 checks
     - PASS (``froghopper_tsr_eco``)
     - PASS, 29 checks
   * - setup at SS / hold at FF
     - +12.3 / +9.0 ps
     - +30.1 / +9.0 ps
     - +45.2 / +10.6 ps
     - +94.3 / +10.3 ps (+10.1 at TT)
   * - cells, final (spare cells)
     - 22,604
     - 22,823 (592)
     - 12,494
     - 13,235 (400)
   * - cells without spares (run 28)
     -
     - 22,104
     -
     - 12,930
   * - hold buffers
     - 606
     - 475
     - 1,432
     - 1,891
   * - SLVT share, final netlist
     - 8.0%
     - 7.9%
     - 3.6%
     - 2.4%
   * - power (assumed macro power)
     - 41.7 mW
     - 41.9 mW
     - 341.6 mW
     - 342.6 mW
   * - static drop, VDD / VSS
     - 0.45% / 0.25%
     - 0.32% / 0.29%
     - 1.88% / 2.37%
     - 1.89% / 2.38%
   * - mutants caught, all / control
     - 30 / 20 of 30 / 20
     - 30 / 20 of 30 / 20
     - 30 / 19 of 30 / 20
     - 30 / 20 of 30 / 20

Flat timing of both levels passed at SS and FF in both modes: setup +27.5 ps at SS, hold +12.9
ps at SS and +9.1 ps at FF (run 29), against +11.6, +26.4 and +8.7 ps in release 1.2. The drops of
the two levels add to 2.21% on VDD and 2.66% on VSS against 3%. The header latency is 8 cycles
in every group. Run 30 repeated every figure of run 29, with both levels' final layouts the same bytes, and
the ``record`` check passed against run 29's figures.

Targets of this release beside the specification's:

- Partition setup at SS +30.1 ps, not below release 1.1's +21.4 ps: met.
- Flat setup +27.5 ps against release 1.1's +33.3 ps: missed. The worst flat path lies inside
  ``u_group_2``, from the ring stop's ``rate_q`` of channel 16 through the pacer's token carry
  chain (nine majority cells, then an AO33 tree) to its token count, the partition's own worst
  path, which its sign-off reads at +30.1 ps.
- Hold at FF +9.0 ps in the partition (at least +8.7) and +9.1 ps flat (at least +8.6): met. The
  top's +10.3 ps at FF (+10.1 ps at TT) lies under release 1.1's +10.6 ps and above the 10 ps
  that its hold repair aims at.
- Hold buffers 475 in the partition (at most 565): met. At the top 1,891 against 1,432, by
  class (release 1.1 in brackets): ingress data 786 (527), bridge and ring master 381 (220),
  other 496 (281, of them the 144 buffers at the groups' outputs for flat hold), scan 166
  (331), port inputs 62 (56). The ingress and bridge classes follow the top's clock tree,
  whose ``clk`` registers arrive at 332.6 ps at FF against 298.9 ps in release 1.1, with
  ``aclk`` matched to them; the top's RTL and scripts are release 1.1's, and the tree moved
  with the partition's new views (run 28). What in the tree builder moved it was not traced.
- Header latency 8 cycles in every group: met.
- Cells per level with and without spares: above.

Open items of release 2.0
~~~~~~~~~~~~~~~~~~~~~~~~~

- Flat setup margin and the top's hold buffers, as above.
- No fix has been tried on the spare cells: the plan's re-link of a spare flop into a chain,
  the reach's wire estimate and the use of a spare flop in a gated domain are worked on paper
  only (Froghopper-TSR design review, case 44).
- Four of the partition's coverage groups stand inside SRAM pin channels, since no spot outside
  reaches the write-data registers deep in them; they take room that hold buffers in front of
  the macro pins could use (none is there now).
- The spare check finds the bridge's groups by recounting each unit's share from the layout, and
  does not check that each tap of the spine holds a group (each does in run 29).
- A ``PCR_OFFSET`` value taken up to five cycles late cannot be seen at the ports: the bench
  failed on a delay of six cycles and passed on five (a probe on copies, tb/README.rst).
- The high halves of ``PORTn_PACKETS``, ``SYNC_ERRORS`` and ``FRAMING_ERRORS`` are not reached
  by any run (about 786,000 cycles each).
- The top's release 1.1 open items stand: crosstalk is not timed, and DRC runs on the
  sign-off's draw of windows only. ``u_group_0``'s clock offset, 29.8 ps in release 1.2, is 13.1
  ps at SS now, and the largest is ``u_group_6``'s 28.6 ps, against 48.8 ps.
- The release commit differs from the commit of run 30 by records, documents and four unused
  hooks in ``tools/``; CI passed 7 of 7 steps in 720 s on commit 29353ac, which has the
  release commit's code (run 30).

Release 1.2
-----------

Release 1.2 adds one group register, ``PCR_OFFSET`` at 0x000C, whose value in master-time steps
is added to the residence of every PCR packet, so that each group's PCR correction also
covers the modulator bank's delay after the egress link, which differs between the chip's
configurations (Froghopper-TSR interface, sections PCR correction, Group registers, Resets and
Contention). At its reset value of 0 every packet leaves as in release 1.1. The change was made
as an ECO on release 1.1's signed-off layout, as a real block gets it late in a chip's
schedule: release 1.1's RTL, scripts and databases are unchanged and still built by ``make``,
and the top is not laid out again.

Release 1.1 carries no spare cells, so this could not be a metal-only change: the ECO places
new cells in the partition, and only there. Spare cells are an open item for the next release.

Release 1.2 is signed off by one ``make signoff`` from a clean clone of commit cf2860b (run
26), with the locked limits compared: it rebuilt release 1.1 from its RTL, signed off both of
its levels with the own checks, applied the patch, ran the ECO on the rebuilt routed partition
and gave SIGNOFF PASS on ``service_group_eco`` and ``froghopper_tsr_eco`` with their
``[frozen]`` tables met and every own check passing on the ECO'd chip. ``make handoff`` then
wrote and read back the views of both releases in 69 s. Every figure of run 24 came out again.
The release commit adds the records of runs 25 and 26 and the documents to cf2860b. It is
commit 3915948 and carries the tag ``v1.2``. ``make signoff`` and ``make handoff`` from a clean
clone of 3915948 on a replacement machine (run 27) gave the same verdicts and figures.

The first such run (run 25, commit aecc5a7) passed the same sign-off, but its ``make handoff``
failed: make rebuilt both levels of release 1.1 a second time within one invocation (with the
same bytes), which restarted the ECO's build folder and deleted the extraction that the ECO's
hand-off copies. Every target had been marked secondary; the Makefile now marks none
intermediate instead, and in run 26 every stage ran once.

How the ECO was made
~~~~~~~~~~~~~~~~~~~~

- The RTL, model and testbench change is one patch (``eco/release_1_2.patch``, kept at commit
  3915948 from release 2.0 on), applied by ``make eco-src`` to a copy. The new register sits in the ring stop behind its own clock
  gate, decoded beside the register select of release 1.1 so that the select stays as it was.
  The count plus the offset is added a byte a stage over three cycles ahead of the residence,
  whose subtractor is kept; the specification's tolerance of 16 cycles on the count at word 0
  acceptance covers the three cycles.
- The patched RTL is synthesized with release 1.1's script. ``eco/cones.py`` simulates the
  routed netlist and the new one together on random values and copies back only the logic of
  the 33 registers whose next state changes and of the 124 new ones, up to nets of the routed
  design that compute the same. The ECO stage (``eco/service_group.tcl``) applies that on
  release 1.1's routed, filled partition, moves the residence subtractor's 74 input pins from
  the count to the new registers, removes the 242 cells that nothing reads any more, lets the
  router place the new cells with every base cell fixed and route them incrementally, hangs
  the new registers on the nearest leaves of the tree (at most four a leaf), stitches them into
  four chains of at most 300, repairs setup, mends hold on the extraction one buffer at a time,
  checks antennas and refills. Extraction, GDS and views are the flow's own stages, run in a
  build folder that starts as a copy of release 1.1's.
- The sign-off configurations ``service_group_eco`` and ``froghopper_tsr_eco`` keep the locked
  limits and carry ``[frozen]`` tables: the partition's pins, their order, its ports and outline
  unchanged, no base cell moved, every removed cell listed, and the clock tree changed only by
  the new registers, their gate and its buffer; the top's ports, netlist, clock tree and logic
  unchanged against release 1.1's netlist. The sign-off refuses a start that is the final
  layout itself, so the top's layout is compared with release 1.1's byte for byte by the own
  checks.

The change, the plan and the ECO were reviewed before the patch was written (Froghopper-TSR
design review, cases 34 to 38). Eleven attempts led to the layout that was signed off; the
run record of run 24 lists them, among them the three that the checks stopped: the sign-off's
equivalence check on read data left out of the change, the scan shift simulation on two chains
over 300, and the clocks check on the new registers' clock slew.

Results of runs 24 and 26
~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives run 24's figures; run 26, the clean-clone release run, gave the same (its record
has the before-and-after table against run 20).

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 1.1 (run 20)
     - partition, 1.2 (run 24)
     - top, 1.1 (run 20)
     - top, 1.2 (run 24)
   * - sign-off
     - PASS, 28 checks
     - PASS, 29 checks (``service_group_eco``)
     - PASS, 29 checks
     - PASS, 30 checks (``froghopper_tsr_eco``)
   * - ``[frozen]``
     -
     - pins, pin order, ports, outline, placement, clock tree kept
     -
     - ports, netlist, clock tree, logic kept; layout the same bytes
   * - cells added / removed / resized / moved
     -
     - 569 / 242 / 0 / 0
     -
     - 0 / 0 / 0 / 0
   * - nets rerouted
     -
     - 1,651
     -
     - 0
   * - setup at SS / hold at FF
     - +21.4 / +8.7 ps
     - +12.3 / +9.0 ps
     - +52.4 / +10.6 ps
     - +45.2 / +10.6 ps
   * - hold buffers
     - 565
     - 606
     - 1,432
     - 1,432
   * - cells, final
     - 22,277
     - 22,604
     - 12,494
     - 12,494
   * - cell area
     - 3,900.0 um2
     - 3,964.9 um2
     - 1,818.4 um2
     - 1,818.4 um2
   * - power (assumed macro power)
     - 41.5 mW
     - 41.7 mW
     - 339.9 mW with eight groups
     - 341.6 mW with eight groups
   * - static drop, VDD / VSS
     - 0.37% / 0.25%
     - 0.45% / 0.25%
     - 1.87% / 2.36%
     - 1.88% / 2.37%
   * - DRC, in the sign-off's windows
     - 0
     - 0
     - 0
     - 0
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20

Flat timing of both levels with all eight ECO'd groups passed at SS and FF in both modes: setup
+11.6 ps at SS, hold +26.4 ps at SS and +8.7 ps at FF, against +33.3, +26.2 and +8.6 ps in
release 1.1. The static drop of the two levels adds to 2.33% on VDD and 2.62% on VSS against
3%. The scan shift simulation through all 176 chains (longest 300), the four-state reset
simulation of both levels with the ECO'd netlists, the header latency (8 cycles in every group),
the floorplan, scan and SLVT checks of both levels, the clock tree check and the hold-buffer
count all passed on the ECO'd chip (``make eco-own-checks``). The ECO'd group's mean clock
insertion is 268.3 ps at SS and 163.1 ps at FF, and ``u_group_0`` is 29.8 ps late at SS
against 48.8 ps allowed. ``make eco-handoff`` wrote and read back all 24 views of release 1.2.
``.ci/run``, which now also runs the patched bench, passed 9 of 9 steps in 737 s in a clean clone
of commit 8601c9c with an empty HOME (run 24), and in 729 s in a clean clone of the release
commit 3915948 (run 27).

Open items of release 1.2
~~~~~~~~~~~~~~~~~~~~~~~~~

These are open, thin or unchecked in release 1.2; release 1.1's open items below still stand.

- Release 1.1 has no spare cells, so a later change can't be metal-only either.
- The hand-off notes at the release commit call the partition's SDC unchanged. Run 27 compared
  the two releases' views and found both modes' SDC changed in the register that their port
  delays name as reference pin, and the top's SPEF in its date line; the notes after the release
  commit give both (Hand-off to chip integration, section Release 1.2).
- The partition keeps less setup margin: +12.3 ps at SS against +21.4 ps, and flat timing +11.6
  ps against +33.3 ps. The worst paths are the ring stop's new read-data select and the
  offset's byte stages. Hold at FF stays at +9.0 ps in the partition and +8.7 ps flat, against
  +8.7 and +8.6 ps in release 1.1.
- The residence takes a count three cycles old, inside the specification's tolerance of 16
  cycles on the count at word 0 acceptance, which it uses up further.
- The sign-off's draw of 50 mutants put one in the new logic (a stuck bit of the offset's middle
  stage, caught by ``core_reset``). Five faults planted by hand in copies of the patched RTL
  (offset not added, its high byte dropped, no reset by ``rst_n``, a reset by ``aresetn``, a
  read of 0 at 0x000C) were each caught by the bench.
- The bench saw 7 packets whose word 0 left between a ``PCR_OFFSET`` write's address and its
  response, and accepts either value there; the exact cycle at which a packet takes the offset
  is not checked, and that window's check was not seen to fail on a fault.
- The ECO copies logic by matching nets on random values, and rests on the sign-off's
  equivalence check, which failed once on read data left out of the change (run 24, attempt
  8) and passed on the signed-off layout.

Release 1.1
-----------

Release 1.1 is release 1.0's design with its hold buffers recovered at their causes. The RTL,
the testbench and the port budgets are those of release 1.0, so nothing changes at the ports
or in the function, and the flow places the hold buffers where it needs far fewer: 5,952 over
the chip in place of 32,964. It is signed off by one ``make signoff`` from a clean clone of
commit a6e3756 (run 20), which gave SIGNOFF PASS at both levels with every own check passing
and the locked limits compared. The release commit adds the run's record and the documents to
that commit. It is commit a348084 and carries the tag ``v1.1``. ``make signoff`` and ``make
handoff`` from a clean clone of a348084 (run 21) gave the same verdicts and figures, and the sign-off there also
compared run 20's recorded figures.

What changed
~~~~~~~~~~~~

- Extraction. Every routed stage is extracted by OpenROAD's extractor, as the sign-off does.
  The router's own extractor left out the coupling to wires two layers away and read the top's
  ``clk`` registers 33 ps early at SS. The flow and the sign-off now agree on the mean clock
  arrival to 0.1 ps at both levels, and the timing views are written on the same extraction as
  the hand-off SPEF.
- Clock schedule. In each group the six SRAMs' clock pins and the bus and ring capture
  registers run ahead of the registers' mean, and at the top the ingress capture registers
  do, so that their inputs' hold needs fewer buffers (Froghopper-TSR plan, section Clock
  schedule). The sign-off configurations list them under ``[[timing.offset]]``.
- Scan. The chains are stitched again after the clock tree, in the order of the tree, so that
  consecutive flops share a leaf. Ports, chain count and lengths stay as they were.
- Groups' clocks. The top balances each group against the partition's mean insertion, measured
  when the views are written, at the tree, after global routing and in the ECO stage. Its clock
  trunks route at twice the width and spacing.
- Hold repair. The partition's guard band at global route is 8 ps in place of 15, from the
  measured error of the estimate, and both levels have an ECO stage that mends the ends under
  9 ps (partition) and 10 ps (top) at FF on the extraction.
- Checks. ``make hold-buffers`` counts each level's hold buffers by class, and the clock tree
  check holds each SRAM's clock pin between 0 ps and 5% of the period ahead of the mean.

Results of run 20
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - partition, 1.0 (run 17)
     - partition, 1.1 (run 20)
     - top, 1.0 (run 17)
     - top, 1.1 (run 20)
   * - sign-off
     - PASS, 27 checks
     - PASS, 28 checks
     - PASS, 28 checks
     - PASS, 29 checks
   * - setup at SS / hold at FF
     - +25.6 / +2.1 ps
     - +21.4 / +8.7 ps
     - +31.4 / +9.0 ps
     - +52.4 / +10.6 ps
   * - hold buffers
     - 3,723
     - 565
     - 3,180
     - 1,432
   * - cells, final
     - 25,204
     - 22,277
     - 14,422
     - 12,494
   * - cell area
     - 4,125.4 um2
     - 3,900.0 um2
     - 1,969.0 um2
     - 1,818.4 um2
   * - power (assumed macro power)
     - 41.4 mW
     - 41.5 mW
     - 339.2 mW with eight groups
     - 339.9 mW with eight groups
   * - static drop, VDD / VSS
     - 0.34% / 0.34%
     - 0.37% / 0.25%
     - 1.87% / 2.35%
     - 1.87% / 2.36%
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
     - 30 of 30 / 18 of 20
     - 30 of 30 / 19 of 20

Flat timing of both levels with all eight groups passed at SS and FF in both modes: setup +33.3
ps at SS, hold +26.2 ps at SS and +8.6 ps at FF, against +27.3, +22.9 and +3.3 ps in release
1.0. The static drop of the two levels adds to 2.24% on VDD and 2.61% on VSS against 3%. The
scan shift simulation through all 176 chains, the four-state reset simulation of both levels,
the header latency (8 cycles in every group), the floorplan, scan and SLVT checks of both
levels and the clock tree check all passed. ``make handoff`` wrote and read back all 24 views.
``.ci/run`` passed 7 of 7 steps in 12 minutes in a clean clone with an empty HOME (run 20).

The chip's hold buffers by class, before and after, are in the run record of run 19 (Hold
buffers at their causes). Power hardly moves, since the macros' assumed 35.4 mW make up 85% of
each group's figure.

Open items of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. These are left out, thin, estimated or unchecked:

- Crosstalk is not timed. The top turns the router's noise repair off, and neither the flow
  nor the sign-off changes a delay for a switching neighbour or checks a glitch. It would
  matter most on the spine, whose 172 wires run side by side for up to 420 um down the west
  strip, and on the top's wires over the groups (Froghopper-TSR integration notes, section
  Crosstalk).
- ``u_group_0`` reaches its registers 29.4 ps after the top's registers at SS and 29.6 ps at
  FF, against 48.8 ps allowed. Its trunk is the longest, and the ECO stage can delay a group but not make
  it earlier.
- The hold buffers that remain have causes that this release did not remove: the ingress and
  AXI inputs' ``-min`` of 0 ps, the most that the specification's limits allow, against a
  reference register that shares only the clock root (527 and about 160 buffers); the
  registers behind the capture registers, which see the planned offset as a short path (244
  in each group, about 220 at the top); the top's 15 ps guard band, kept so that its hold at FF
  stays over +9.0 ps (331 in the scan class, most on the tap sets' links); and ``aclk``, 17.6 ps early at FF against the ring
  master (58).
- Every figure that passes through an SRAM, and the power and drop figures, rest on the
  fakeram's typical-only timing and the assumed 2 and 3.5 mW per macro.
- DRC ran on the windows that the sign-off drew (392 of the top's 1,960, 44 of the partition's
  216). No other draw was run.
- One control mutant survives at the top, in the high half of an event counter
  (``rtl/event_counter.sv``), which moves only after 65,536 events. Three mutants were set
  aside by the sign-off's rule without proof.


Release 1.0
-----------

Release 1.0 is the transport stream router hardened in ASAP7 at 1.024 GHz: the top level
``froghopper_tsr`` and the partition ``service_group``, placed eight times, with 48 SRAM macros.
It is signed off by one ``make signoff`` from a clean clone (run 17, commit 49bee67), which gave
SIGNOFF PASS at both levels with every own check passing. The release commit, 073bbde, adds documents only
to that commit and carries the tag ``v1.0``. ``make signoff`` and ``make handoff`` from a clean
clone of 073bbde (run 18) gave the same verdicts and figures, and the sign-off there also
compared the locked limits and run 17's recorded figures.

Contents
~~~~~~~~

- The RTL (frozen at cebba87, with the one later change listed in the plan), the reference model
  and the top-level testbench with its thirteen tests.
- Constraints of both levels in the functional and the shift mode, with the partition's port
  budgets after their one revision (run 16).
- Synthesis, floorplan, power grid, placement, scan, clock tree, routing and ECO scripts of both
  levels, driven by make, with the tool commands in ``tools/``.
- The sign-off configuration of both levels and the specification's limits, the project's own
  checks and their bad inputs.
- The hand-off views, built by ``make handoff`` from the final databases and read back: GDS,
  LEF, Liberty at SS, TT and FF, netlists with and without fill and taps, SPEF at each corner and
  SDC of each mode (Hand-off to chip integration).
- The plan, the interface specification, the design review, the budget table, the integration
  notes and the run records.

Results of run 17
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - sign-off
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - setup at SS / hold at FF
     - +25.6 / +2.1 ps
     - +31.4 / +9.0 ps
   * - power (assumed macro power)
     - 41.4 mW
     - 339.2 mW with eight groups
   * - static drop, VDD / VSS
     - 0.34% / 0.34%
     - 1.87% / 2.35%
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 18 of 20
   * - line / branch coverage
     - 100% / 100%
     - 99.8% / 99.5%
   * - cells, final
     - 25,204
     - 14,422

Flat timing of both levels with all eight groups passed at SS and FF in both modes: setup +27.3
ps at SS, hold +22.9 ps at SS and +3.3 ps at FF. The static drop of the two levels adds to 2.21%
on VDD and 2.69% on VSS against 3%. The scan shift simulation through all 176 chains, the
four-state reset simulation of both levels, the header latency (8 cycles in every group), the
floorplan, scan and SLVT checks of both levels and the clock tree check all passed.

Open items of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff/pending`` is empty. These are thin, estimated or unchecked:

- Hold at FF is thin in the partition: +2.1 ps from ``scan_in[0]`` and +3.4 ps on the SRAM write
  data of bank 3, which flat timing reads at +3.3 ps. The second path ends on a macro with a
  typical-only view and a 10% derate.
- The sign-off's extraction puts the top's clk registers about 33 ps later at SS than the flow's
  own, and clock nets carry about 14% more capacitance there; the cause is not found. The timing
  views are written on the flow's extraction, while the hand-off SPEF is the sign-off's.
- Every figure that passes through an SRAM, and the power and drop figures, rest on the
  fakeram's typical-only timing and the assumed 2 and 3.5 mW per macro.
- The bench runs 53 s at the top and 55 s at the partition, against the sign-off's aim of 40 s,
  because ``enqueue_count`` must link 4,100 packets. CI was last measured at 17 minutes before
  that test was added.
- Two mutants survive at the top: the local-access decode of group 7's ring stop, and the high
  half of an event counter, which moves only after 65,536 events.
- DRC ran on the windows that the sign-off drew (392 of the top's 1,960, 44 of the partition's
  216). No other draw was run.
- ``.ci/run`` has not been timed with the longer bench; the estimate is 18 to 18.5 minutes.
