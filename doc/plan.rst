Froghopper-TSR plan
===================

Froghopper-TSR is the transport stream router of a cable edge-QAM chip. Two IP video front
ends deliver 188-byte transport packets, and eight QAM service groups of ``CHANNELS``
channels each take the packets that their tables select. The block is hardened in ASAP7 at
1.024 GHz as one top level, ``froghopper_tsr``, and one partition, ``service_group``, placed
eight times as ``u_group_0`` to ``u_group_7`` from north to south.

What is seen at the ports and in the registers is specified in the interface document
(Froghopper-TSR interface). This plan gives the structure, the sizes and margins behind it,
the floorplan and the clocking.

Data flow
---------

The top checks each ingress packet, hashes its tag and PID, stamps its arrival with the
master-time count and merges the two links packet by packet onto one bus of 172 bits
(``valid``, ``sop``, ``eop``, ``abort``, ``data[127:0]``, ``hash[7:0]``, ``time[31:0]``).
The bus runs from one source register at the middle of the west strip to a tap register
beside each group, so every group sees it in the same cycle.

Each group looks the packet up in its two-way table, stores hits in an 80-slot shared
buffer with one queue per channel, paces the channels with token buckets and sends packets
on its egress link with the PCR corrected for the time spent inside.

Top units
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``ingress_port`` (two)
     - beat register, framing, sync check, tag and PID, arrival stamp, port counters
   * - ``ingress_merge``
     - packet-by-packet round robin, granted before acceptance, one sop every 12 cycles
       at most, hash. A port asks again at its last beat, so a lone link loses no cycle
       between packets, and a slot that finds no sop beat is given back
   * - ``master_time``
     - 32-bit count of ``mclk_sync`` rising edges
   * - ``bus_spine``
     - source register set and eight tap register sets; also carries the core reset and
       collects the groups' ``bus_ready``
   * - ``axi_bridge``
     - AXI4-Lite slave on ``aclk``, one transaction at a time
   * - ``ring_master``
     - top registers, and the register ring through the eight groups
   * - ``reset_sync``
     - one for each clock, both edges synchronized
   * - ``clock_gate``
     - wrapper around ``ICGx1_ASAP7_75t_R``

Partition units
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``bus_capture``
     - registers the bus at the boundary, keeps the current master time
   * - ``table_lookup``
     - two ways of 256 x 64 bits, read, compare, write-back, table sweep after reset
   * - ``buffer_manager``
     - free-slot vector, next-slot array, per-channel head, tail, count and cap
   * - ``buffer_banks``
     - four banks of 256 x 128 bits, writes first
   * - ``pacer``
     - token bucket per channel, round-robin pick of a channel and its head slot in one cycle
   * - ``egress``
     - 12 beats to 47 words, PCR correction, with ``PCR_OFFSET`` added to the residence from
       release 1.2
   * - ``ring_stop``
     - group registers (``PCR_OFFSET`` from release 1.2), table commands, counters

Partition ports
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - edge
   * - bus
     - ``bus_valid``, ``bus_sop``, ``bus_eop``, ``bus_abort``, ``bus_data[127:0]``,
       ``bus_hash[7:0]``, ``bus_time[31:0]``, ``bus_ready``
     - west
   * - clock, reset, test
     - ``clk``, ``rst_n`` (synchronous, from the top), ``scan_en``, ``scan_in[19:0]``,
       ``scan_out[19:0]``
     - west
   * - ring
     - ``ring_in_flit[53:0]``
     - north
   * - ring
     - ``ring_out_flit[53:0]``
     - south, at the same x as ``ring_in_flit``
   * - egress
     - ``eg_valid``, ``eg_ready``, ``eg_sop``, ``eg_eop``, ``eg_channel[CW-1:0]``,
       ``eg_data[31:0]``
     - east

The ring flit holds ``valid``, ``write``, ``group[3:0]``, ``addr[15:2]``, ``data[31:0]``,
``done`` and ``error``. Exactly one flit is on the ring at a time. A stop answers a flit
whose ``group`` is 0, takes a write whose ``group`` is 15, and passes any other flit on with
``group`` one lower, so no group needs to know its own number.

Latency of the header beat
--------------------------

