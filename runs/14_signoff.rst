Static drop and gate-level simulation at the top
=================================================

Run 13 left the top with two misses: 4.91% of static drop against 2.5%, and gate-level
simulation failing from two of its four starts. Both were fixed and ``make signoff`` was run
again from a clean checkout of commit f7e0eaf.

Gate-level simulation
---------------------

From a random start the core reset synchronizer and the spine's two reset stages pass a short
low pulse to the groups before the real reset reaches them. The assertions then armed on that
pulse (``reset_seen``) while the top's bus registers still held random values, and
``a_bus_idle_in_sweep`` fired at 2 ns. The interface specification asks for each reset to be
held low for at least eight ``clk`` cycles, so every assertion now waits for eight consecutive
low ``clk`` edges, or four ``aclk`` edges in the bridge (commit aa8c441). Every reset in the
testbench lasts 12 cycles or more, so the assertions still arm in every test. The partition's
netlist came out of synthesis unchanged. The top's netlist changed, as it does with any RTL
edit.

A gatesim-only run on the new RTL passed all 24 items before the layout was rebuilt.

Static drop
-----------

We summed the power lost in each layer from run 13's segment currents, with the sign-off's
sheet and via resistances:

.. list-table::
   :header-rows: 1

   * - layer
     - share of the loss
   * - M6 (the groups' supply pins)
     - 41%
   * - M8
     - 22%
   * - V6
     - 10%
   * - M9
     - 8%
   * - V7, V8
     - 7% each
   * - M7
     - 6%

The solver draws a group's current at the middle of each of its 21 M6 pins, so the current
runs along the pins from the nearest V6 cuts. More M7 straps put more cuts near that point,
and a denser M8 and M9 mesh carries the current from the bumps. Commit f7e0eaf puts the top's
M7 straps every 5.4 um (10.8 before) and the M8 and M9 straps every 12.5 um at 2 um wide (25 um
at 1.6 before). 2 um is M8's widest. The bumps stay where they were, and their points on the
M9 straps came out the same.

A drop-only run of that grid, with the groups set to their own run's 41.6 mW, read 1.88% on
VDD and 2.36% on VSS. The rebuilt top routed with no violation, at +10.5 ps setup (SS) and
+8.2 ps hold (FF) in the flow.

.. list-table::
   :header-rows: 1

   * - run
     - M7 pitch
     - M8, M9
     - VDD drop
     - VSS drop
   * - 13
     - 10.8 um
     - 1.6 um every 25 um
     - 4.91%
     - 4.60%
   * - 14
     - 5.4 um
     - 2.0 um every 12.5 um
     - 1.88%
     - 2.36%

VSS keeps 0.14 points of margin. It has four fewer bumps than VDD, since the top strip of the
die is too short for VSS pads.

The whole run
-------------

We cloned commit f7e0eaf into an empty folder and ran ``make signoff SIGNOFF_JOBS=14
SIGNOFF_FLAGS=--record`` (77 minutes). The rebuilt layouts equal the working tree's, final DEF
and netlists byte for byte.

.. list-table::
   :header-rows: 1

   * - level
     - result
     - setup, hold
     - power
     - static drop
   * - ``service_group``
     - SIGNOFF PASS, 27 passed
     - +30.5 ps, +9.2 ps
     - 41.6 mW
     - 0.37%
   * - ``froghopper_tsr``
     - SIGNOFF PASS, 28 passed
     - +8.7 ps, +8.3 ps
     - 341.3 mW
     - 1.88% VDD, 2.36% VSS

At the top, gatesim passed all 24 items, drc passed on 392 of the 1,960 windows, and levels
read the partition's passing run. Only lock, frozen, antenna, rebuilt, faults and record were
not applicable (lock because the clone lies outside the project's tree, record because it was
written). ``runs/signoff.csv`` holds both levels' figures from this run.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``checks``, ``checks-top``
     - pass, channels 5.93 to 5.98 um, SLVT 10.2% (partition) and 11.4% (top)
   * - scan shift and four-state reset of both final netlists, header latency
     - pass
   * - clock trees
     - pass, group offsets within -14.1 ps, bridge -16.2 ps (SS) and -30.5 ps (FF), limit
       48.8 ps
   * - flat timing
     - **fail**, hold at FF -9.1 ps (TNS -457.0 ps, 165 endpoints) in both modes. Setup
       passes at +21.1 ps (SS).

The worst flat hold paths run from the ingress data inputs into the ingress beat registers::

    (-9.1) ing1_data[127] -> u_ingress_1.beat_data[127]$_DFF_P_
    (-8.6) ing1_data[77]  -> u_ingress_1.beat_data[77]$_DFF_P_
    (-8.1) ing0_data[116] -> u_ingress_0.beat_data[116]$_DFF_P_

The input's minimum delay of 0 counts from the clock arrival at the reference register that
the port budget names. In the flat design that register lies in ``u_group_7`` and its clock
arrives at 287.6 ps (early, FF), while the ingress register's clock arrives at 350.6 ps (late).
The top's own sign-off refers the same budgets to an ingress register
(``u_ingress_0.u_stray_beats.low[11]``) and passes hold at every endpoint, +8.3 ps at worst. The denser M7 grid made the top's tree slower: its mean insertion at FF went from
283.7 to 312.2 ps, and the ingress registers sit at the late end of it. The groups' clock pins
stayed within 14.1 ps of the top's registers.

The flat summary gives the mean arrival of ``clk`` at FF as 310.1 ps, 22.5 ps after the
reference register's early arrival. We did not work out how much of the miss comes from the
choice of that register in the flat session and how much from the tree. The next step is to
settle that, then pad the ingress inputs or pull the ingress registers' tree branch earlier.

Not checked here: the GDS of this run against a second draw of drc windows, and the CI
script on these commits.
