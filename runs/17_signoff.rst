Closing sign-off
================

``make signoff SIGNOFF_FLAGS=--record`` ran in a fresh clone of commit 49bee67 with an empty
build folder, from 00:35 to 02:32 (117 minutes, 6 layout threads, sign-off with ``-j 8``). It
rebuilt both levels from synthesis to GDS, the top's ECO stage included, signed off the
partition and then the top, and ran every own check. ``make handoff`` then ran on the same
build in 3 minutes and read every view back. The layouts are those of run 16.

::

    SIGNOFF PASS service_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS froghopper_tsr: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    flat timing: PASS
    latency: PASS, at most 12 cycles and equal in all 8 groups
    scan: 176 chains, 45823 flops, longest 269, shortest 171, 333 shift cycles at 10 ns
    scan: PASS
    reset: 31 control outputs, reset low for 8 edges, checked from edge 5 to 408
    reset: PASS

The clone lay outside the project's usual place, so the sign-off found no lock to compare
and gave ``lock`` as not applicable. The release run (run 18) is made where it can.

Results against run 14
----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 17
   * - partition setup / hold, sign-off
     - +30.5 / +9.2 ps
     - +25.6 / +2.1 ps
   * - top setup / hold, sign-off
     - +8.7 / +8.3 ps
     - +31.4 / +9.0 ps
   * - flat func, setup SS / hold SS / hold FF
     - +21.1 / +20.7 / -9.1 ps
     - +27.3 / +22.9 / +3.3 ps
   * - flat shift, hold FF
     - -9.1 ps
     - +3.3 ps
   * - flat egress setup at SS, worst group
     - +21.1 ps
     - +213.2 ps
   * - flat ``eg_ready`` hold at FF, worst group
     - +7.6 ps
     - +28.3 ps
   * - groups against the top's registers, SS (own check)
     - -30.2 to -9.9 ps
     - +5.0 to +16.3 ps
   * - bridge against the ring master, SS / FF (own check)
     - -16.2 / -30.5 ps
     - +9.8 / -11.2 ps
   * - top's cells, final
     - 19,122
     - 14,422
   * - partition's cells, final
     - 24,863
     - 25,204
   * - power, partition / top with eight groups
     - 41.6 / 341.3 mW
     - 41.4 / 339.2 mW
   * - static drop, partition (both rails)
     - 0.37%
     - 0.34%
   * - static drop, top, VDD / VSS
     - 1.88% / 2.36%
     - 1.87% / 2.35%
   * - static drop per rail, both levels added, VDD / VSS
     - 2.25% / 2.73%
     - 2.21% / 2.69% (limit 3%)
   * - mutants caught, top, all / control
     - 29 of 30 / 18 of 20
     - 30 of 30 / 18 of 20
   * - mutants caught, partition
     - 30 of 30 / 20 of 20
     - 30 of 30 / 20 of 20
   * - coverage, top / partition
     - 99.8 and 99.5% / 100 and 100%
     - 99.8 and 99.5% / 100 and 100%
   * - DRC windows run, top / partition
     - 392 of 1,960 / 44 of 216
     - 392 of 1,960 / 44 of 216

The partition reports one figure of static drop for both rails, so the sums take it on each.
Both ``SLVT`` shares passed (partition 12.4% as placed, top 3.0% final), and the channels
between groups are 5.93 to 5.98 um.

What is thin or unchecked
-------------------------

- The partition's worst hold at FF is +2.1 ps, from ``scan_in[0]`` (whose ``-min`` is -15 ps)
  into a channel register's scan input. Next is +3.4 ps from ``u_banks.write_data_q[63]`` into
  the SRAM of bank 3, which flat timing reads at +3.3 ps in every group. The macro carries a 10%
  derate on a typical-only view.
- The sign-off's extraction still puts the top's clk registers about 33 ps later at SS than the
  flow's own, with the vias now alike in both. Clock nets carry about 14% more capacitance in the
  sign-off's SPEF. The cause is not found. The ECO's balance and the timing views use the flow's
  extraction, and flat timing and the sign-off the sign-off's.
- The bench takes 53 s at the top and 55 s at the partition against the sign-off's aim of
  40 s, because of ``enqueue_count``.
- DRC ran on the windows the sign-off drew, 392 of the top's 1,960; no other draw was run.