Cycles after the edge at which the header beat is accepted at ingress:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - ingress register, sync check, tag and PID
   * - 2
     - hash, stamp, merge
   * - 3
     - spine source register
   * - 4
     - tap register beside each group
   * - 5
     - group bus register, table address
   * - 6
     - both ways read (218 ps), compare, hit registered
   * - 7
     - cap and free-slot check, counter update, header rewrite
   * - 8
     - header beat written to bank 0

The limit is 12 cycles, equal in all groups. Every group has the same stages, and a header
is accepted only once it has the bus, so the figure is 8 in every group with any load on
the other port. The four spare cycles are kept for one more spine stage, should the long
spine wire miss, and one more compare stage.

The bus takes one packet in 12 cycles, and a group makes one decision per packet, so each
group must take a lookup every 12 cycles with its write-back. A table command from software
waits for a cycle in which no lookup is between its read and its write-back. With one
lookup taking cycles 5 to 7 of every 12, at least eight cycles in twelve are free, so a
command waits at most four cycles.

Main sizes
----------

Partition
~~~~~~~~~

The estimate is 23,000 cells at about 0.13 um2 a cell, so 3,000 um2 of cells. The macros
take 7,022 um2:

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - count
     - size (um)
     - area (um2)
   * - table way 0 and 1
     - ``fakeram_256x64``
     - 2
     - 16.72 x 42.0
     - 1,404
   * - buffer banks 0 to 3
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - 5,618

At 54% utilization, cells and macros over the core, the core is (3,000 + 7,022) / 0.54 =
18,560 um2. At 1.5 to 1 it would be 167 um wide and 111 um tall.

``CHANNELS`` was then set from the first synthesis, to come nearest 23,000 cells as placed
(run 07). A channel costs about 575 placed cells, and even 24 channels, the top of the
allowed range, place 21,269 cells, so ``CHANNELS`` is 24. The synthesized cell area is then
3,166 um2, and (3,166 + 7,022) / 0.54 = 18,867 um2 gives a core of 415 rows by 3,113 sites,
168.10 x 112.05 um, and a partition outline of 170.26 x 114.21 um with its 1.08 um margin.
The outline is fixed at RTL freeze.

The packet buffer needs 80 slots of 12 beats, 960 beats in four banks of 256 words: beat b
of slot s is in bank b mod 4 at word 3s + b/4, so the highest word is 3 x 79 + 2 = 239.

Top
~~~

