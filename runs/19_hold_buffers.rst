Hold buffers at their causes
============================

Release 1.0 carries 32,964 hold buffers over the chip, 15% of its final cells. This run traced
each of them to its cause in a rebuild of commit bf327da, changed the flow at each cause, and
built both levels from synthesis, in a build folder started empty, up to commit 75bf1ca.
Stages ran at 8 threads. The sign-off ran
its parasitics, electrical, slack and clocks checks on both levels, and every check on the
partition; the flat timing, clock tree, floorplan, scan and simulation checks ran on the
result. The RTL and the testbench did not change.

Classes
-------

``scripts/hold_buffers.py`` follows each chain of buffers named ``hold*`` from its driver to the
pins it ends on, and names the chain by the first class that one of its ends matches. The
rebuild of bf327da on this machine gave the same counts as run 18.

.. list-table::
   :header-rows: 1

   * - level
     - class
     - run 18
     - run 19
   * - partition
     - scan path, flop to ``SI``
     - 2,474
     - 54
   * - partition
     - SRAM write data (``wd_in``), address and control
     - 530
     - 12
   * - partition
     - ``bus_in`` and ``ring_in`` into ``u_bus`` and ``u_ring.in_q``
     - 587
     - 255
   * - partition
     - other
     - 132
     - 244
   * - partition
     - all
     - 3,723
     - 565
   * - top
     - ingress data into ``u_ingress_*.beat_data``
     - 1,138
     - 527
   * - top
     - scan paths, ``scan_in`` into groups, ``scan_out``
     - 696
     - 331
   * - top
     - egress outputs
     - 576
     - 17
   * - top
     - into the bridge and the ring master
     - 347
     - 220
   * - top
     - port inputs ahead of their buffers
     - 219
     - 56
   * - top
     - other
     - 204
     - 281
   * - top
     - all
     - 3,180
     - 1,432
   * - chip
     - eight groups and the top
     - 32,964
     - 5,952

Causes and fixes
----------------

Each fix and the figures behind it are derived in the plan (Froghopper-TSR plan, Clock
schedule and Hold repair). In short:

- Scan. With the chains stitched by location before the tree, 2,422 of the partition's
  scan links were under 15 ps of hold at FF once the tree was built (876 under 10 ps, 66
  missing, the worst by 11.9 ps), and hold repair padded every one under its 15 ps guard band.
  Stitched again after the tree in the order of a walk down it, 1,003 of 5,374 links cross
  leaves, 269 links are under 15 ps, 14 under 10 ps and 2 missing (-5.4 ps at worst). The top
  crosses leaves at 161 of 2,660 links. The partition's guard band is now 8 ps. The top keeps 15 ps, because its tap sets' links sit at 12 to 13 ps and
  its hold at FF must stay over run 17's +9.0 ps; 280 of its 331 remaining scan buffers are
  in the tap sets.
- SRAM write data. The macros' clock pins ran at the registers' mean against 50 ps of hold.
  They now run ahead by plan, 6 to 18 ps at FF (22 to 38 ps at SS).
- Bus and ring capture, and ingress. The capture registers run ahead of the mean, by about
  27 ps at FF in the partition and 30 ps at the top. The registers behind them then see that
  offset as a short path: the partition's other class rose from 132 to 244 and the top's from
  204 to 281 (222 of them into ``u_merge``).
- Egress outputs. The top balanced the groups against the views' latest register, 26 to 31 ps
  behind the partition's mean, so the groups' egress outputs were padded against a mean the
  balance had missed. The top now balances them against the partition's mean insertion behind
  a ``BUFx2``, at the tree, after global routing and in the ECO.
- ``aclk``. Of the 220 buffers left in this class, about 160 are on the AXI inputs, whose
  ``-min`` of 0 ps is the most that the limits allow, and 58 on the bridge's paths into the ring
  master, since ``aclk`` matched at SS comes out 17.6 ps early at FF.
