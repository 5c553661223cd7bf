Froghopper-TSR integration notes
================================

Froghopper-TSR is the transport stream router of a cable edge-QAM chip, hardened in ASAP7 at
1.024 GHz. The chip places one block, the top level ``froghopper_tsr``. It holds the partition
``service_group`` eight times as ``u_group_0`` to ``u_group_7``, north to south, in one column
east of a strip of top logic on the west. Ingress, the register interface, resets and test
enter on the west edge, and each group's egress leaves on the east edge level with the group.

The figures come from release 2.0. Run 29 is its ``make signoff`` with the figures recorded,
which gave SIGNOFF PASS at both levels and passed every own check, and run 30 repeated it from
a clean clone. Its sign-off, power, static drop, clock tree check, ECO log and flat timing are
quoted here; tables marked run 20 are release 1.1's and were not measured again. The outline,
the pins and the supply grid are those of run 16, which no later change moved.

Outline and pins
----------------

The die is 197.478 x 973.62 um with its origin at the lower left corner (run 16, final DEF
``build/froghopper_tsr/6_final.def``). Every signal pin is an M4 shape of 0.084 x 0.024 um on
the west or the east edge, and no pin lies on the north or south edge. The abstract closes M1 to
M9 over the whole outline, so the chip routes nothing across the block on those layers and
reaches each pin at the edge (Hand-off to chip integration, section Abstracts).

