Clock trees and routing of froghopper_tsr
=========================================

The top is placed, given its trees, routed and filled on the views of the routed partition
(abstract, and a timing view of each corner that holds the group's own tree as insertion
delay). From the tree on, every stage times SS and FF in one session. All runs here used 6
threads.

Placement: the tap inverters
----------------------------

With the views of the routed partition, the placed top missed by 115.1 ps on one end, a tap
register to the group pin 4 um beside it::

    u_spine.u_tap_1.fields[26] -> u_group_1/bus_time[26]   slack -115.1   wire 790 um, distance 2.7 um

The tap flops have only QN, so each field reaches its group through an inverter. The
inverters were in no fence. Global placement left them on the group's west edge, inside the
tap fence, which they may not use, and legalization moved them out, this one into the east
strip 200 um away. Repair then strung twelve buffers along the detour. The floorplan now adds
every cell that is driven by a tap register and drives the group's pins to that tap's fence
(173 a group), so they are placed and legalized beside their flops.

.. list-table::
   :header-rows: 1

   * - run
     - WNS at SS, ps
     - TNS, ps
     - cell area, um2
   * - before, inverters outside the fences
     - -115.1
     - -115.1
     - 1,979.8
   * - inverters in the tap fences
     - +87.6
     - 0.0
     - 1,703.6
   * - groups on the track grid (below)
     - +92.7
     - 0.0
     - 1,700.4

The specification's target for the placed top is a WNS of -49 ps or better at SS.

Routing: the group pins off the tracks
--------------------------------------

The first detailed route stopped before routing, because the router found no access to any of
the groups' 2,643 pins (``tools/logs/route_froghopper_tsr.txt``). The group's pins lie on its
own M4 and M5 tracks, counted from its origin, and the groups were placed at the exact
positions of the outline. Only the groups whose y happened to be a multiple of the 48 nm M4
pitch were on the top's tracks. The group origins now lie on a 0.432 um grid in x (nine M5
tracks and eight sites) and on the 0.048 um M4 pitch in y. Each group moves down by 42 nm at
most, the column moves east by one site, and the channels are 5.93 to 5.98 um wide.

Clock trees
-----------

The tree builder balances each group's clock pin against the insertion delay in its view
(about 200 to 245 ps at SS), so the pins are reached that much earlier than the top's own
registers. In the first routed run below, the latencies of ``clk`` at SS ran from 226.5 ps,
at the groups' pins, to 472.7 ps at the top's registers.

``aclk`` came out at 156 to 158 ps, about 300 ps ahead of the ``clk`` registers, so the paths
between the bridge and the ring master missed hold, and the step's repair put in 2,076 hold
buffers. The tree step now chains buffers at the root of ``aclk`` until its mean arrival at
the registers reaches that of ``clk`` at SS. Twelve ``BUFx4`` gave 463.7 ps against 459.5 ps,
and the step's hold buffers fell to 1,556. The worst hold ends before that repair are now the
input ports and the scan chains. Clock wires are priced on M5, and the constraints are read
again once the tree is built, so that the port budgets count from the mean arrival.

Results
-------

The partition was routed again while this work ran, and its views changed (its tree and
timing views). The first routed run of the top below used the earlier views. Sign-off then
found two faults in it, which led to the second run:

- The top's GDS held the earlier partition GDS, so the layout-versus-database check found the
  group cell differing from the partition's GDS on disk.
- Hold at FF missed by 11.0 ps on 32 paths from the scan inputs into the groups' scan pins
  (``scan_in[5]`` to ``u_group_0/scan_in[5]``). This flow's timer put the group's clock pin at
  181.5 ps and the sign-off's at 214.2 ps, so the flow saw +5.5 ps. Hold at the groups' clock
  pins is now repaired against 33 ps of uncertainty in place of 8 (``guard_group_hold``).

Both runs were made from the floorplan on, in ps. The tree step and global route are timed
with estimated and global-route parasitics, detailed route and the final stage with extracted
ones, and from the tree on the second run's figures include the guard.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS
     - hold SS
     - setup FF
     - hold FF
     - cells
   * - first run, placement (ideal clocks)
     - +92.7
     -
     -
     -
     - 11,044
   * - first run, clock trees
     - +29.9
     - +28.5
     - +237.9
     - +9.7
     - 12,564
   * - first run, global route
     - -1.1
     - +31.3
     - +232.4
     - +10.0
     - 19,274
   * - first run, detailed route
     - +22.4
     - +30.7
     - +254.3
     - +9.0
     - 19,274
   * - first run, final
     - +16.2
     - +30.7
     - +259.3
     - +9.0
     - 19,274
   * - second run, placement (ideal clocks)
     - +130.5
     -
     -
     -
     - 11,024
   * - second run, clock trees
     - +12.2
     - +23.4
     - +239.0
     - +0.6
     - 13,033
   * - second run, global route
     - -4.6
     - +30.5
     - +253.6
     - +1.8
     - 18,387
   * - second run, detailed route
     - -4.3
     - +28.4
     - +254.2
     - +9.7
     - 18,387
   * - second run, final
     - -4.3
     - +28.4
     - +257.2
     - +9.7
     - 18,387