- Guard band. Against the final extraction, hold at FF on the ends under 20 ps read, on the
  global-route estimate, 0.2 ps less at the median, 3.6 ps at the 1st percentile and 10.5 ps
  at worst in the partition (2,041 ends), and 0.3, 5.6 and 15.6 ps at the top (1,892 ends).
  The new ECO stage of each level mends the ends that the extraction puts under 9 ps
  (partition, 20 buffers) and 10 ps (top, 17 buffers).

The first ECO hold repair at the top used the repair command without ``-hold_missed_only`` and
put 1,279 buffers where five ends were under the margin. The ECO stages now place their own,
one at a time in front of the worst end.

Extraction
----------

The flow had extracted with the router's own extractor, which leaves out the rules' coupling to
wires two layers away. On run 17's layout that read the top's mean clk arrival 33.0 ps earlier
at SS and 27.8 ps at FF than the sign-off (512.4 against 545.4 ps, 317.8 against 345.6 ps),
while the partition agreed within 1.4 ps. Every routed stage is now extracted by OpenROAD in a
session of its own, as the sign-off does, and the top's clock trunks route at twice the width
and spacing. On this run's layouts:

.. list-table::
   :header-rows: 1

   * - mean clk arrival at the registers, SS / FF
     - router's extraction
     - flow (OpenROAD)
     - sign-off
   * - partition
     - 268.5 / 162.6 ps
     - 267.9 / 163.0 ps
     - 267.9 / 163.0 ps
   * - top
     - 474.8 / 290.8 ps
     - 482.7 / 298.9 ps
     - 482.7 / 298.9 ps

On the final top, OpenROAD's extraction gives the clock trunks 7 to 14% more capacitance than
the router's, the leaves up to 33% less, and the other nets 4% less. The flow's figures now
equal the sign-off's to 0.1 ps, within the 5 ps that the schedule needs.

Tried and not kept
------------------

- Late groups fed from higher up the tree at the clock tree stage. The top's trunks are chains
  of repeaters, so feeding a leaf from higher up kept the wire and lengthened the upper nets:
  every group came out later.
- ``aclk`` matched to ``clk`` at FF in place of SS. The bridge class fell from 220 to 170, but
  the groups' egress took 101 more and the ECO stage 54: 1,438 against 1,432 in all.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 19
   * - partition cells after placement / tree / final
     - 20,673 / 23,333 / 25,204
     - 20,673 / 22,225 / 22,277
   * - top cells after placement / tree / final
     - 11,054 / 12,941 / 14,422
     - 11,216 / 11,859 / 12,494
   * - chip cells, final
     - 216,054
     - 190,710
   * - partition setup / hold, sign-off
     - +25.6 / +2.1 ps
     - +21.4 / +8.7 ps
   * - top setup / hold, sign-off
     - +31.4 / +9.0 ps
     - +52.4 / +10.6 ps
   * - flat func, setup SS / hold FF
     - +27.3 / +3.3 ps
     - +33.3 / +8.6 ps
   * - groups against the top's registers, SS / FF (own check)
     - +5.0 to +16.3 ps / not recorded
     - +8.9 to +29.4 / +2.7 to +29.6 ps
   * - SRAM clock pins ahead of the registers' mean, FF (own check)
     - 0 ps by plan
     - 5.9 to 17.6 ps

Run 17's cells after placement and the tree come from the rebuild of bf327da. Cells count
every instance but taps, fillers, macros and groups. The partition's full sign-off gave every
check but ``record`` a pass, with 28 passed: its cell area fell from 4,125.4 to 3,900.0 um2
(-5.5%) and its wire length grew from 190,285 to 204,308 um (+7.4%), both outside the 2% that
run 17's record allows. Its power came out at 41.5 mW against 41.4 mW, since the macros' assumed
35.4 mW dominate it, and its static drop at 0.37% against 0.34%. The top's power follows from
the closing sign-off (run 20).

Not run here: the top's full sign-off and ``.ci/run``, which the closing run covers.
