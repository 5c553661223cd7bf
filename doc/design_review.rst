Froghopper-TSR design review
============================

The plan was read against the requirements before design work started, in passes that
each worked concrete cases through one kind of fault: ordinary operation, limits and mode
changes, and budgets. A second reading of the plan added cases 12 to 17, and a review of what had landed by run 14
added cases 18 to 22. A review of the hold buffers of release 1.0 (run 18), traced from each
buffer to the pin that its chain ends on, added cases 23 to 33. The change of release 1.2
(``PCR_OFFSET``) was read against the requirements, the plan and the change before its patch
was written, with writes during traffic, broadcast writes, each reset alone and both, the
offset at its largest and the timing of the adder worked through; that added cases 34 to 38.
The spare-cell plan of release 2.0 and the folding of release 1.2's change into the RTL were
read against the requirements and the plan, with a fix worked in each unit, a spare flop taken
into a gated domain, the ``aclk`` domain and a scan chain, the spares' effect on utilization,
hold buffers, equivalence, the power grid and the clock tree, and the age of the count and
offset cycle by cycle; that added cases 39 to 44, on a first placement with spares and the plan
as it stood. The change of release 2.1 (null packets) and its ECO plan were read before the ECO
stage was written, with a null header followed through cycles 5 to 8 in every case of hit,
miss, abort and table command, the netlist's register polarity, the spares in reach, the new
paths' timing and hold, scan, equivalence and the routing of the changed nets; that added
cases 45 to 49. The change of release 2.2 (a port asks again at its last beat) was read against
the requirements, the plan, the interface and the RTL, with one link saturated, the other port
starting at each cycle around a packet's end, pauses, framing errors, bad sync, stray beats, the
core reset and the table clear, the port counters and the new paths' depth, in a small bench of
the two ports and the merge with random runs; that added cases 50 to 54. Each row gives the
failing case as it stood in the plan, its severity, what was changed, and the bench run or
layout run that covers it. Bench runs are named by their ``+test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - Both ports start a packet in the same cycle. Both headers sit in skid buffers, and
       port 1's header waits while port 0 owns the bus, reaching bank 0 in cycle 20 against
       the 12-cycle limit.
     - high
     - The merge grants before acceptance. A sop beat is taken only once its port holds
       the next bus slot, and the slot passes on at the owner's twelfth beat.
     - ``latency``, ``workload``; latency assertions in the RTL
   * - 2
     - A channel holds only slot 17. In one cycle a new packet is linked behind it and the
       pacer takes slot 17, reading the old next pointer. The new slot is lost and a free
       slot is sent, then handed out twice.
     - high
     - When the only packet of a channel is taken in the cycle that a new one is linked,
       the new slot becomes the head. The free list is an 80-bit vector.
     - ``pacer``, ``random``
   * - 3
     - The table has no write mask. A software write clears an entry, and the write-back of
       a lookup of the same set one cycle later restores it. A lookup between the two
       halves of a 64-bit write matches a half-new entry.
     - medium
     - The group stages the whole entry and writes it at once, never while a lookup is
       between its read and its write-back.
     - ``table``
   * - 4
     - An adaptation-only packet between two payload packets gets output counters 3, 4, 5
       instead of 3, 3, 4, which a receiver reads as a lost packet.
     - high
     - The output counter advances only with payload. A payload packet that repeats the
       last input counter is a duplicate and repeats the output counter.
     - ``pcr``
   * - 5
     - ``rst_n`` alone: the idle bridge raises ``arready`` while the ring is in reset, and
       ``rvalid`` never rises. ``aresetn`` alone during a group 7 read: the bridge takes a
       group 0 read and returns the old response as its data.
     - high
     - The bridge sees the core reset, holds its readies low and ends a cut-off access
       with SLVERR. After ``aresetn`` it waits for the old ring access and drops its
       response.
     - ``core_reset``, ``axi_reset``
   * - 6
     - ``rst_n`` falls just before an edge while beat 5 is offered. Ready is still high, so
       the beat is taken and lost in the same reset.
     - high
     - Every ready and valid output is gated by the synchronized reset. With case 13 the
       reset is taken on a clock edge, and no port takes a transfer from that edge on.
     - ``core_reset``
   * - 7
     - After power-on the table's valid bits are unknown, so the first hit is unknown and
       the pacer and egress valid go unknown. Registers behind gated clocks are never
       clocked during reset.
     - high
     - After ``rst_n`` every group writes 0 to all 256 sets of both ways, with ingress
       ready low until it ends. Every clock gate's enable includes the reset.
     - ``core_reset``; four-state reset simulation (``make reset-sim-LEVEL``)
   * - 8
     - Each group counted master time itself. A group leaving reset one cycle late sees a
       residence of 2^32 - 1 ticks for a packet stamped just before, and moves its PCR by
       about 419 s.
     - high
     - The bus carries the master time in every cycle that is not a header beat, and no
       group keeps its own count.
     - ``core_reset``, ``pcr``
   * - 9
     - About 1.4 W/mm2 fed at one point per bump every 50 um gives about 2.3% drop at the
       top against a 2% share, while the group uses 0.2% of its 1%.
     - medium
     - Bumps are points on the M9 straps under their pads, and the 3% is shared as 0.5% in
       the group and 2.5% at the top.
     - sign-off static drop: 0.37% in the partition, 0.90% at the top on its first routed
       layout
   * - 10
     - The top's ``clk`` registers are late by the groups' insertion delay, about 350 ps,
       while the small ``aclk`` tree arrives near 70 ps. Hold between bridge and ring
       misses by about 200 ps on some 80 bits.
     - medium
     - The ``aclk`` tree is given the insertion delay of the top's ``clk`` registers.
     - flat timing (run 11): ``aclk`` reaches the bridge 25.7 ps before ``clk`` reaches the
       ring master at SS, 30.8 ps at FF
   * - 11
     - With eight 111 um groups and 6 um channels in 930 um, group 0's ring input lies on
       the die edge, and the ring master at mid-height cannot reach it: the top has no
       horizontal layer above the groups.
     - medium
     - Strips of about 8 um north and south of the column hold the ring's end registers,
       and the die grows to about 192 x 950 um.
     - top floorplan (run 09); flat timing of the ring ports (run 11)
   * - 12
     - A short packet on a busy port: sop, then eop on beat 5, then a new sop. Ownership
       lasts to beat 12 and the grant moves only then, so the port waits for a grant that
       needs six beats it cannot send, and both ports stop until reset.
     - high
     - A packet ends at its last beat, whatever ends it: an early eop, a missing eop at
       beat 11, or a sop inside a packet, which ends it as an aborted beat. The next sop is
       granted no sooner than 12 cycles after the previous one, and beats between packets
       are discarded.
     - ``malformed``
   * - 13
     - Asynchronous assertion of ``rst_n`` pulls ``awready`` low between ``aclk`` edges.
       The fabric, 1,070 ps away, has already sampled it high and counts its address as
       taken, and the bridge never answers. A fall inside the setup window of the bridge's
       registers can also corrupt its state.
     - high
     - Both edges of each reset are synchronized to its clock, so readies and valids
       change only on edges, and every handshake seen at the ports is answered. The
       specification requires eight cycles of low reset, so ``aclk`` always sees the core
       reset.
     - ``core_reset``
   * - 14
     - Software writes an entry right after ``rst_n``. The write lands while the group is
       still clearing its table, and the clearing erases it some cycles later, with an OKAY
       response.
     - high
     - A table command waits until its group has cleared the table, and so does its
       response.
     - ``table`` (command to the last set in the first cycle after reset)
   * - 15
     - Packet A's header is checked in cycle 7 and linked in cycle 19. Packet B, 12 cycles
       later, is checked against counts that leave A out: with a cap of 1 both pass, and a
       missed packet A still holds the last slot, so B is dropped as full.
     - high
     - A hit takes its slot and raises its channel's count at the header check, a miss
       takes neither, and an abort returns both, seen by a check in the same cycle.
     - ``buffer``
   * - 16
     - Software points an output PID at a new source and writes any last input counter.
       If the new source's first counter equals it, the first packet is taken for a
       duplicate and repeats the output counter.
     - medium
     - The entry carries a known bit. Software writes it 0, the first payload packet sets
       it, and duplicates are detected only while it is set.
     - ``pcr``
   * - 17
     - PCR is corrected when egress reads the packet, and the link then stalls. A stall of
       2,000 cycles leaves the PCR about 53 counts of 27 MHz low, which shows as jitter.
     - medium
     - Residence ends when word 0 is accepted. Word 1 waits for the correction of the count
       at that moment.
     - ``pcr``, ``backpressure``
   * - 18
     - Flat timing at FF: ``ing1_data[127]`` launches at the chip's budget reference, a register
       in ``u_group_7`` (early 287.6 ps), and is captured at 350.6 ps (late). The groups' registers
       sit 5 to 33 ps ahead of the top's, so the ingress inputs miss hold by 9.1 ps on 165
       endpoints, while the top alone passes.
     - high
     - The ECO stage balances each group's clock pin and ``aclk`` against the top's registers on
       the routed extraction, and the extraction now carries the vias (case 19).
     - runs 15 and 16; flat timing and clock tree checks of run 17
   * - 19
     - The flow's extraction takes the kit's via resistances in kohm as ohms, so the partition's
       mean insertion at SS reads 231.4 ps against 265.1 ps with the vias. The views and every
       post-route report are optimistic, most of all on clock leaves.
     - high
     - The cut layers are scaled to ohms before extraction.
     - run 16; sign-off slack of run 17
   * - 20
     - The partition's budgets differ from what the top gives it: ``bus_in`` at 500 ps against
       230 ps used, ``egress`` at 520 ps against 765 ps needed, and every ``-min`` at 0 where
       ``eg_ready`` arrives 21 ps ahead of the clock at FF.
     - medium
     - One revision from flat timing: the latest figure at SS plus 10 ps and the earliest at FF
       less 10 ps, per port group, then a reclose.
     - run 16; partition sign-off and flat timing of run 17
   * - 21
     - The top grows from 13,033 cells after the clock trees to 18,387 after global route, with
       4,608 buffers for a noise rule that no sign-off limit asks for and hold buffers on ends
       that already meet the margin.
     - medium
     - The top's repair turns the noise cure off, and hold repair pads only ends under its
       margin.
     - run 16; cells of run 17
   * - 22
     - A stuck bit 12 in the read path of ``ENQUEUED[c]`` survives every bench run, since no run
       links 4,096 packets to one channel.
     - low
     - The ``enqueue_count`` test links 4,100 packets per group, one channel each.
     - mutant check of run 17
   * - 23
     - The partition's scan chains are stitched by location before the clock tree exists, so
       neighbours hang on different leaves, and hold repair at global route pads every link
       under a 15 ps guard band. Scan links take 2,474 of the partition's 3,723 hold buffers.
     - medium
     - The chains are stitched again after the tree, in the order of a walk down it. Hold
       repair at global route keeps 8 ps, which covers the estimate's error at the 1st
       percentile, and an ECO stage mends the ends that the extraction puts under 9 ps.
       54 buffers remain.
     - run 19; scan shift simulation of the final netlists
   * - 24
     - The SRAMs' clock pins sit at the registers' mean, and their write data need 50 ps of
       hold at FF: 528 hold buffers in each group.
     - medium
     - The macros' clock pins run 40 ps ahead by plan (6 to 18 ps reached at FF). 12 remain.
     - run 19; macro lines of the clock tree check
   * - 25
     - ``bus_in`` and ``ring_in`` count from the mean with ``-min`` of 0 and 10 ps, and their
       capture registers see them against their own late clock: 587 hold buffers.
     - medium
     - The capture registers run 30 ps ahead. 255 remain; the registers behind them now see
       the offset as a short path (case 26).
     - run 19; sign-off port skew with ``[[timing.offset]]``
   * - 26
     - Other partition paths, mostly ``eg_ready`` into the egress (``-min`` of -35 ps from the
       one budget revision): 132 hold buffers.
     - low
     - None at the cause: the budget stays as revised, and the capture registers' followers
       add theirs, so the class grows to 244.
     - run 19
   * - 27
     - The top's ingress inputs count from the mean with ``-min`` 0 ps, the most that the
       specification's limits allow, and the capture registers share only the clock root with
       the reference: 1,138 hold buffers.
     - medium
     - The ingress capture registers run 40 ps ahead (about 30 ps reached at FF). 527 remain,
       bound by the derate on unshared clock paths, and the merge registers behind them take
       about 220 (case 31).
     - run 19; flat timing at FF
   * - 28
     - The top's scan chains are stitched by location before the tree, and the tap sets' links
       sit at 12 to 13 ps of hold on the tree's estimate, under the top's 15 ps guard band:
       696 hold buffers.
     - medium
     - The chains are stitched again after the tree. 331 remain, most in the tap sets, since
       the top keeps its 15 ps guard band to stay over run 17's +9.0 ps at FF.
     - run 19; scan shift simulation of the final netlists
   * - 29
     - The groups' clocks are balanced against the views' latest register, which the
       partition's planned offsets put 26 to 31 ps behind its mean, and the groups' egress
       outputs are padded against a mean that the balance missed: 576 hold buffers.
     - medium
     - The top balances the groups against the partition's mean insertion at the tree, at
       global route and in the ECO. 17 remain.
     - run 19; clock tree check, flat timing
   * - 30
     - The AXI inputs count from ``aclk``'s mean with ``-min`` 0 ps, against capture registers
       whose clock shares only the root of a 300 ps chain with the reference, and ``aclk``,
       matched to ``clk`` at SS by a chain of cells, comes out 17 ps early at FF against the
       ring master: 347 hold buffers into the bridge and the ring master.
     - low
     - None at the cause: a chain matched at FF cut this class to 170 but added 101 on the
       groups' egress and 54 in the ECO (run 19), so it was not kept. 220 remain, about 160 on
       the AXI inputs and 58 on the bridge's paths into the ring master.
     - run 19; clock tree check (bridge)
   * - 31
     - Other top paths, most of them the merge registers behind the ingress registers and
       ports ahead of their buffers: 423 hold buffers.
     - low
     - Ports ahead of their buffers fell from 219 to 56 with the group balance; the merge
       registers now take about 220 behind the ingress offset.
     - run 19
   * - 32
     - The flow's extraction reads the top's clk registers 33 ps earlier at SS than the
       sign-off's, with clock trunks about 14% light, so every planned offset and the groups'
       balance rest on a wrong figure.
     - high
     - Routed stages are extracted by OpenROAD's extractor, as the sign-off does, and the top's
       trunks route at twice the width and spacing. Both levels' mean insertion now equals the
       sign-off's within 1 ps.
     - run 19; sign-off clock figures against the clock tree check
   * - 33
     - Hold repair in the top's ECO stage, without the option that keeps it to missed ends,
       put 1,279 buffers where five ends were under its margin.
     - medium
     - The ECO stages place their own hold buffers, one at a time in front of the worst end.
     - run 19
   * - 34
     - ``aresetn`` falls between two ``aclk`` edges while a ``PCR_OFFSET`` write completes
       both handshakes at the edge after the fall. The specification gave no outcome for it,
       nor for an address accepted without its data, so a later read could return either
       value with the bench unable to tell which is right.
     - medium
     - The reset table says which writes land: both beats accepted at least two ``aclk``
       edges before the fall. One accepted at the last edge may land or not, and a lone beat
       is discarded.
     - ``axi_reset`` (a ``PCR_OFFSET`` write accepted three edges before the fall lands)
   * - 35
     - "At its reset value of 0 every output is that of release 1.1" is false at 0x000C
       itself, which got SLVERR in release 1.1 and now completes with OKAY.
     - low
     - The sentence covers the packets, and accesses at 0x000C are said to complete with OKAY.
     - ``registers`` (0x000C removed from the addresses that must get SLVERR)
   * - 36
     - ``rst_n`` falls while an OKAY write response is already offered on B. The reset row
       said every access whose address was accepted gets SLVERR, against the rule that an
       offered response is held until its handshake.
     - low
     - An access whose response is already offered keeps it; only one with no response
       offered gets SLVERR.
     - ``core_reset`` (a read and a write response held through a core reset)
   * - 37
     - ``aresetn`` falls with a ``PCR_OFFSET`` write on the ring, and ``rst_n`` pulses before
       ``aresetn`` rises. The write is lost in the core reset, and the specification gave no
       point at which the bridge reopens.
     - low
     - With both resets, an access inside the block may take effect or not, and the bridge is
       idle once both resets have ended.
     - ``axi_reset`` (overlapping resets, a read queued before ``rst_n`` rises)
   * - 38
     - The plan did not describe release 1.2: the unit table and the timing margins lacked
       the register and the three-operand residence, and the table of changes after freeze
       lacked the change.
     - low
     - The plan's unit table, timing margins and changes after freeze name it. The residence
       was then split (run 24): the offset is added to the count a byte a stage over three
       cycles ahead, so the residence stage keeps two operands, which the specification's
       tolerance of 16 cycles on the count at word 0 acceptance allows.
     - run 24
   * - 39
     - Spare flops are on no scan chain, but the floorplan check counts every ``SDFH`` cell off a
       chain as a fault, and the scan shift simulation every ``SDF`` cell: with 70 spare flops
       in the partition, "70 of 5493 scan flops are in no chain" fails both.
     - high
     - Both checks skip the prefix ``spare_``, and the spare check holds that no spare flop is
       on a chain.
     - ``make test-checks`` (a plain flop left off a chain still fails), ``make ci`` and the scan
       shift simulation of run 29
   * - 40
     - Groups in proportion to registers gave the bus capture and the buffer banks one group
       each (shares 1.32 and 0.92 of 35), against the plan's two; a bus-capture fix with two
       new state bits needs two flops, two selects and two inverters, more than one group holds.
     - medium
     - Every unit of 50 registers or more gets two groups at least, the rest in proportion.
     - insertion log and ``make check-spares`` (groups of each level), run 29
   * - 41
     - Cluster centres fell on SRAMs (bank 0, way 0, way 1, bank 2) and into the pin channels
       of the mirrored pairs, where legalizing bank 0's group put it in the channel kept for
       write-data hold buffers.
     - medium
     - Spots are searched clear of macros with their halos and of the pin channels, found from
       the macros' placement. Only coverage groups may enter a channel, where no spot outside
       reaches a register (four in the partition).
     - spare pictures and insertion log of run 29
   * - 42
     - With the halving alone the reach was 74.5 um in the partition (the ring stop's input
       register by the ``ring_in`` pins, with all ring groups among its counters) and 97 um at
       the top (the south ring end), and taps 2 and 5 had no group: a fix at the ring input
       adds about 150 um of M4, 43 ps, against the 10 ps that the plan claimed.
     - medium
     - A coverage pass puts groups at the farthest registers until every register is within
       30 um in the partition and 60 um at the top; the wire figure is recomputed for 30 um.
     - ``make check-spares`` on both final layouts, run 29
   * - 43
     - A fix in the bridge, such as a bit that tracks a write address accepted without its data,
       needs a flop on ``aclk``; every spare flop was on ``clk``, where the path from
       ``s_axi_awvalid`` has 976.6 - 1,070 = -93.4 ps before any logic, and a toggle bit would
       step twice an ``aclk`` cycle.
     - medium
     - The bridge's groups have their flops on ``aclk``, hung on its tree.
     - ``make check-spares`` (clock of every spare flop) and its bad case with a bridge spare on
       ``clk``
   * - 44
     - The plan took a spare flop into a chain by joining its scan input only; the next flop's
       scan input must move to the spare's output too, or the chain branches and the new flop is
       never shifted out, and the inverted output flips the polarity after it.
     - low
     - The plan gives the whole re-link, the polarity, the 300-flop and one-clock rules and a
       hold check of the two new links.
     - none run: release 2.1's fix takes no spare flop, so no chain was re-linked and the case
       stays open
   * - 45
     - The plan said ``AOI22x1`` and ``OAI22x1`` serve as NOR2 with each pair of inputs on one
       net, or NAND2 with one input of each pair tied. Wired so, an ``OAI22x1`` is a NAND2: a
       PID of 0x1FFE then passes as null and a 0x1FFE stream that hits is dropped; an ``AOI22x1``
       with one input of each pair low is stuck at 1, so every null is enqueued as in 2.0.
     - high
     - The plan gives each cell's function and wiring (an ``OAI22x1`` is a NOR2 with A1 and B1
       on one input and A2 and B2 on the other), and the ECO stage wires them so. The proposal
       to build the ``hit_7`` tree from the true PID bits on the ``data_7`` D nets was routed
       and left 52 violations at the crowded pins of ``spare_g26`` (run 32), so the tree keeps
       the ``QN`` nets.
     - sign-off ``equiv`` and ``rtl`` of the ECO's netlist (runs 32 and 33)
   * - 46
     - The bench never sent a null packet (its streams map PID 0x1FFF elsewhere), and its end
       check required the decisions of each group to sum to ``PORTn_PACKETS``, which a correct
       release 2.1 fails at the first null. Mutants that drop either null term survived.
     - high
     - The patched bench leaves null packets out of the sum and adds the ``null_packets`` test.
       Three planted faults stand for the null logic, because no drawn mutant falls in it.
     - ``+test=table,null_packets`` and the ten planted faults of the ECO configuration
   * - 47
     - Stripping the wires of every net that only gains a load re-routes the ``QN`` nets of the
       ``data_6`` and ``data_7`` PID registers, several of which carry scan links with +14.7 to
       +15.6 ps of shift hold at FF; a longer detour cuts that margin.
     - medium
     - The changed nets keep their wires, which the router takes as its start and mostly keeps.
       Shift-mode hold at FF is timed by the ECO's sign-off.
     - sign-off timing of the ECO in both modes at FF (run 33)
   * - 48
     - The mask comparison failed only below M1: a new wire on M7 or above, which the top's
       unchanged layout was routed against, or no change at all, would pass.
     - medium
     - The comparison also fails on any difference above the partition's top routing layer,
       and when nothing differs. The ECO's abstract is checked against release 2.0's pins by
       the sign-off's frozen ``pins`` and ``pin_order``.
     - ``make mask-diff`` and its bad cases, run 33
   * - 49
     - The plan kept release 2.0's top layout and named no rerun at the top, so flat timing, the
       budget table and the top's gate-level bench would still show release 2.0's partition.
     - low
     - The top's ECO sign-off (bench on netlists with the ECO'd groups, timing, DRC and LVS of
       the merged GDS) and flat timing over all eight ECO'd instances in both modes at SS and FF
       run in ``make eco-signoff``.
     - run 33
   * - 50
     - No test covered the change. The workload sends on the two ports in turn, so it measures
       the figure with both links busy, which release 2.1 already met. Removing the request at
       the last beat gives release 2.1's behaviour back, and removing the give-back makes the
       other port wait twelve cycles more after an unused slot. Neither would fail a run.
     - medium
     - The ``single_link`` test sends on one link at a time, checks every sop beat 12 cycles
       after the one before, and works the contention rows at the cycles they name. The
       workload also measures one link alone, and the README gives both figures. A planted
       fault removes the request at the last beat.
     - ``+test=malformed,single_link`` and its planted fault
   * - 51
     - The Acceptance section said a port asks when beat 11 is accepted with eop, where the RTL
       also needs it without sop, and said the next sop is accepted twelve cycles after the
       previous one, which holds only when the packet had no pause.
     - low
     - The section says "with eop and without sop", and that the sop beat offered in the cycle
       after beat 11 is accepted at the next edge.
     - ``+test=malformed,single_link``
   * - 52
     - "The bus is never idle while a packet is offered" is false: after a packet that ends with
       eop on beat 2, both ports offering a sop wait about nine cycles for the next slot, and a
       front end's pause inside a packet idles the bus too.
     - low
     - The sentence is limited to links saturated with well-framed packets.
     - ``+test=malformed``, ``+test=random``
   * - 53
     - The Acceptance section gave the grant only as an internal event with a lower bound, so
       the cycle at which a port's ready rises and its beat is accepted, in particular after a
       slot is given back, could not be checked at the ports.
     - low
     - The section and the two new contention rows give the edge at which ready rises and the
       edge at which the sop beat is accepted, for a free slot, a held slot that is used and one
       that is given back.
     - ``+test=malformed,single_link``
   * - 54
     - A beat without sop taken in the slot held after a last beat is a stray beat, yet it
       delays the other port by one cycle, while the Errors table said stray beats use no slot.
     - low
     - The stray-beat row and the Acceptance section say that such a beat is discarded and the
       slot given back, one cycle later for the other port.
     - ``+test=malformed,single_link``
