Clock tree to GDS of service_group
==================================

The partition goes from the placed database to GDS in five stages, each saving a database and
a DEF: the clock tree (``4_cts``), global route with repair (``5_1_grt``), detailed route
(``5_2_route``), fillers (``6_1_fill``) and the final stage (``6_final``), which writes the
netlist and the extracted parasitics. The GDS is the final DEF merged with the cells' GDS by
KLayout. The abstract and the slow, fast and typical timing views are now written from the
routed database, each corner in a session of its own.

From the tree on, every stage times the slow (SS) and the fast (FF) corner in one session, with
the fakerams' typical views at both. Clock wires are estimated on M5. The tree is built of
LVT buffers (BUFx4, x8, x12 and x16f at the root) with its skew bounded to 30 ps. After the
tree the constraints are read again, so that the port budgets count from the tree's mean
arrival, and setup and hold are repaired at both corners with 10 ps of margin each. Signal
routing uses M2 to M6.

Faults on the way
-----------------

- The first global route found no clock nets, because the constraints were read after it.
  They are now read first, and the router then took 1,515 clock nets onto M4 to M6.
- The first detailed-route stage stopped at its own stage check: the unconstrained-endpoint
  query printed a warning that timing had no wires yet. The stage now extracts the routed
  wires (after saving the database, since extraction drops the router's patches) and times
  both corners on them before the check.
- Filler placement stopped on the RVT rows: each threshold flavour has its own implant, so
  fillers of all three flavours are offered. Decap cells are left out, as they can break
  spacing to wires once the routes are in.

Clock tree
----------

The tree has 825 buffers for 5,380 sinks, seven levels at most, and a latency of 246 to 261 ps
at SS on estimated wires. The tree builder balanced the macros' clock pins with the registers
by itself. On the final database, with extracted wires, the six macros' arrival (mean of early
and late) was 1.6 to 8.0 ps later than the registers' mean of 231.4 ps at SS, and 5.2 to 7.3 ps
later than their 140.0 ps at FF, so the pins were left where the tree put them. A one-off query
of every register on a port path (``scan_en`` and the clock gates aside) against the mean
arrival found none further from it than 8.7 ps at SS and 7.6 ps at FF, against the limit of
30 ps.

``scan_en`` reaches its 6,063 pins through a tree of 336 buffers and inverters, nine levels
deep with a fanout of 64 at most, built by the repairs at placement. Hold repair added 2,834
buffers over the two stages, most of them on the scan paths (``scan_in`` and flop to ``SI``),
whose input delay is 0.

Timing by stage
---------------

Figures are from the report lines of the flow, such as::

    6_final slow setup: worst 20.0 total 0.0
    6_final fast hold: worst 8.8 total 0.0

Worst slack and total negative slack in ps, of the final run (after both fixes below). The
row ``5_1`` before repair is timed on the first global routes.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time, s
     - SS setup WNS
     - SS TNS
     - SS hold
     - FF setup WNS
     - FF hold
   * - tree, before repair
     -
     - -20.9
     - -20.9
     - -50.4
     - +206.1
     - -34.5
   * - 4_cts
     - 39
     - +42.0
     - 0.0
     - +21.2
     - +237.8
     - +10.0
   * - 5_1, before repair
     -
     - +16.7
     - 0.0
     - +20.8
     - +240.2
     - -2.8
   * - 5_1_grt
     - 33
     - +21.8
     - 0.0
     - +23.1
     - +224.6
     - +10.0
   * - 5_2_route, extracted
     - 33
     - +20.0
     - 0.0
     - +21.9
     - +228.8
     - +8.8
   * - 6_1_fill
     - 9
     -
     -
     -
     -
     -
   * - 6_final, extracted
     - 26
     - +20.0
     - 0.0
     - +21.9
     - +229.6
     - +8.8

The GDS took 19 s, the abstract 14 s and each timing view 27 to 29 s. Global routing ended
with no overflow (14.6% of the tracks used, the tightest 2.3 um square at 118% of what the
detailed router can fill), and detailed routing ended with no violation after five passes.
The worst setup path runs from ``u_ring.g_channel[2].rate_q[0]`` to ``u_pacer.tokens[71]``,
the token update of the pacer, as at placement. The worst hold end is a scan input.

Movable cell area went from 3,688.8 um2 placed to 4,026.9 after the tree and 4,113.9 after
global route (59.8% of the core with the macros).

Sign-off
--------

The first whole run judged the layout before the two fixes below (SS setup +22.8 ps and FF hold
+6.9 ps in the flow). It took 39 minutes and failed four checks:

.. list-table::
   :header-rows: 1

   * - check
     - item
     - figure
     - cause
   * - electrical
     - port_buffers
     - 8 ports
     - ``scan_out[10]`` to ``[14]`` and three more were driven by the chain's last flop,
       which also drives its own logic
   * - ir
     - drop/VDD, drop/VSS
     - 0.632% and 0.614% (at most 0.5)
     - rails at the north end of the pin channels between the paired banks, 4.7 um from the
       only M5 strap in the channel
   * - gatesim
     - 24 items, every test on both netlists
     - fails at 1 ns
     - the bridge's assertion ``closed_while_busy`` in the top's RTL fails from a random or
       all-ones start state
   * - record
     - run
     - no row
     - no run had been recorded

Its sign-off figures were 33.3 ps of setup slack and 6.6 ps of hold slack. All other checks
passed, drc, lvs, routing, clocks, slack and equiv among them. The fakerams have no GDS, so
lvs and drc took them as black boxes with their LEF pins.

The fixes:

- The scan chains are stitched after the port buffers went in. The tree stage now gives every
  output port whose net has another load, or a driver that is no buffer, a buffer of its own
  beside the pin. All 20 ``scan_out`` ports got one.
- The macro grid takes the core grid's M5 straps out of each macro's halo, so the rows of a pin
  channel reach only the straps inside it. The core grid's M5 straps now stand at 2.7 um in
  place of 5.4 um. This reruns the flow from the floorplan, and global routing then used
  14.6% of the tracks against 14.1%.

The checks that these touch were run again on the rebuilt layout (``--only`` with electrical,
ir, power, slack, clocks, routing, drc, lvs, grid, placement, structure, equiv, parasitics,
corners, macros and size), with the run's figures recorded. All 16 passed in 35 minutes,
beside a whole sign-off run of the top:

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after the fixes
   * - port_buffers
     - 8 ports fail
     - pass
   * - ir_drop_pct, VDD
     - 0.632
     - 0.370
   * - ir_drop_pct, VSS
     - 0.614
     - 0.347
   * - setup_slack_ns
     - 0.0333
     - 0.0305
   * - hold_slack_ns
     - 0.0066
     - 0.0092
   * - cell_area_um2
     - 4,110.1
     - 4,113.9
   * - router_violations
     - 0
     - 0
   * - port_skew_ns
     - 0.0086
     - 0.0095
   * - power_mw
     - 41.62
     - 41.63

The gatesim failure is left for the bridge's assertion and stands as a pending row. The
stage scripts were then edited in comments and an unused guide file, and the flow rebuilt
from the tree: the final DEF and netlist came out byte for byte the same, and the GDS differs
from the judged one only in the date in its header. lvs and drc were not run on that copy.

Not run here: the equivalence check of the repository's own flow on the final netlist, the
whole sign-off on the rebuilt layout (rtl, gatesim, bench, coverage and mutants were not rerun),
and the top's flat timing with these views.