.. list-table:: Pins of ``froghopper_tsr`` (run 16, pin centres)
   :header-rows: 1

   * - ports
     - edge
     - y (um)
     - the chip connects
   * - ``clk``
     - west
     - 486.828
     - the core clock tree, 1.024 GHz
   * - ``aclk``
     - west
     - 487.788
     - ``clk`` divided by two outside the block
   * - ``ing0_*``, ``ing1_*`` (264 pins)
     - west
     - 483.180 to 546.732
     - the two IP video front ends
   * - ``s_axi_*`` (128 pins), ``mclk_sync``, ``rst_n``, ``aresetn``, ``scan_en``,
       ``test_mode``
     - west
     - 546.828 to 586.764
     - the register fabric (AXI4-Lite on ``aclk``), the master clock sync pulse, the reset
       controller and the test controller
   * - ``scan_in[175:160]``
     - west
     - 386.892 to 388.332
     - the test controller (the top's own chains)
   * - ``scan_out[175:160]``
     - west
     - 425.292 to 426.732
     - the test controller
   * - ``scan_in``, ``scan_out`` bits 20N to 20N+19
     - west
     - level with ``u_group_N``, below
     - the test controller (group N's chains)
   * - ``egN_*`` (41 pins for each N)
     - east
     - level with ``u_group_N``, below
     - the modulator bank, service group N
   * - ``VDD``, ``VSS``
     - top face, M9
     - full height
     - the bumps (see Power)

.. list-table:: Group rows (run 16, y in um)
   :header-rows: 1

   * - group
     - ``u_group_N`` outline
     - ``egN_*``, east
     - ``scan_in``, west
     - ``scan_out``, west
   * - 0
     - 850.224 to 964.434
     - 873.516 to 877.836
     - 850.956 to 963.276
     - 900.972 to 904.428
   * - 1
     - 730.080 to 844.290
     - 753.420 to 757.740
     - 730.860 to 843.180
     - 780.876 to 784.332
   * - 2
     - 609.888 to 724.098
     - 633.228 to 637.548
     - 610.668 to 722.988
     - 660.684 to 664.140
   * - 3
     - 489.744 to 603.954
     - 513.036 to 517.356
     - 586.860 to 602.796
     - 588.108 to 589.932
   * - 4
     - 369.600 to 483.810
     - 392.940 to 397.260
     - 370.380 to 386.796
     - 384.300 to 386.124
   * - 5
     - 249.456 to 363.666
     - 272.748 to 277.068
     - 250.188 to 362.508
     - 300.204 to 303.660
   * - 6
     - 129.312 to 243.522
     - 152.652 to 156.972
     - 130.092 to 242.412
     - 180.108 to 183.564
   * - 7
     - 9.168 to 123.378
     - 32.460 to 36.780
     - 9.900 to 122.220
     - 59.916 to 63.372

The groups span x = 21.168 to 191.430 um. The chains of ``u_group_3`` and ``u_group_4`` are
kept out of the band of ingress, control and top scan pins, so their pins use only the part of
the group's height outside it. The port list and the meaning of each port are given in
Froghopper-TSR interface, section Ports.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``clk``
     - 976.5625 ps (1.024 GHz, 100 times the master clock)
     - every core register and the eight groups
   * - ``aclk``
     - 1,953.125 ps (512 MHz)
     - the AXI bridge only
   * - both, mode ``shift``
     - 10 ns
     - scan shift

``aclk`` is ``clk`` divided by two outside the block, with its rising edges on every other
rising edge of ``clk``. The paths between the bridge and the ring master are timed as
synchronous, so the chip must deliver the two clocks to their pins with those rising edges
aligned. The constraints carry 30 ps setup and 8 ps hold uncertainty and a 5% derate on cells
and nets (10% on the SRAM macros).

Insertion delay
~~~~~~~~~~~~~~~

The block's trees start at its clock pins. The chip's tree must reach ``clk`` and ``aclk`` at
the pins earlier than the chip's registers that exchange data with the block, by the insertion
below, so that both sides see one edge. The port budgets assume this.

.. list-table:: Insertion from the clock pin, midway between early and late arrival, in ps
   (run 29, clock tree check)
   :header-rows: 1

   * - tree
     - registers
     - SS, min / mean / max
     - FF, min / mean / max
   * - ``clk``, the top's own registers (spare flops among them)
     - 2,708
     - 462.9 / 534.0 / 565.4
     - 291.0 / 332.6 / 358.1
   * - ``clk``, each group (pin arrival plus the partition's mean)
     - 5,497 in each
     - group means 547.1 to 562.6
     - group means 339.1 to 348.7
   * - ``aclk``, the bridge (its spare flops among them)
     - 177
     - 584.9 / 587.5 / 589.1
     - 334.2 / 339.5 / 342.1
   * - ``clk`` inside one partition, from its own pin
     - 5,497
     - 198.6 / 260.3 / 283.3
     - 120.0 / 153.5 / 168.4

Some registers run ahead of their tree's mean by plan (Froghopper-TSR plan, section Clock
schedule), which sets the minimum of each row: the 290 ingress capture registers at the top,
about 30 ps ahead at FF, and in each group the bus and ring capture registers, about 27 ps
ahead, and the six SRAMs' clock pins, 6 to 18 ps ahead. The sign-off lists these registers as
clocked apart for pin timing. None of them takes a budget of its own: every budget still counts
from the reference register (see Budget reference).

Balance of the groups
~~~~~~~~~~~~~~~~~~~~~

The top's tree reaches each group's clock pin earlier than the top's registers by the group's
own insertion, so that the tap registers beside a group and the group's registers see one edge.
Each group is measured as its pin's arrival plus the partition's mean insertion behind a
``BUFx2`` (260.3 ps at SS and 153.5 ps at FF in run 29), which the views' sessions write, against the mean
of the top's ``clk`` registers other than the ingress ones. The tree builder itself balances
against the views' latest register. Delay buffers after a group's leaf then bring an early
group to within 5 ps on the mean of SS and FF on the tree's estimate, again after global
routing, and to within 10 ps on the routed extraction in the ECO stage. Nothing can make a late
group earlier, so a group that routing makes late stays late. ``aclk`` gets a chain of buffers
at its root until its mean arrival at SS reaches that of the ``clk`` registers, and the ECO
stage balances it against ``clk`` at the ring master in the same way.

.. list-table:: Offsets in ps, late positive, SS / FF (run 29)
   :header-rows: 1

   * - clock pin
     - ECO, on the extraction
     - clock tree check, against all the top's registers
   * - ``u_group_0``
     - +8.1 / +3.9
     - +13.1 / +6.5
   * - ``u_group_1``
     - +20.6 / +10.2
     - +25.5 / +12.7
   * - ``u_group_2``
     - +18.7 / +8.3
     - +23.7 / +10.8
   * - ``u_group_3``
     - +11.3 / +7.7
     - +16.3 / +10.2
   * - ``u_group_4``
     - +17.3 / +7.2
     - +22.3 / +9.7
   * - ``u_group_5``
     - +17.8 / +7.4
     - +22.7 / +10.0
   * - ``u_group_6``
     - +23.6 / +13.5
     - +28.6 / +16.1
   * - ``u_group_7``
     - +21.3 / +13.1
     - +26.2 / +15.6
   * - ``aclk`` at the bridge against ``clk`` at the ring master
     - +28.3 / -13.6
     - +28.4 / -13.6

The clock tree check counts the ingress registers into the top's mean, which puts it 3 to 5 ps
earlier than the ECO's. The plan holds each offset to 5% of the ``clk`` period, 48.8 ps,
at SS and FF (Froghopper-TSR plan, section Clocking). In run 29 ``u_group_6`` has the least room,
28.6 ps late at SS; no group needed a delay buffer in the ECO stage.

Budget reference
~~~~~~~~~~~~~~~~

Every port budget of a level counts from the clock arrival at one register, the one nearest the
mean arrival over the level's own registers at that corner. At the top the groups are not among
those registers. The sign-off of run 20 took ``u_spine.u_tap_2.fields[129]`` at SS and
``u_spine.u_tap_3.fields[104]`` at FF for ``clk``, and ``u_bridge.request_data[29]`` at SS and
``u_bridge.w_held`` at FF for ``aclk``. The hand-off constraints name one register chosen at all
corners at once, which can differ (Hand-off to chip integration, section Constraints). That
register's clock arrives at about its tree's mean insertion after the edge at the clock pin. In
the chip's terms, data for an input with a budget of 390 ps may reach the pin up to 390 ps after
the edge reaches that register, and an output with a budget of 440 ps leaves the chip 440 ps
before the next edge there.

Extraction
~~~~~~~~~~

The flow extracts each routed stage with OpenROAD's extractor, in a session of its own, with the
same rules and via resistances as the sign-off. The figures above, the timing views and the
hand-off SPEF therefore rest on one extraction. The mean ``clk`` arrival at the registers is
the same in the flow and in the sign-off to 0.1 ps at both levels and corners (run 19). Up to
release 1.0 the flow used the router's own extractor, which leaves out the coupling to wires
two layers away and read the top's ``clk`` registers 33 ps early at SS.

Resets
------

Both resets are asynchronous active-low inputs. Each is synchronized to its own clock on both
edges by two plain flip-flops, so a reset takes effect, and ends, on a clock edge. The clocks
must therefore run while a reset is held.

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - held low for at least
     - alone, it
   * - ``rst_n``
     - ``clk``
     - eight ``clk`` cycles
     - returns the core, all groups included, to idle with empty queues and the master time at
       0. Each group then clears its table (256 cycles), and ``ingN_ready`` stays low until all
       eight are done. The bridge holds its readies low while the reset lasts and answers an
       access that it cut off with SLVERR.
   * - ``aresetn``
     - ``aclk``
     - eight ``clk`` cycles (four ``aclk`` cycles)
     - returns the bridge to idle. The core runs on and packet traffic is not touched. The
       bridge accepts nothing until an access already inside the block has finished.

The cycle counts at each port during and after a reset are given in Froghopper-TSR interface,
section Resets. The RTL assertions arm only after eight consecutive low ``clk`` edges (four
``aclk`` edges in the bridge), the specified minimum, so a shorter pulse does not arm them.

In the functional mode each reset must reach the first flop of its synchronizer within one
``clk`` period (976.5625 ps, clock latency not counted), and hold is not checked. With
``test_mode`` high the synchronizers are bypassed and the resets reach the flops directly. The
shift mode bounds them to one shift cycle of 10 ns, and the tester holds them still around each
shift edge.

Power
-----

.. list-table:: Supply grid (run 16)
   :header-rows: 1

   * - level
     - layers
     - supply pins
   * - ``service_group``
     - M1 and M2 follow-pins. M5 straps 0.12 um wide every 2.7 um in the core and every 4.0 um
       over the macros, joined to the macros' M4 rails. M6 straps 0.288 um wide every 5.4 um.
     - the M6 straps, 21 ``VDD`` and 21 ``VSS``, each across the full width
   * - ``froghopper_tsr``
     - M1 and M2 follow-pins, M5 and M6 straps every 5.4 um for the strips' own cells. M7
       straps 0.544 um wide every 5.4 um over the whole die, joined to the groups' M6 pins. M8
       and M9 straps 2.0 um wide every 12.5 um.
     - the M9 straps, 16 ``VDD`` (x = 7.08 to 194.58 um) and 16 ``VSS`` (x = 3.08 to 190.58 um),
       each over the full height

Bumps
~~~~~

The drop analysis assumes one ``VDD`` and one ``VSS`` bump in every 50 x 50 um square of the
die, counted from its lower left corner. The ``VDD`` pad is centred 12.5 um above the square's
lower edge and the ``VSS`` pad 37.5 um above it. Each bump is entered as five points, 4 um
apart, on the M9 strap of its net nearest the middle of the square, under its 16 um pad. The top
row of squares is 23.62 um tall and has room for the ``VDD`` pads alone, so there are 80 ``VDD``
and 76 ``VSS`` bumps. The points in the top's sign-off configuration equal those computed from
run 16's DEF by the project's bump script. The chip's bump map must match this pattern, or the
drop figures below do not hold.

Static drop and power
~~~~~~~~~~~~~~~~~~~~~

The specification allows 3% static drop per rail in total, shared out as 0.5% in the partition
and 2.5% at the top. The two add, since the partition's pins sit at the top grid's local
voltage. The figures count from the bump points, so drop in the package and the bumps is not
in them.

.. list-table:: Run 29
   :header-rows: 1

   * - level
     - limit per rail
     - ``VDD``
     - ``VSS``
     - power
   * - ``service_group``
     - 0.5%
     - 0.32%
     - 0.29%
     - 41.9 mW for one group
   * - ``froghopper_tsr``
     - 2.5%
     - 1.89%
     - 2.38%
     - 342.6 mW, the eight groups included at 41.9 mW each
   * - both, added
     - 3%
     - 2.21% at most
     - 2.66% at most
     -

At the top ``VSS``, with fewer bumps, is the tighter rail. The partition's worst ``VDD`` drop
lies at a clock buffer of its tree (``clkbuf_4_10__f_clk``) and its worst ``VSS`` drop at one
that the clock schedule adds for the capture registers.

Scan and test
-------------

Every functional register is a scan flop (``SDFH*``), and the four flops of the two reset
synchronizers and the spare flops stay outside the chains. Chains never mix ``clk`` and ``aclk`` and never cross
from a group to the top. The chains are stitched by location after placement and again after
the clock tree, in the order of the tree, with the same ports and lengths. The scan shift
simulation of run 29's final netlists shifts through every chain from its ``scan_in`` port to
its ``scan_out`` port. At the top, each group's 20 chains pass between the block's pins and the
group's pins through buffers only.

.. list-table:: Scan chains (run 29)
   :header-rows: 1

   * - ports
     - chains
     - flops in each
     - clock
   * - ``scan_in[20N+k]``, ``scan_out[20N+k]``, group N = 0 to 7, k = 0 to 19
     - 160 (20 in each group)
     - 271 or 272 (5,423 in each group)
     - ``clk``
   * - ``scan_in[174:160]``, ``scan_out[174:160]``
     - 15
     - 177 or 178 (2,660 in all)
     - ``clk``
   * - ``scan_in[175]``, ``scan_out[175]``
     - 1 (the bridge)
     - 171
     - ``aclk``

The design rule is at most 300 flops in a chain. The flops have only an inverted output, so
each chain's polarity is read from the final netlist.

- ``scan_en`` and ``test_mode`` are low in functional operation, and the functional
  constraints hold them there.
- In the mode ``shift`` both clocks run at 10 ns, with ``scan_en`` and ``test_mode`` high. The
  clock gates take ``scan_en`` on their test enable, so every gate is open while it is high.
- ``scan_en`` changes only between shift cycles. The layout times it at the core clock only to
  give it a buffer tree, with no budget outside the block.
- The constraints hold two modes, ``func`` and ``shift``. No capture mode with ``test_mode``
  high is timed.

Port budgets
------------

Budgets are in ps and count from the reference register of the budget's clock (see Budget
reference). Every input is driven by ``BUFx2_ASAP7_75t_R`` and every output carries 4 fF, in
both modes. The shift mode keeps the functional budgets on the functional ports.

.. list-table:: Top level (``froghopper_tsr``)
   :header-rows: 1

   * - ports
     - clock
     - input delay, max / min
     - output delay, max / min
     - far end
   * - ``ing0_*``, ``ing1_*``
     - ``clk``
     - 390 / 0
     - 390 / 0
     - adjacent front end
   * - ``eg*``
     - ``clk``
     - 440 / 0
     - 440 / 0
     - modulator bank
   * - ``s_axi_*``
     - ``aclk``
     - 1,070 / 0
     - 1,070 / 0
     - distant fabric
   * - ``mclk_sync``
     - ``clk``
     - 490 / 0
     -
     -
   * - ``scan_in``, ``scan_out``, mode ``func``
     - ``clk``
     - 400 / 0
     - 400 / 0
     -
   * - ``scan_in``, ``scan_out``, mode ``shift``
     - ``clk``, 10 ns
     - 3,000 / 0
     - 3,000 / 0
     -
   * - ``rst_n``, ``aresetn``
     -
     - see Resets
     -
     -

In the top's sign-off of run 20 (release 1.1) the worst setup path at SS ran from ``eg1_ready``
into ``u_group_1`` (+52.4 ps), so the egress ready inputs had the least room. In run 29 the top's
setup at SS is +94.3 ps and its hold at FF +10.3 ps; those paths were not read again.

The partition's budgets were revised once, from flat timing of run 15, and run 16 is the first
layout closed against them. Releases 1.1 to 2.0 keep them. The rule and the table before and after the
revision are in Partition port budgets against flat timing, section Revision. The flat slack
below is the worst of any path through that port group's pins in the eight instances.

.. list-table:: Partition (``service_group``) after the revision, with run 29's flat slack
   :header-rows: 1

   * - port group
     - dir
     - max / min
     - flat setup, SS
     - flat hold, FF
   * - ``bus_*`` except ``bus_ready``
     - in
     - 240 / 0
     - +412.9
     - +23.1
   * - ``bus_ready``
     - out
     - 520 / 15
     - +542.6
     - +69.8
   * - ``rst_n``
     - in
     - 210 / 10
     - +160.9
     - +59.9
   * - ``ring_in_flit``
     - in
     - 600 / 10
     - +337.9
     - +51.4
   * - ``ring_out_flit``
     - out
     - 420 / 15
     - +395.9
     - +51.4
   * - ``eg_*`` except ``eg_ready``
     - out
     - 780 / 15
     - +272.2
     - +10.0
   * - ``eg_ready``
     - in
     - 560 / -35
     - +91.1
     - +31.5
   * - ``scan_en``, mode ``func``
     - in
     - 400 / 70
     - +132.8 (all scan ports)
     - +12.9 (all scan ports)
   * - ``scan_in``, mode ``func``
     - in
     - 680 / -15
     -
     -
   * - ``scan_out``, mode ``func``
     - out
     - 700 / 0
     -
     -
   * - ``scan_in``, ``scan_out``, mode ``shift``
     - in, out
     - 3,500 / 0
     - +6,556.2 (all scan ports)
     - +12.9 (all scan ports)

Timing results
--------------

.. list-table:: Sign-off slack in ps (run 36)
   :header-rows: 1

   * - level
     - func setup, SS
     - func hold, SS
     - func hold, FF
     - shift setup, SS
     - shift hold, FF
   * - ``service_group``
     - +31.5
     - +28.5
     - +9.0
     - +6,241.9
     - +9.0
   * - ``froghopper_tsr``
     - +65.7
     - +8.0
     - +8.3
     - +6,553.5
     - +8.3

.. list-table:: Flat timing over both levels, on the sign-off's extraction (run 36)
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - hold WNS
     - failing endpoints
     - ``aclk`` at the bridge less ``clk`` at the ring master
   * - ``func``
     - SS
     - +26.9
     - +8.9
     - 0
     - +32.0
   * - ``func``
     - FF
     - +260.5
     - +4.4
     - 0
     - -13.9
   * - ``shift``
     - SS
     - +6,524.7
     - +25.3
     - 0
     - +32.0
   * - ``shift``
     - FF
     - +6,731.7
     - +4.4
     - 0
     - -13.9

The worst flat hold at FF is the top's ingress input ``ing0_data[72]`` into
``u_ingress_0.beat_data[72]`` (+4.4 ps), whose budget counts from the chip's mean clock arrival,
and the worst flat setup at SS lies inside the groups, from one token register of the pacer to
another (+26.9 ps in ``u_group_2``). The top's own worst setup is ``eg3_ready`` into
``u_group_3`` (+65.7 ps).

Crosstalk
---------

Nothing in the flow or the sign-off times crosstalk. The extraction carries each net's coupling
capacitance, and the timer counts it as load, but no analysis changes a delay for a neighbour
that switches the other way or checks a glitch. The top also turns off the router's noise
repair at global route, which had buffered 4,608 nets for a noise rule that no limit asks for
(run 14). It would matter most in two places:

- The spine, whose 172 wires run side by side down the west strip on M5 and M7 for up to
  420 um from the source register to the end taps, the longest parallel runs of the design.
  A neighbour switching the other way slows a wire there, and one switching the same way
  speeds it towards a hold miss at the centre taps.
- The top's wires over the groups, on M7 above their M6 straps and routing, such as the egress
  wires to the east strip and the ring's wires to the end strips.

The top's clock trunks route at twice the width and spacing, which lowers their coupling. A
chip team with a crosstalk-aware timer should run it on the hand-off SPEF, which holds the
coupling capacitances.

What rests on estimates
-----------------------

- The fakeram macros have typical timing views only. Each corner reads the same view, and the
  constraints derate the macros by 10% in place of 5%. Every path through a macro is an
  estimate, the worst flat hold path among them.
- Macro power is taken as 2 mW for each ``fakeram_256x64`` and 3.5 mW for each
  ``fakeram_256x128``, so 18 mW of each group's 41.9 mW (run 29) is assumed.
- The static drop assumes the bump pattern under Bumps.
- The kit has one set of extraction rules, so the parasitics of a level are the same at SS, TT
  and FF.
- The kit's technology LEF has no antenna rules, so the abstracts carry no antenna values and
  the antenna check did not apply (run 20).

Open items as of run 36
-----------------------

- The project's pending list is empty (Froghopper-TSR release notes, Release 2.2, gives the
  sign-off runs of this release).
