Release 1.2's change folded into the RTL, without spare cells
=============================================================

The first layout of release 2.0's RTL (commit 80302fc, ``PCR_OFFSET`` folded in with the count
plus offset as one register stage) ran both levels to GDS with 8 layout threads in 5 minutes,
before the spare cells existed. The sign-off then ran on each level with ``-j 6`` (partition 18
minutes, top 46), with the records of release 1.1 still in ``runs/signoff.csv``.

::

    SIGNOFF FAIL service_group (not signed off): 28 passed; failed: record
        fail setup_slack_ns: 0.042469, recorded as 0.021391 (within 0.0195)
        fail wire_length_um: 2.1922e+05, recorded as 2.0431e+05 (within 4.09e+03)
    SIGNOFF FAIL froghopper_tsr (not signed off): 28 passed; failed: levels, record
        fail cell_area_um2: 1902.6, recorded as 1818.4 (within 36.4)

Every check but ``record`` passed, and ``levels`` failed at the top only because the
partition's run had. The folded change needs no ECO stages: the one-stage 32-bit add is not
among the worst paths, and the partition's setup at SS rose to +42.5 ps against +21.4 ps in
release 1.1 and +12.3 ps in release 1.2. The top's mutant check still had its survivor in the
high half of ``PORT0_STRAY_BEATS``; the bench's ``counter_carry`` test came after this run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 20)
     - this run
   * - partition setup SS / hold FF, sign-off
     - +21.4 / +8.7 ps
     - +42.5 / +9.3 ps
   * - partition cells, final / SLVT share of the final netlist
     - 22,277 / 8.1%
     - 22,104 / 9.6%
   * - top cells, final / SLVT share
     - 12,494 / 3.6%
     - 12,930 / 2.6%
   * - flat setup SS / hold FF
     - +33.3 / +8.6 ps
     - +19.2 / +3.5 ps
   * - hold buffers, partition / top
     - 565 / 1,432
     - 463 / 1,831

The SLVT shares of release 1.1 and 1.2 were measured here on each level's final netlist, rebuilt
from commit 3915948 (release 1.1's layout, 22,277 and 12,494 cells as in run 20, and release
1.2's ECO'd partition): 8.1% and 8.0% in the partition, 3.6% at the top in both. The 12.4% that
release 1.1 gave came from the placed partition, and 1.2's 8.0% from the ECO's database.

The flat setup was an ingress path of the top, which holds two hold buffers at each end, and
flat hold was the groups' egress outputs at FF. Both follow the top's clock tree, whose
registers arrive 34 ps later at FF than in release 1.1 (334.5 against 298.9 ps), with the
groups balanced closer to them (offsets 3.5 to 19.3 ps against 2.7 to 29.6). The top's RTL and
scripts are release 1.1's, so the tree changed with the partition's new timing views; what in
the tree builder moved it was not traced. The hold buffers into the ingress registers rose
from 527 to 776 and those into the bridge and ring master from 220 to 283 with it.

The flow's extraction gave the same flat figures as the sign-off's (+3.5 ps at FF on both),
so later layouts were judged on it before a sign-off.
