Closing sign-off of release 1.1
===============================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit a6e3756, beside the
project's usual checkout so that the sign-off compared the locked limits, with an empty build
folder, from 16:26 to 17:27 (61 minutes, 6 layout threads, sign-off with ``-j 8``). It rebuilt
both levels from synthesis to GDS, both ECO stages included, signed off the partition and then
the top, and ran every own check. ``make handoff`` then ran on the same build in 3 minutes and
wrote and read back all 24 views of its manifest. The layouts are those of run 19, which was
built at 8 threads: the final stage reports and the hold-buffer counts came out the same.

::

    SIGNOFF PASS service_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS froghopper_tsr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing: PASS
    latency: PASS, at most 12 cycles and equal in all 8 groups
    scan: 176 chains, 45823 flops, longest 269, shortest 171, 333 shift cycles at 10 ns
    build/service_group/6_final.v: 565 hold buffers in 379 chains
    build/froghopper_tsr/6_final.v: 1432 hold buffers in 906 chains
    make signoff exit 0, 3659 s
    make handoff exit 0, 173 s

``--record`` renewed ``runs/signoff.csv``, so ``record`` was not applicable here. Against run
17's record the partition's cell area fell by 5.5% and the top's by 7.6%, and the wire length
grew by 7.4% in the partition and 11.4% at the top, where the clock trunks now route at twice
the width.

Results against run 17
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 17
     - run 20
   * - partition setup / hold, sign-off
     - +25.6 / +2.1 ps
     - +21.4 / +8.7 ps
   * - top setup / hold, sign-off
     - +31.4 / +9.0 ps
     - +52.4 / +10.6 ps
   * - flat func, setup SS / hold SS / hold FF
     - +27.3 / +22.9 / +3.3 ps
     - +33.3 / +26.2 / +8.6 ps
   * - flat, ``aclk`` at the bridge less ``clk`` at the ring master, SS / FF
     - -22.8 / -37.4 ps
     - -0.1 / -17.6 ps
   * - groups against the top's registers, SS / FF (own check)
     - +5.0 to +16.3 ps / not recorded
     - +8.9 to +29.4 / +2.7 to +29.6 ps
   * - hold buffers, partition / top / chip
     - 3,723 / 3,180 / 32,964
     - 565 / 1,432 / 5,952
   * - cells, final, partition / top
     - 25,204 / 14,422
     - 22,277 / 12,494
   * - cell area, partition / top
     - 4,125.4 / 1,969.0 um2
     - 3,900.0 / 1,818.4 um2
   * - power, partition / top with eight groups
     - 41.4 / 339.2 mW
     - 41.5 / 339.9 mW
   * - leakage, partition
     - not recorded
     - 0.82 mW
   * - static drop, partition, VDD / VSS
     - 0.34% / 0.34%
     - 0.37% / 0.25%
   * - static drop, top, VDD / VSS
     - 1.87% / 2.35%
     - 1.87% / 2.36%
   * - mutants caught, top, all / control
     - 30 of 30 / 18 of 20
     - 30 of 30 / 19 of 20
   * - mutants caught, partition, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - bench time, RTL, partition / top
     - 55 / 53 s
     - 20 / 21 s

The power moves by less than 1 mW: in each group the macros' assumed 35.4 mW are 85% of the
figure, and the top's own cells are a small part of its 339.9 mW. The bench times come from
another machine than run 17's, so they do not compare.

CI
--

``.ci/run`` ran in a fresh clone of a6e3756 with an empty HOME, alone on the machine, and
passed 7 of 7 steps in 717 s (12 minutes)::

    === function froghopper_tsr: pass (595 s)
    === function service_group: pass (143 s)
    === partition flow, equivalence and floorplan checks: pass (40 s)
    === early service_group: pass (55 s)
    === top synthesis: pass (0 s)
    === early froghopper_tsr: pass (27 s)
    7 passed, 0 failed

The two function steps run side by side, so the top's mutants set the time.

Not run here: a second draw of DRC windows, and any analysis of crosstalk.