- Crosstalk is not timed (see Crosstalk).
- The groups' clocks run 8.0 to 26.3 ps late at SS against the top's registers, against the
  48.8 ps that the plan allows (see Balance of the groups, run 36).
- DRC ran on the sign-off's draw of windows only (392 of the top's 1,960 and 44 of the
  partition's 216).
- The hand-off leaves some comparisons undone: the GDS is not compared with the final DEF shape
  by shape, the views have been read back by the same timer only and not compared with flat
  timing, and the SPEF read-back checks annotation, not values (Hand-off to chip integration,
  section What is not checked).
- No fix has been made on release 2.2's spare cells (see Spare cells).

PCR offset (release 1.2)
------------------------

From release 1.2 each group adds ``PCR_OFFSET`` (group register 0x000C, 16 bits, in master-time
steps) to the residence of its PCR packets, to cover the modulator bank's delay after the egress
link. The chip's boot software should write the configuration's delay to block 15, offset
0x000C, once the core reset has ended, since ``rst_n`` clears it and ``aresetn`` alone leaves
it. Packets whose word 0 leaves while the write is on its way may take either value
(Froghopper-TSR interface, section Contention). From release 2.0 the register is part of the
RTL, and a packet uses the count and offset of the cycle before its word 0 acceptance. The
group's ports, pins and outline are those of release 1.1, so the top and the chip need no
change.

