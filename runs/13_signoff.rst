make signoff from a clean checkout
==================================

We cloned commit 4f4fc63 into an empty folder outside the working tree and ran
``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` there. It rebuilt both levels from
the RTL to GDS on 6 threads, ran the whole sign-off of the partition and then of the top, and
then the own checks. The own checks were read from commit bb7853e, which adds the clock tree
check and changes nothing that the layout stages read, because the clone was brought up to it
while the top's sign-off ran. The whole run took 94 minutes.

The rebuilt layouts equal those of the working tree byte for byte (final DEF, netlists and
the partition's views of both levels). Only the GDS files differ, in their time stamps.

Partition
---------

``SIGNOFF PASS service_group: 27 passed``. The lock check is not applicable outside the
project's own tree, and record was written rather than compared. The figures equal those of the
run with ``--record`` on the working tree earlier the same day::

    setup_slack_ns=0.030479 hold_slack_ns=0.00919 power_mw=41.625 cell_area_um2=4113.9
    die_area_um2=19446 timed_endpoints=24504

Top
---

``SIGNOFF FAIL froghopper_tsr: 24 passed; failed: ir, drc, levels; open: gatesim``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - size, structure, equiv, rtl, design, coverage, bench, placement, crossings,
       parasitics, electrical, corners, grid, macros, clocks, exceptions, constrained, sdc,
       power, routing, mutants, lvs, goals
     - pass
   * - slack
     - pass, setup +7.4 ps, hold +9.2 ps
   * - power
     - pass, 341.3 mW, each group counted with the 41.62 mW of its own run
   * - drc
     - every rule passes on 392 of the die's 1,960 windows (227,085 markers in the 16 rules
       that stock blocks break too). The check fails only because ``signoff/pending`` still
       held a row for it.
   * - levels
     - the partition's run passes. The check fails only on its stale pending row.
   * - ir
     - fail, 4.91% on VDD and 4.60% on VSS at ``u_group_2``, against 2.5%
   * - gatesim
     - open, 0 of 24 items (see below)

Both stale rows are removed.

Static drop
-----------

The first routed layout read 0.90%, when the groups' views carried almost no power. The
sign-off now counts each group with the power of its own run, 8 x 41.6 mW of the top's
341 mW. The solver draws a group's current at the middle of each of its 21 M6 supply pins
(x = 106.3 um), so the current runs along the 0.288 um pins from the V6 cuts to that point::

    fail drop/VDD: 4.9086 % (at most 2.5), 34.4 mV at u_group_2 (106.299, 665.865)
    fail drop/VSS: 4.5956 % (at most 2.5), 32.2 mV at u_group_2 (106.299, 665.481)

We summed the power lost in each layer from the solver's segment currents, with the sign-off's
sheet and via resistances. M6 takes 41% of the loss, M8 22%, V6 10%, M9 8%, V7 and V8 7%
each, and M7 6%. Inside the group area the current enters the pins through 336 V6 cuts. The
largest M6 currents, about 2 mA, sit next to the middle of each pin. Filler cells in the
channels near the middle of the column read 2.9% themselves, so the top's own grid adds to
it. In the group's own run, with its pins as ideal sources, its drop is 0.37%.

This run does not fix it. The grid change that it calls for is more M7 straps over the groups,
where the current enters the pins, and a denser M8 and M9 mesh.

Gate-level simulation
---------------------

Every test fails from random starts seed1 and seed2, on both the synthesized and the final
netlist, and passes from all ones and from seed3::

    [2000] %Error: service_group.sv:254: Assertion failed in
    froghopper_tsr_tb.dut.u_u_group_0.a_bus_idle_in_sweep: 'assert' failed.

The group's assertions wait for a first reset (``reset_seen``). From a random start, the core
reset synchronizer and the spine's two reset stages hold arbitrary values, which reach the
group as a short low pulse and a release before the real reset arrives. That arms the
assertion while the top's bus registers still hold random values. The specification asks for
``rst_n`` low for at least eight cycles, and the group's reset is low for at least that long
after a real one. The assertion is to wait for such a reset. The partition's own run passes
the same tests from the same starts.

Own checks
----------

All passed on the rebuilt layouts:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - partition floorplan, scan and SLVT (``make checks``)
     - pass, 20 chains of 268 to 269 flops
   * - top floorplan, channels, chains and SLVT (``make checks-top``)
     - pass, channels 5.93 to 5.98 um, 16 top chains of 171 to 178 flops, SLVT 11.4%
   * - scan shift of both final netlists
     - pass, 20 chains in the partition, 176 at the top (45,823 flops)
   * - four-state reset of both final netlists
     - pass, 5 control outputs of the partition and 31 of the top known from their edge
   * - header latency
     - pass, 8 cycles, equal in all eight groups
   * - clock trees (``make clock-check``)
     - pass, group offsets -17.7 to +1.2 ps at SS and -9.0 to +6.4 ps at FF, bridge -5.9 and
       -11.7 ps, limit 48.8 ps
   * - flat timing, every group, both modes, SS and FF
     - pass, setup +26.4 ps at SS, hold +7.6 ps at FF, skew at the bridge -23.5 ps (SS) and
       -25.4 ps (FF)

The skew at the bridge reads about 15 ps larger in flat timing than in the clock tree check.
The flat run reads the sign-off's extraction and takes the late arrival, while the clock tree
check reads the flow's extraction and takes the middle of the early and late arrivals. Both
are within the limit. We did not reconcile them further.

The budget table (Partition port budgets against flat timing) was written again from this run's flat summaries. No port group misses,
so the budget revision has nothing to move yet.
