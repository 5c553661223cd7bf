Release run of 1.2
==================

``make signoff`` and then ``make handoff`` ran in a fresh clone of commit cf2860b, the fix of
run 25, with an empty build folder, from 03:31 to 05:25 (8 layout threads, sign-off with
``-j 8``), beside the project's usual checkout so that the sign-off compared the locked limits.
It ran without ``--record``, so each configuration's ``record`` check compared its figures with
those recorded in runs 20 and 24. One invocation rebuilt release 1.1 from the RTL, signed off
both levels with the own checks, applied the patch, ran the ECO on the rebuilt routed partition
and signed off both ECO configurations with the own checks on the ECO'd chip. The release
commit, 3915948 with the tag ``v1.2``, adds this record, run 25's and the documents to cf2860b.

::

    SIGNOFF PASS service_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS froghopper_tsr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS service_group_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS froghopper_tsr_eco: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff exit 0, 6759 s
    make handoff exit 0, 69 s

Every stage ran once: the log shows no layout stage of either release run a second time, and
``make handoff`` ran none, so the hand-off wrote the views of the signed-off databases. The
final DEF and netlist of both levels of release 1.1 and of the ECO'd partition have the same
bytes as those signed off in run 24 in the project's checkout, and the ECO's own check found the
top's layout to be release 1.1's. The ``record`` checks passed: 17 recorded figures of the
partition's ECO configuration and 18 of the top's, and the partition's ECO goals passed 6 of 6
(no base cell moved or resized, at most 600 cells added, nets rerouted recorded).

Every own check passed at both releases: flat timing at SS and FF in both modes, the scan shift
simulation through every chain, the four-state reset simulation of both levels, the header
latency (8 cycles in every group), the clock tree check, the floorplan, scan and SLVT checks of
both levels and the hold-buffer count by class.

Before and after
----------------

Release 1.1's column is run 20, whose figures this run gave again for release 1.1.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 20)
     - release 1.2 (run 26)
   * - sign-off, partition / top
     - PASS / PASS
     - PASS / PASS (``service_group_eco``, ``froghopper_tsr_eco``)
   * - partition cells added / removed / moved / resized
     -
     - 569 / 242 / 0 / 0 (estimate before the ECO: 485 and the clock gate's buffer,
       inverters and hold buffers; goal at most 600)
   * - nets rerouted, partition / top
     -
     - 1,651 / 0 (top layout the same bytes)
   * - partition setup at SS / hold at FF
     - +21.4 / +8.7 ps
     - +12.3 / +9.0 ps
   * - top setup at SS / hold at FF
     - +52.4 / +10.6 ps
     - +45.2 / +10.6 ps
   * - flat, func: setup at SS / hold at SS / hold at FF
     - +33.3 / +26.2 / +8.6 ps
     - +11.6 / +26.4 / +8.7 ps
   * - flat, shift mode at SS and FF
     - pass
     - pass
   * - partition cells, final / cell area
     - 22,277 / 3,900.0 um2
     - 22,604 / 3,964.9 um2
   * - hold buffers, partition / top
     - 565 / 1,432
     - 606 (in 402 chains) / 1,432
   * - power with the assumed macro power, partition / top with eight groups
     - 41.5 / 339.9 mW
     - 41.7 / 341.6 mW
   * - static drop, partition VDD / VSS
     - 0.37% / 0.25%
     - 0.45% / 0.25%
   * - static drop, top VDD / VSS
     - 1.87% / 2.36%
     - 1.88% / 2.37%
   * - static drop, both levels added, VDD / VSS (limit 3%)
     - 2.24% / 2.61%
     - 2.33% / 2.62%
   * - DRC in the sign-off's windows, partition / top
     - 0 / 0
     - 0 / 0
   * - line / branch coverage, partition
     - 100% / 100%
     - 100% / 100% (572 of 572 lines, 229 of 229 branches)
   * - line / branch coverage, top
     - 99.8% / 99.5%
     - 99.8% / 99.5%
   * - mutants caught, top, all / control
     - 100% / 95%
     - 100% / 95%
   * - scan: chains / flops / longest
     - 176 / 45,823 / 269
     - 176 / 46,807 / 300
   * - SLVT share, partition / top (limit 25%)
     - 12.4% / 3.6%
     - 8.0% / 3.6%
   * - group's mean clock insertion, SS / FF
     - 267.9 / 163.0 ps
     - 268.3 / 163.1 ps
   * - ``u_group_0`` clock late against the top, SS / FF (limit 48.8 ps)
     - 29.4 / 29.6 ps
     - 29.8 / 29.7 ps
   * - channels between partitions (limit 10 um)
     - 5.93 to 5.98 um
     - 5.93 to 5.98 um (the top is not laid out again)

The partition's SLVT share of release 1.2 is the project's own check on the ECO's tree; 1.1's
12.4% is the share as placed. Hold at FF is not below release 1.1's at any level or flat.

Timing views
------------

The sign-off's notes on closing were corrected after this run's version had been read: each
corner's timing view of a partition is to be written in a session of its own, since with
several corners loaded the fast view takes the slow delays. The Makefile already writes each
corner's view in its own session, from the level's SDC without its driving cells. In this run's
views of the ECO'd partition, the clock-to-output delay of ``eg_valid`` is 196.5 ps in the fast
view, 242.3 ps in the typical and 322.5 ps in the slow, so the fast view does not carry the slow
delays. ``signoff/pending`` has no ``tool:`` row to try again.

Not run here
------------

- ``.ci/run`` did not run on this commit; it passed 9 of 9 steps in 737 s on commit 8601c9c
  (run 24), and nothing it runs changed since but the Makefile's line of run 25.
- The hand-off manifests of the two releases were not compared view by view in this run.
- DRC ran on the windows that the sign-off drew, as in every run.
- This run's build folder and logs were lost when the machine was replaced after the run; its
  figures above were read from its logs and reports before that. Run 27 repeats it on the
  replacement machine.