Spare cells
-----------

From release 2.0 both levels carry spare cells for metal-only fixes: 37 groups in each service group
and 26 at the top from release 2.2 (25 before), each of two ``INVx2``, a ``BUFx2``, a ``BUFx4``, two ``NAND2x1``, two
``NOR2x1``, an ``AOI22x1``, an ``OAI22x1``, an ``XOR2x1``, an ``AO22x1``, two ``SDFHx1`` and
two ``TIELOx1``, all LVT (Froghopper-TSR plan, section Spare cells). ``make handoff`` lists
every spare of each level, with its group, kind, cell, place and clock net, in
``build/handoff/LEVEL/LEVEL.spares.tsv``, read back against the final layout. A fix uses them
as follows:

- Every spare input is tied low by its group's two tie cells and every output is open. A fix
  reconnects them in metal: it cuts the tie net at the pins it takes and joins them to the
  design's nets, and leaves the other spares as they are.
- The spare flops are on the clock tree already, each on a leaf of ``clk`` (the bridge's groups
  on ``aclk``), at the tree's mean. They have no reset; a fix builds one from spare gates. A
  spare flop joins a scan chain by cutting one link, as the plan describes, which inverts the
  chain's polarity behind it.
- Every register of the partition lies within 30 um of a spare flop and every register of the
  top within 60 um (``make check-spares``), so a fix adds at most twice that in wire.
