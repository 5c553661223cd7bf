Froghopper-TSR release 1.0
==========================

Release 1.0 is the transport stream router hardened in ASAP7 at 1.024 GHz: the top level
``froghopper_tsr`` and the partition ``service_group``, placed eight times, with 48 SRAM macros.
It is signed off by one ``make signoff`` from a clean clone (run 17, commit 49bee67), which gave
SIGNOFF PASS at both levels with every own check passing. The release commit, 073bbde, adds documents only
to that commit and carries the tag ``v1.0``. ``make signoff`` and ``make handoff`` from a clean
clone of 073bbde (run 18) gave the same verdicts and figures, and the sign-off there also
compared the locked limits and run 17's recorded figures.

Contents
--------

- The RTL (frozen at cebba87, with the one later change listed in the plan), the reference model
  and the top-level testbench with its thirteen tests.
- Constraints of both levels in the functional and the shift mode, with the partition's port
  budgets after their one revision (run 16).
- Synthesis, floorplan, power grid, placement, scan, clock tree, routing and ECO scripts of both
  levels, driven by make, with the tool commands in ``tools/``.
- The sign-off configuration of both levels and the specification's limits, the project's own
  checks and their bad inputs.
- The hand-off views, built by ``make handoff`` from the final databases and read back: GDS,
  LEF, Liberty at SS, TT and FF, netlists with and without fill and taps, SPEF at each corner and
  SDC of each mode (Hand-off to chip integration).
- The plan, the interface specification, the design review, the budget table, the integration
  notes and the run records.

Results of run 17
-----------------

.. list-table::
   :header-rows: 1

   * - check
     - partition
     - top
   * - sign-off
     - SIGNOFF PASS, 27 checks
     - SIGNOFF PASS, 28 checks
   * - setup at SS / hold at FF
     - +25.6 / +2.1 ps
     - +31.4 / +9.0 ps
   * - power (assumed macro power)
     - 41.4 mW
     - 339.2 mW with eight groups
   * - static drop, VDD / VSS
     - 0.34% / 0.34%
     - 1.87% / 2.35%
   * - mutants caught, all / control
     - 30 of 30 / 20 of 20
     - 30 of 30 / 18 of 20
   * - line / branch coverage
     - 100% / 100%
     - 99.8% / 99.5%
   * - cells, final
     - 25,204
     - 14,422

Flat timing of both levels with all eight groups passed at SS and FF in both modes: setup +27.3
ps at SS, hold +22.9 ps at SS and +3.3 ps at FF. The static drop of the two levels adds to 2.21%
on VDD and 2.69% on VSS against 3%. The scan shift simulation through all 176 chains, the
four-state reset simulation of both levels, the header latency (8 cycles in every group), the
floorplan, scan and SLVT checks of both levels and the clock tree check all passed.

Open items
----------

``signoff/pending`` is empty. These are thin, estimated or unchecked:

- Hold at FF is thin in the partition: +2.1 ps from ``scan_in[0]`` and +3.4 ps on the SRAM write
  data of bank 3, which flat timing reads at +3.3 ps. The second path ends on a macro with a
  typical-only view and a 10% derate.
- The sign-off's extraction puts the top's clk registers about 33 ps later at SS than the flow's
  own, and clock nets carry about 14% more capacitance there; the cause is not found. The timing
  views are written on the flow's extraction, while the hand-off SPEF is the sign-off's.
- Every figure that passes through an SRAM, and the power and drop figures, rest on the
  fakeram's typical-only timing and the assumed 2 and 3.5 mW per macro.
- The bench runs 53 s at the top and 55 s at the partition, against the sign-off's aim of 40 s,
  because ``enqueue_count`` must link 4,100 packets. CI was last measured at 17 minutes before
  that test was added.
- Two mutants survive at the top: the local-access decode of group 7's ring stop, and the high
  half of an event counter, which moves only after 65,536 events.
- DRC ran on the windows that the sign-off drew (392 of the top's 1,960, 44 of the partition's
  216). No other draw was run.
- ``.ci/run`` has not been timed with the longer bench; the estimate is 18 to 18.5 minutes.
