Channels per service group
==========================

The specification sizes the partition by ``CHANNELS`` (12 to 24), chosen at the first
synthesis so that a group comes nearest 23,000 cells as placed. We synthesized and placed
``service_group`` at each end and two middle values, in a scratch copy of the RTL with only
``CHANNELS`` changed. Each outline followed its own synthesized area at 54% and 1.5 to 1, in
whole rows and sites, and every other setting was the flow's own.

Placed cells are standard cells in the placed DEF, taps and end caps left out, as in the
sign-off's ``placed_cells`` figure. Slack is at SS with ideal clocks and placement
parasitics, with the scan flops and clock gates in place. Setup TNS was 0.0 in all four runs.

.. list-table::
   :header-rows: 1

   * - CHANNELS
     - synthesized cells
     - synthesized cell area, um2
     - core, um (rows x sites)
     - placed cells
     - placed cell area, um2
     - utilization with macros
     - placed WNS, ps
   * - 12
     - 13,372
     - 2,175.8
     - 160.00 x 106.65 (395 x 2,963)
     - 14,388
     - 2,537.6
     - 56.8%
     - +24.4
   * - 16
     - 15,604
     - 2,515.8
     - 162.81 x 108.54 (402 x 3,015)
     - 16,823
     - 2,945.5
     - 57.1%
     - +38.3
   * - 20
     - 17,693
     - 2,850.2
     - 165.67 x 110.43 (409 x 3,068)
     - 19,241
     - 3,332.3
     - 57.3%
     - +23.0
   * - 24
     - 19,668
     - 3,166.1
     - 168.10 x 112.05 (415 x 3,113)
     - 21,269
     - 3,688.8
     - 57.6%
     - +38.2

A channel costs about 525 synthesized and 575 placed cells. Even at 24 channels the group
stays 1,731 cells short of the estimate, so ``CHANNELS`` is now 24, the top of the range. The
taps would change the choice if they were counted: 24 channels place 3,486 of them, and 20
channels with theirs (about 3,456) would come to 22,697, nearer 23,000. We kept to the
sign-off's definition.

Frozen outline
--------------

The partition's outline was taken again from the synthesized area at 24 channels: 3,166.1
um2 of cells and 7,022.4 um2 of macro footprints over 54% gives 415 rows by 3,113 sites
(168.10 x 112.05 um, 54.1%). The die is 170.26 x 114.21 um with the 1.08 um margin. The six
macros, the ring pins and the chains fit as before, and the floorplan check passes on it.

Rerun at 24 channels
--------------------

The partition flow in its own build folder, on the committed RTL with ``CHANNELS = 24``, gave
the same figures as the scratch run: 21,269 placed cells, 3,688.8 um2, 57.6% with the
macros, SLVT 10.2% of cells, global placement overflow 0.0998, 20 chains of 268 or 269 of the
5,374 scan flops, WNS +38.2 ps and TNS 0.0 at SS. The equivalence check proved the placed
netlist equal to the RTL. The paths nearest the limit are the same arithmetic as at 16
channels::

    u_egress.u_pcr.residence[3]          -> u_egress.u_pcr.nine[34]       38.2   slack (MET)
    u_egress.u_pcr.nine[2]               -> u_egress.u_pcr.fraction[6]    40.8   slack (MET)
    u_ring.g_channel[17].rate_q[0]       -> u_pacer.tokens[424]           40.9   slack (MET)
    u_pacer.tokens[484]                  -> u_pacer.tokens[493]           44.2   slack (MET)

No RTL path is too deep at placement. The PCR product 9d (one stage) and the token update
(rate added, clamped to the depth and the packet cost taken off in one cycle) are the first
to watch once the clock tree and extraction take their share.

Not checked here: hold, the clock tree, routing and anything after placement. The cell
counts of the other values of ``CHANNELS`` come from one run each.