- The spares are ``dont_touch`` and named ``spare_gNN_KIND_I``. An ECO on them keeps the base
  layers frozen and lists the spares that it takes by name, as the ECO stage writes them.
- A fix inside a group changes all eight instances, since the partition is one layout.

Null packets (release 2.1)
--------------------------

From release 2.1 a null packet (PID 0x1FFF) is a miss in every group whatever the table holds,
takes no slot, leaves its entry as it was and is counted in no group counter, ``DROP_MISS``
included (Froghopper-TSR interface, section Null packets). The top still counts nulls in
``PORTn_PACKETS``, so software that checks a group's decisions against the port counters must
leave them out. Release 2.1 made the change as a metal-only ECO on release 2.0's spare cells
(commit f009de6, tag ``v2.1``). From release 2.2 it is in the RTL and laid out with the rest, so
every spare is free again.

Lone link (release 2.2)
-----------------------

From release 2.2 a port also asks for the next bus slot when it accepts beat 11 of a packet with
eop. If the other port does not ask in that cycle, ``ingN_ready`` stays high for one more cycle,
so a front end that offers its next sop beat at once gets one packet in 12 cycles on one link
alone, as with both links busy (13 before). A front end sees the difference only there:

- ready can be high in the cycle after a last beat. A sop beat offered then is accepted, and a
  beat without sop is a stray beat, as between packets.
- If no sop beat comes in that cycle, the slot is given back, and a sop beat that the other port
  offers from that cycle is accepted one cycle later than before (Froghopper-TSR interface,
  section Acceptance and the shared bus, and the two contention rows of release 2.2).

Pins keep their edges and layers but move along them with the new netlist, at both levels
(Hand-off to chip integration, Release 2.2), so the chip's wiring to the top must follow the new
abstract. Budgets, the header latency and the clock structure are release 2.0's.

The netlist's behaviour with ``test_mode`` high is now proved with the rest: the sign-off's
equivalence checks hold ``scan_en`` low alone, and a bench run checks at the ports that the
resets act from the first edge with the synchronizers bypassed.