In the second run the one setup miss at SS (TNS -4.3 ps) runs from the bridge's
``u_bridge.request`` (``aclk``) to ``u_ring_master.command_data[29]`` (``clk``), through 12
hold buffers. These were most likely put in for FF, where the chain on ``aclk``, matched at SS,
would come out earlier against ``clk``, which was not measured. The worst hold at FF is between tap registers on a scan
chain (+9.7 ps). Global route left 2 tracks of overflow on 2 edges (3 in the first run), the
tightest in the west strip near y = 550 um, and detailed route ended with no violation.

Global route's repair buffered 3,596 nets with 3,729 buffers (3,914 and 4,104 in the first
run), most of them nets into or over the groups that it drove with sharper edges, which no
limit asks for. The standard cells grew from 13,033 to 18,387, against the specification's
21,200 for the top. The SLVT share is 11.2%.

Stage times of the second run on 6 threads: floorplan 7 s, global placement 39 s, detailed
placement 51 s, trees 73 s, global route 82 s, detailed route 95 s, fill 19 s, final 30 s and
the GDS 76 s.

GDS and power
-------------

The final GDS is the final DEF with the kit's cells and the routed partition's GDS merged in.
The partition's pin shapes lie on drawn metal too, so the top's wires end on metal. The kit's
cells come in twice, from the kit and inside the partition's GDS, and each such cell holds its
shapes twice (144 shapes in ``BUFx2_ASAP7_75t_R`` against 72), which the design rule check has
not yet seen. The
sign-off configuration feeds VDD and VSS at bumps: one of each net in every 50 um square of the
die, each pad 16 um wide and entered as five points 4 um apart on the M9 strap under it.
``scripts/power_bumps.py`` writes them from the final DEF (80 VDD and 76 VSS bumps, since the
top strip of the die is 23.6 um tall and takes no VSS pad).

Sign-off
--------

The whole sign-off ran once, on the first routed run, with 8 jobs. It was stopped after
40 minutes, with the design rule check at about a tenth of its 115 windows and the mutant runs
under way, so drc, mutants, levels, goals, record and faults gave no verdict. Of the rest:

.. list-table::
   :header-rows: 1

   * - check
     - result on the first routed run
   * - lock, size, design, coverage, rtl, placement, equiv, crossings, bench, grid,
       parasitics, electrical, corners, macros, power, routing, exceptions, clocks,
       constrained
     - pass
   * - ir, with the bumps above
     - pass, VDD 0.90% and VSS 0.81% against the top's 2.5%
   * - structure
     - fail, ten address and protection inputs of the register interface unread
   * - lvs
     - fail, the group cell in the GDS differs from the partition's GDS (see above)
   * - gatesim
     - fail, 0 of 24: an assertion of the group's buffer manager (``a_count_bound``)
       fires at 1 ns in every test on the synthesized top
   * - slack
     - fail, hold at FF -11.0 ps on 32 scan inputs into the groups (see above)
   * - sdc
     - fail, no port budget in the configuration for the scan ports in ``func`` and for
       any port in ``shift``

The configuration now lists the unread inputs with their reason and gives the budgets of both
modes' constraints. A run of structure, sdc, slack and lvs alone, on the second routed run
with 4 jobs, passed all four (``SIGNOFF PARTIAL``, 19 minutes)::

    PASS  structure    7 of 7 items passed, 92 s
    PASS  slack        36 of 36 items passed, 795 s
    PASS  sdc          21 of 21 items passed, 915 s
    PASS  lvs          7 of 7 items passed, 1164 s
    figures: period_ns=0.97656 setup_slack_ns=0.004189 hold_slack_ns=0.008943

The worst setup there is ``eg7_ready`` into ``u_group_7`` at SS (+4.2 ps), and the worst hold
a scan shift between tap registers at FF (+8.9 ps). The bridge path that this flow puts at
-4.3 ps meets there. The other checks were not run again on the second run, and drc has not
run to the end on any.

The drop rests on the typical corner and on the groups' power as far as their Liberty states
it, so it is an estimate.

Not checked here: flat timing across the levels, the shift constraints in layout, equivalence
of the routed top, and the scan and reset simulations of the routed netlist.