.. list-table::
   :header-rows: 1

   * - strip
     - size
     - contents
   * - west
     - about 20 um wide
     - ingress ports, merge, spine source, bridge, ring master at mid-height, tap
       registers beside each group
   * - group column
     - 170.26 um wide, 8 x 114.21 um plus 7 channels
     - ``u_group_0`` to ``u_group_7``, all R0, north to south
   * - channels
     - at most 10 um (the specification's limit), 5.94 um
     - ring wires between neighbours, repeaters, top straps
   * - east
     - about 5 um wide
     - egress port buffers
   * - north and south
     - about 8 um tall
     - the ring's end registers

At 16 channels the die came to about 20 + 167 + 5 = 192 um by 8 x 111 + 7 x 6 + 2 x 8 =
946 um. With the 24-channel outline, strips rounded to whole sites and rows (west 20.03 um,
east 5.02 um, channels 5.94 um, end strips 8.10 um) and 1.08 um margins, the die is 197.48 x
973.62 um (run 08).

Floorplan
---------

Partition
~~~~~~~~~

- Macros sit flush with the north edge. The two table ways stand in one column at the west,
  near the bus pins. The four banks sit in the middle as two mirrored pairs, ``MY`` beside
  ``R0``, so each pair's pins face one shared channel.
- Logic rows fill the south band (about 27 um under the 84 um macros) and the east part,
  where the pacer and egress sit near the egress pins.
- The channels in front of macro pins hold about five hold buffers for each pin, since the
  macros need about 50 ps of hold at every corner.
- Pins follow the data: bus, clock, reset and scan on the west, egress on the east,
  ``ring_in_flit`` on the north and ``ring_out_flit`` on the south at the same x, so that
  neighbouring groups join straight across the channel.
- Routing uses M1 to M6. Power: M1 and M2 follow-pins, M5 and M6 straps, supply pins on
  M6. The straps cross the macros and join their M4 rails.

Top
~~~

- The eight groups stand in one unmirrored column on the east side, all R0, with channels
  of at most 10 um.
- Ingress, AXI, sync, reset and test pins are on the west edge, ingress centred at
  mid-height. Each group's egress pins are on the east edge level with it.
- The top routes to M7. M7 straps run over the whole die and join the groups' M6 pins, and
  M8 and M9 form the mesh, fed at the bumps.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - reaches
   * - ``clk``
     - 0.9765625 ns (1.024 GHz, 100 times the master clock)
     - west edge, mid-height
     - every core register, the groups
   * - ``aclk``
     - 1.953125 ns (512 MHz)
     - west edge, beside ``clk``; divided outside, rising edges aligned with every other
       ``clk`` rising edge
     - the bridge only
   * - both, mode ``shift``
     - 10 ns
     -
     - scan shift

- The top's tree reaches each group's clock pin earlier than the top's own registers by
  the group's insertion delay, so the tap registers and the group's registers see one edge.
- ``aclk`` gets the same insertion delay as the top's ``clk`` registers, so the paths
  between bridge and ring master need no hold padding. They are timed as synchronous, since
  the clocks are related, and their skew is reported in the flat run.
- Both rules are held to 5% of the ``clk`` period (48.8 ps) at SS and FF: a group's clock pin
  arrival plus its own mean insertion against the mean at the top's ``clk`` registers, and
  ``aclk`` at the bridge against ``clk`` at the ring master (``make clock-check``).
- The spine's farthest tap is about 420 um from the source. With repeaters on M5 and M7
  that path takes about 580 ps of the 977 ps period at SS. The centre taps see early data,
  so their hold is repaired there.

Clock schedule
~~~~~~~~~~~~~~

A few groups of clock pins run ahead of the registers' mean on purpose, so that the hold of
their inputs needs fewer buffers. Every offset is given at FF, where hold binds, and scales
with the tree's delay at SS. Each is built after the tree by feeding the pins' leaf from a
buffer further up the tree, found by query (``flow/lib/clocked.tcl``), so the offset that is
reached is a whole number of tree stages and comes out below the figure aimed at, unless the
tree's top is reached first. A stage near the top is slow at SS: in release 2.2's first
layout, banks 0 to 2 climbed four levels and ran 30 ps ahead at FF but 61 ps at SS, over the
5% of the period that the clock tree check allows. The script therefore takes a macro's leaf
back one level at a time while its lead at SS, estimated before routing, is over 30 ps. The
estimate read up to 15 ps below the routed figure, which is what the 30 ps leaves room for
(run 36).

.. list-table::
   :header-rows: 1

   * - pins
     - aimed at FF
     - reached at FF / SS (run 19)
     - why
   * - the six SRAMs' ``clk``
     - 40 ps, at most 30 ps at SS before routing
     - 6 to 18 / 22 to 38 ps; 3 to 13 / 11 to 32 ps in run 36
     - the table's write data through short muxes against 50 ps of hold
   * - the group's bus and ring capture registers
     - 30 ps
     - about 27 / up to 65 ps
     - ``bus_in`` and ``ring_in`` hold against the group's mean
   * - the top's ingress capture registers
     - 40 ps
     - 30 / about 50 ps
     - ingress hold against the chip's mean

- SRAM hold. The macros' views ask for 50 ps of hold on every input, flat over slew and the
  same at every corner, since the views are typical only. The 10% derate on the macros falls
  on their own arcs and does not enter this check. At FF a write-data bit brings the
  clock-to-output of its scan flop, 30 to 47 ps, and the write mux (one gate for most bits)
  with its wires, at least 13 ps and 35 ps at the median. The check asks for the 50 ps,
  8 ps of uncertainty, and the macro's late clock less the register's early clock and the
  reconvergence credit. The macros run 6 to 18 ps ahead of the mean, taken midway between
  early and late, because the offset is a whole number of tree stages. The early and late
  delays of the unshared clock, the 5% derate included, take 5 to 16 ps of that lead back.
  The median write-data bit still sees its macro 17 ps ahead of its register, and the worst
  (``u_ring.table_low[26]`` into the table's ``wd_in[26]``, launched behind the ring's clock
  gate) sees it 0.6 ps ahead and keeps 9.1 ps unpadded on 39.3 ps of clock-to-output and
  27.3 ps of mux and wire. Only 13 bits of the table's write data, whose muxes give 13 to
  26 ps, came under the hold repair's margin, and 23 buffers pad them for both ways: 12 after
  the mux, which run 19 counts as SRAM write data, and 11 before it, counted as other.
  Address and enables pass one to four gates and keep at least 34 and 20 ps without a buffer
  (run 23). Shifted back to the mean, as in run 17, the macros would leave about 90
  write-data inputs of this layout under 8 ps and about 200 under 15 ps. The cost falls on setup into the
  macros (address and write data at SS), which keep at least 145 ps, while the paths out of
  the macros (the table read, compare and write-back, and the buffer read into the PCR adder)
  gain the same time and keep at least 212 ps (run 19). The clock tree check holds each macro
  between 0 ps and 5% of the period ahead of the mean.
- Bus and ring capture. ``bus_in`` counts from the mean with ``-min`` 0 ps and ``ring_in``
  with 10 ps (the earliest flat arrival less 10 ps, run 15). The capture register sees that
  data against its own late clock with 8 ps of uncertainty and about 6 ps of library hold,
  and against the derate on about 165 ps of clock that it shares with no reference, about
  30 ps in all. The registers behind the capture registers then see the same 30 ps as a
  short path, so part of the padding moves one stage on (``bus_in`` and ``ring_in`` 587 to
  255 buffers, other paths 132 to 244, run 19).
- Ingress. The specification's limits allow a ``-min`` of at most 0 ps on every top port, and
  the ingress registers' clock shares only the root with the reference register. The
  derate on about 300 ps of clock at FF gives up to 30 ps, with 8 ps of uncertainty and 6 ps
  of hold, so the registers run 40 ps ahead.
- Groups. The top balances each group's clock pin plus the partition's mean insertion
  against the mean of its own ``clk`` registers other than the ingress ones, on the tree's
  estimate, again after global routing, and on the routed extraction in the ECO stage. The
  partition's insertion is measured behind a ``BUFx2``, the weakest cell that drives a
  group's clock pin, when the views are written: 267.9 ps at SS and 163.0 ps at FF (run 19).
  The ECO stage can only delay a group, so a group that routing makes late stays late, within
  the 5% of the period that the clock tree check allows.
- Scan. The chains are stitched again once the tree exists, in the order of a walk down the
  tree, so that consecutive flops share a leaf and a link that crosses branches launches
  late and captures early. Shift runs at 100 MHz, so the setup that this costs does not
  matter.

The sign-off's port skew check holds registers on port paths within 5% of the period of the
mean. The capture registers are therefore listed under ``[[timing.offset]]`` in each level's
sign-off configuration, with this reason.

Hold repair
~~~~~~~~~~~

Hold repair pads each end under a margin that covers the error of the estimate it works on.
The clock tree stage keeps 10 ps on the placement estimate. At global route the partition keeps
8 ps and the top 15 ps: against the final extraction, hold at FF on the ends under 20 ps read
0.2 ps less at the median in the partition, 3.6 ps at the 1st percentile and 10.5 ps at worst,
and at the top 0.3, 5.6 and 15.6 ps (run 19). An ECO stage on each routed level then pads the
few ends under 9 ps (partition) and 10 ps (top) on the extraction, one buffer at a time. The
partition keeps its margin because flat timing has read hold inside a group up to 6 ps worse
than the group alone.

The partition's ``-min`` budgets stay those of the one revision (run 15). The top's are 0 ps,
the most that the specification's limits allow.

Timing margins
~~~~~~~~~~~~~~

All figures at SS, 0.63 V, 100 C, with 5% OCV on cells and nets, 10% on the SRAMs (whose
views are typical only), 30 ps setup and 8 ps hold uncertainty.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - table read to hit register
     - 218 ps access x 1.1 + compare of 29 bits and a 2-way select, about 510 ps
   * - buffer read to PCR adder
     - SRAM output registered first, then two stages of constant multiplies and adds
   * - count plus offset
     - master-time count plus ``PCR_OFFSET``, 32 bits, registered in ``pcr_correct`` one cycle
       ahead of the residence, which keeps two operands. Release 1.2's ECO split this add a
       byte a stage over three cycles, because as a patch on the routed partition one 32-bit
       stage missed by 460 ps (run 24); laid out with the rest it is one stage
   * - spine source to farthest tap
     - about 580 ps
   * - pacer pick
     - eligibility registered, one round-robin priority encode over ``CHANNELS`` and a head
       slot lookup, in one cycle

Port budgets
~~~~~~~~~~~~

Top level, from the specification (in ps, against the mean clock arrival at the port
registers):

.. list-table::
   :header-rows: 1

   * - group
     - clock
     - input delay
     - output delay
   * - ``ing0_*``, ``ing1_*``
     - clk
     - 390
     - 390
   * - ``eg*``
     - clk
     - 440
     - 440
   * - ``s_axi_*``
     - aclk
     - 1,070
     - 1,070
   * - ``mclk_sync``
     - clk
     - 490
     -

Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output carries 4 fF, in both
modes. The resets are asynchronous and bounded by a maximum delay into their
synchronizers. The partition's budgets are given with its constraints.

The partition's budgets were revised once, as the requirements ask, from flat timing of run 15,
after the top's ECO stage had balanced the groups' clock pins against the top's registers. Each
``-max`` delay became the latest arrival or requirement at the groups' pins over the eight
instances at SS plus 10 ps, and each ``-min`` the earliest at FF less 10 ps, rounded outward to
10 and 5 ps. The revision lowered ``bus_in`` from 500 to 240 ps and ``ring_out`` from 470 to
420 ps, raised ``egress`` from 520 to 780 ps, ``eg_ready`` from 520 to 560 ps and the scan ports
in functional mode from 400 to 680 and 700 ps, gave ``scan_en`` its own 400 ps, and replaced
every ``-min`` of 0 by a measured value from -35 ps (``eg_ready``) to 70 ps (``scan_en``). The
partition was then closed again against them (run 16). Partition port budgets against flat
timing, section Revision, holds the table. No further revision is made.

Resets
------

Each reset is synchronized to its own clock on both edges by two plain flip-flops, so
a reset takes effect, and ends, on a clock edge. The plan asked for asynchronous assertion;
we synchronize the falling edge as well, because a ready that falls between edges reaches
a distant master after it has already sampled it high (see the design review). No port
takes a transfer while the logic behind it is in reset: every ready and valid output is
gated by its domain's synchronized reset.

- ``rst_n`` alone: the whole core domain, all groups included, returns to idle with empty
  queues. Each group then writes 0 to all 256 sets of both ways (256 cycles) and keeps its
  part of the ingress ready low until this sweep ends. Table commands wait for the sweep.
  The bridge sees the core reset (the clocks are related), holds its readies low while it
  lasts, and ends an access that it cut off with SLVERR.
- ``aresetn`` alone: the bridge returns to idle and accepts nothing until any ring access
  from before the reset has come back. A write already on the ring still lands, and its
  response is dropped.
- Every clock gate's enable includes its domain's reset, so gated registers are clocked
  while reset is held.
- With ``test_mode`` high the synchronizers are bypassed.

Power
-----

- Partition: M1 and M2 follow-pins, M5 and M6 straps, supply pins on M6.
- Top: M7 straps over the whole die joining the groups' M6 pins, M8 and M9 mesh. We
  assume one VDD and one VSS bump in every 50 x 50 um of the die, each entered as points on
  the M9 straps under its 16 um pad.
- The static drop limit of 3% per rail is shared out as 0.5% in the partition, which is
  fed over its M6 pins across its whole area, and 2.5% at the top. The drops add, since
  the partition's pins sit at the top grid's local voltage. SRAM power is taken as 2 mW for
  each 256 x 64 and 3.5 mW for each 256 x 128 macro (estimates).

Scan and test
-------------

- Full scan with ``SDFHx*`` flops, which have no asynchronous reset, so every functional
  register resets synchronously. The reset synchronizers stay outside the chains.
- Chains of at most 300 flops, never mixing ``clk`` and ``aclk``, each inside one group or
  the top, stitched by location after global placement and again after the clock tree, in
  the order of the tree (Clock schedule). Each group has 20 chains on its
  west edge, and the top has 16 of its own, so ``scan_in`` and ``scan_out`` are 176 bits.
- Clock gates carry ``scan_en`` on their test enable.

Spare cells
-----------

From release 2.0 both levels carry spare cells, so that a later fix can be made in the metal
layers alone. Release 1.2's change could not be: it needed a 16-bit register and an adder,
and no cell was free. Spares cannot make a change of that size either, and are sized for the
usual late fixes of control logic.

What a fix needs
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - fix
     - cells
   * - flip a polarity, drop or add a term of a decode or an enable
     - ``INVx2``, ``NAND2x1``, ``NOR2x1``
   * - a condition of two AND-OR levels (a same-cycle rule, a new qualifier)
     - ``AOI22x1``, ``OAI22x1``
   * - compare or parity of a bit, toggle of a counter bit
     - ``XOR2x1``
   * - a 2:1 select, a hold on a spare flop (the kit has no multiplexer cell)
     - ``AO22x1`` with a spare inverter on its select
   * - a pipeline stage, a delayed strobe, a new state bit
     - ``SDFHx1``, the registers' scan flop
   * - a new net across a unit, or one with many loads
     - ``BUFx2``, ``BUFx4``

A typical control fix, a condition gated by a new state bit that holds until cleared, takes
one flop, one AO22 and its inverter, and two or three gates. A fix on a 7-bit slot index (a
bypass of one value) takes seven selects. So one group serves the first kind, and the second
needs several groups of one unit within reach.

Groups
~~~~~~

A group is 16 cells: two ``INVx2``, one ``BUFx2``, one ``BUFx4``, two ``NAND2x1``, two
``NOR2x1``, one each of ``AOI22x1``, ``OAI22x1``, ``XOR2x1`` and ``AO22x1``, two ``SDFHx1``
and two ``TIELOx1``, which tie every input low. All are LVT, the flavour of the flops and the
clock tree, so a fix near the clock period is not slowed by its spares, and none adds to the
SLVT share.

.. list-table::
   :header-rows: 1

   * - level
     - groups by registers
     - coverage groups
     - cells
     - share of the level's cells
     - reach
   * - ``service_group``
     - 28
     - 9
     - 592
     - 2.6% (592 of 22,751, run 36)
     - 30 um
   * - ``froghopper_tsr``
     - 20
     - 6
     - 416
     - 3.1% (416 of 13,297, run 36)
     - 60 um

We started from 2.5% of release 1.1's cells (22,277 in the partition, 12,494 at the top), which
gives 35 and 20 groups, and then fixed the reach first. Reach is the distance along x plus y
from any register of the level to the nearest spare flop. A fix within 30 um adds at most 60 um
of wire, about 1.2 kohm and 11 fF on M4: about 7 ps in the wire itself, and 11 fF more on the
cell that drives it, which a spare ``BUFx4`` takes where the path is tight. At the top each tap's registers span about 100 um beside
their group, so 60 um is what about 25 groups can give. The groups by registers follow the
data: every unit of 50 registers or more gets two at least, so that a two-bit fix finds its
flops, the ring stop and the buffer manager get enough for a seven-bit fix within reach, and
each tap of the spine gets one. Coverage groups then go to the registers farthest from any
group until every register is within reach. The figures above are the fewest that meet the
reach with 2 um kept for the moves of the clock tree and repair. Release 2.2's top needed a
sixth, where one tap register lay 0.2 um beyond the reach after five (run 36).

- Placement: the insertion script (``flow/lib/spares.tcl``) runs at the end of detailed
  placement, after global placement, scan stitching and repair, with every other cell locked,
  so that no register moves for them. It finds the units by query (the first part of each
  register's name), gives each unit groups in proportion to its registers, splits the unit's
  register places into that many clusters by halving along the longer side, and puts a group
  of two rows at each cluster's centre, clear of macros with their halos, of fences it does
  not belong to, and of the channels that each SRAM pair's pins face. A group whose centre
  falls inside a tap's fence at the top joins that fence. Coverage groups follow. Four of the
  partition's coverage groups stand inside SRAM pin channels, because the write-data
  registers lie up to 70 um deep in them and no spot outside reaches them within 30 um. They
  count in the level's cells and utilization.
- Inputs and outputs: every input is tied low by its group's tie cells, and no output is
  connected, so no compared point of the equivalence checks changes.
- Flops: they are taken out while the clock tree is built, so that the tree is the one that
  the level would have without them, and put back on their spots afterwards, each clock pin
  on the nearest leaf of its clock, at most two on a leaf, before the clock schedule moves
  any pin, so they sit at the tree's mean. Merely leaving their clock pins open during the
  tree still changed it (fewer buffers, about 28 ps less latency and some 300 more hold
  buffers in the partition). Data, scan enable and scan input are tied low, so they need no
  hold buffer. They have no reset, like every register here; a fix builds its reset from
  spare gates. The bridge's groups at the top have their flops on ``aclk``, all others on
  ``clk``.
- Scan: spare flops are on no chain, and both stitches and the scan checks skip them. A fix
  that takes a spare flop into a chain cuts one link: the previous flop's output (or the
  ``scan_in`` port) moves to the spare's scan input, and the spare's output to the next flop's
  scan input (or the ``scan_out`` port), and the spare's scan enable moves from its tie to
  ``scan_en``, all in metal. ``SDFHx1`` has only an inverted output, so the chain's polarity
  after the spare inverts, and the scan shift simulation and the test patterns are made again.
  The chain must stay within 300 flops and one clock, and the two new links get a hold check at
  FF, padded with spare buffers if they miss.
- Taking a spare flop into a gated domain moves its clock pin to the gate's output, which
  leaves it off the tree's balance. Its skew must then be timed by the fix's sign-off.
- ``dont_touch`` on every spare and its tie nets keeps repair, resizing and hold buffering off
  them.
- Names: every spare is ``spare_gNN_KIND_I`` (group, kind, index), and scripts find spares
  by the prefix ``spare_`` alone.
- A metal-only ECO on them keeps ``base_layers`` frozen. The cells that it takes are listed
  under ``except`` by the ECO stage that changed them, in a file that names its generator, or
  as the pattern ``spare_*`` with its reason, never typed from a report.

An own check (``make check-spares``, in CI's floorplan check and on both final layouts) holds
the count and kinds of every group, the number of groups of each level, every input tied, no
output loaded, each spare flop's clock, and the reach.

Release 2.1 ECO
~~~~~~~~~~~~~~~

Release 2.1 made every group treat a null packet (PID 0x1FFF) as a miss that no counter
counts (Froghopper-TSR interface, Null packets), as the first fix on the spares, in the metal
layers of release 2.0's routed partition. Its patches, ECO stage and configurations stay in
``eco/`` and ``signoff/*_eco.toml`` and run at commit f009de6 (tag ``v2.1``). Release 2.2 has
the change in its RTL and is laid out again, so its spares are all free.

Two facts from that ECO hold for any later one:

- Every register's ``QN`` pin gives the inverted state (``SDFHx1`` has no true output), so a
  compare of register bits is a NOR tree.
- The groups' tie cells are low, so the complex gates serve as two-input gates.
  ``AOI22x1`` = !(A1 A2 + B1 B2) is a NOR2 with A1 and A2 on one input and B1 and B2 on the
  other, or a NAND2 on A1 and A2 with B1 and B2 left tied. ``OAI22x1`` = !((A1 + A2)(B1 + B2))
  is a NOR2 with A1 and B1 on one input and A2 and B2 on the other, or a NAND2 on A1 and B1 with
  A2 and B2 left tied. ``AO22x1`` is an AND2 on A1 and A2 with B1 and B2 left tied.

The router moves neighbouring wires when it routes a change on a routed database, so that
stage routed only the changed nets, with every other wire held as a fixed shape, in rounds
from the last wiring, and spliced their wiring into the edited layout.

What the first fix took
~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1's fix took 26 spares from five groups (run 32): 16 gates used as NOR2, 8 as NAND2
and 2 AO22 as AND2, with no flop, buffer, inverter or XOR2. Groups 19, 20, 26 and 36 gave all
four of their NOR-capable cells and both NAND2, groups 26 and 02 their AO22. The plan had sized a group for
a control fix of one flop and a few gates, and expected a wide change to need several groups of
one unit. This change is a wide compare twice over, and what bound it were two things the plan
did not weigh:

- Kind, not count. The registers give only their inverted output, so an AND of 13 bits is a
  NOR tree, and each 13-bit compare needs 8 NOR-like gates where a group has 4. A group had
  cells to spare of every other kind.
- Routing among fixed wires, not reach. Every register was within 30 um of a group, but the
  fix joins two registers 36 um apart, and the router could not reach all the pins of a group
  beside the crowded ``data_7`` registers once 7 of its cells were taken (run 32, try 4). The
  fix routed only when its first gates sat beside the registers that feed them.

For the next base we would keep the share (2.6% and 3.0%; the fix used 5 of 37 groups) and the
reach, and change the group: two ``NOR4xp75`` and a ``NAND4xp75`` in place of the ``BUFx2``,
one ``INVx2`` and one ``NAND2x1``, so that a 13-bit compare on inverted outputs (three NOR4, an
inverter, a NAND4 and the gate at the register) fits in two groups, and one free site between
the cells of a group, so that all its pins can be reached beside fixed wires. None of this has
been laid out or tried.

RTL freeze
----------

The RTL is frozen at commit cebba87, once both levels had been routed, the first sign-off
runs had asked for their last RTL change (the assertions' wait for a first reset), and the
benches covered 99.7% of lines and 99.4% of branches. A later RTL change needs a
reason from a report, a review finding or a failing test, written in its commit. The
outlines at freeze are those derived under Main sizes:

.. list-table::
   :header-rows: 1

   * - level
     - core (um)
     - outline (um)
   * - ``service_group``
     - 168.10 x 112.05 (415 rows x 3,113 sites)
     - 170.26 x 114.21
   * - ``froghopper_tsr``
     - 195.32 x 971.46
     - 197.48 x 973.62

RTL changes after freeze:

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - reason
   * - aa8c441
     - the assertions wait for a reset of eight ``clk`` cycles (four ``aclk`` cycles in the
       bridge), the specified minimum, before they arm
     - the top's gate-level simulation failed from two random starts, where a short pulse from
       the reset stages armed a group assertion early (run 13)
   * - release 1.2
     - group register ``PCR_OFFSET`` added to the residence of every packet (patch on release
       1.1, applied to a copy; release 1.1's RTL is unchanged)
     - the modulator bank adds a delay after the egress link that differs between the chip's
       configurations
   * - 80302fc (release 2.0)
     - release 1.2's change folded into the RTL, the model and the bench. The ring stop's
       register, its decode and read path are the patch's. The count plus ``PCR_OFFSET`` is one
       32-bit register stage of ``pcr_correct`` in place of the ECO's three byte stages, so a
       packet uses the count and offset of the cycle before its word 0 acceptance
     - release 1.2's change and its review cases 34 to 38 stand for the next tape-out, whose
       base is laid out anew. The ECO left setup at +12.3 ps against +21.4 ps, a count three
       cycles old and no spare cells (release 1.2's open items)
   * - release 2.1
     - null packets (PID 0x1FFF) are a miss in every group that no counter counts (patch on
       release 2.0, applied to a copy; release 2.0's RTL is unchanged)
     - requested as a metal-only change on release 2.0, the first fix on its spares
   * - release 2.2
     - release 2.1's change folded into the RTL, the model and the bench. A port asks for its
       next bus slot at its last beat as well, keeps ready high when the other port does not
       ask, and the merge gives a slot back when no sop beat comes
     - a lone saturated link got a slot every 13 cycles against the requirement of one packet
       per 12 cycles

Sign-off
--------

The sign-off command runs on each level. The project's own scripts measure what it does
not: flat timing with extracted parasitics over all eight instances at both corners, the
budget table, utilization, channels between groups, SLVT share per level, scan chain
length and domain, the scan shift simulation, the four-state reset simulation, the
header-to-buffer-write latency, the clock trees' insertion and skew at each level, and the
spare cells of each level.
``make handoff`` writes the hand-off views of both levels and reads each one back.
