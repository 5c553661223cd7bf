Flat hold on the ingress inputs and the groups' clock balance
=============================================================

Flat timing of run 14 missed hold at FF by 9.1 ps (TNS -457 ps, 165 endpoints), in both modes,
on every path from ``ing0_data`` and ``ing1_data`` into the ingress beat registers::

    Startpoint: ing1_data[127] (input port clocked by clk)
    Endpoint: u_ingress_1.beat_data[127]$_DFF_P_
      287.6 ^ u_group_7/u_egress.eg_data[18]$_SDFFE_PP0P_/CLK   (reference, early)
      356.1 v u_ingress_1.beat_data[127]$_DFF_P_/D             (input buffer and 3 hold buffers)
      350.6 ^ u_ingress_1.beat_data[127]$_DFF_P_/CLK            (capture, late)
       -9.1   slack (VIOLATED)

The input budget counts from the register nearest the chip's mean clock arrival, which in the
flat design lies in ``u_group_7``. The top's own sign-off refers the same budget to an ingress
register, whose clock path is mostly shared with the capture, and passes at +8.3 ps.

Cause
-----

We timed run 14's flat design again at FF with the derates in place and with them set to 1, and
took each register's rising arrival midway between early and late (the sign-off's measure).

.. list-table::
   :header-rows: 1

   * - figure at FF
     - derated, ps
     - without derate, ps
   * - mean arrival over all registers (the budget reference)
     - 310.1
     - 309.7
   * - the top's 2,662 clk registers, mean
     - 325.9
     - 325.7
   * - the 256 ingress beat registers, mean
     - 329.3
     - 329.0
   * - groups' registers, mean, lowest and highest group
     - 293.4 (g1), 320.7 (g3)
     - 293.0, 320.3
   * - reference register, early / late
     - 287.6 / 332.5
     - 302.7 / 316.7
   * - capturing ingress register, early / late
     - 308.0 / 350.6
     - 324.2 / 333.9

The 63.0 ps between the reference's early and the capture's late arrival split as follows:

- 19.2 ps is the ingress branch sitting late: the capture register's midpoint (329.3) against
  the reference's (310.1). The groups, which hold 43,040 of the 45,702 registers, were 5 to 33 ps
  ahead of the top's registers, so the chip's mean sat 15.8 ps ahead of the top's.
- 43.8 ps is the spread between early and late on the clock paths that the two do not share
  (only the root and the first level of the tree are common). Of that, 11.9 ps remains without
  derate (early and late slews and edges), and 31.9 ps is the 5% derate.

In the top's own clock check the groups were 10 to 30 ps early at SS after routing, while at
the tree stage the builder had put them within 7 ps. The top's leaf nets routed slower than the
trunks to the groups against the estimate on M5.

Fix
---

The top's ECO stage (``flow/froghopper_tsr/eco.tcl``) now measures each group's clock pin plus
its view's insertion against the ingress registers on the routed extraction, at SS and FF, and
chains delay buffers after the group's leaf driver, each of the size that brings the group
nearest, until the mean of the two offsets is within 10 ps. Six groups took one buffer each.

.. list-table::
   :header-rows: 1

   * - flat, func
     - run 14
     - run 15
   * - setup SS, ps
     - +21.1
     - +19.9
   * - hold SS, ps
     - +20.7
     - +20.7
   * - hold FF, ps
     - -9.1 (165 endpoints)
     - -0.2 (1 endpoint)
   * - mean clock arrival at FF, ps
     - 310.1
     - 319.7

The top and the partition were extracted by the sign-off (``--only parasitics,slack``) for this
run; the partition was run 14's. Its layout was not signed off in full.

What this left open
-------------------

The flow's own extraction still placed the groups against the ingress registers within a few
ps at FF, while the sign-off's put the top's registers about 13 ps later. The sign-off sets the
kit's via resistances in ohms before it extracts; the flow's extraction took them in kohm,
so every via was a short. That, and the remaining 0.2 ps, led to run 16.

The arrivals at the groups' pins in this run (``runs/flat/15_group_clock_balance``) are the
basis of the one budget revision. They were measured in a session of their own on this run's
flat design, with the code that now forms the ARRIVALS section of ``scripts/flat_timing.tcl``.
The figures of ``scan_en``, which both modes hold by case analysis, were measured the same way
on run 14's layout with the layout constraints.
