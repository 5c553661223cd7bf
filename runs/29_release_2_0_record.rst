Release 2.0 with spare cells, and its recorded sign-off
=======================================================

Release 2.0 lays out release 1.2's change folded into the RTL (run 28) with spare cells in both
levels (Froghopper-TSR plan, section Spare cells). Three layouts led to the one recorded here;
each reached GDS in about 3 minutes.

Spare flops on the tree
-----------------------

The first layout put 35 groups in the partition and 20 at the top, inserted after global
placement, with the spare flops on ``clk`` before the clock tree was built. The tree builder
then built a different partition tree: its mean at FF fell from 158.8 to 153.6 ps, the planned
capture and macro offsets came out at 21.3 and 14.3 ps in place of 30.4 and 21.9, hold repair
at the tree took 712 buffers against 419, and the final setup at SS was -1.2 ps (``scan_in[10]``
to ``u_bus.beat_data[105]``, after the hold ECO) against +21.6 ps without spares. Leaving the
spare flops' clock pins open during the tree, or tied, changed it as well. The flow now takes the
spare flops out while the tree is built and puts them back afterwards, each on its nearest leaf.
The groups also went in at the end of detailed placement with every other cell locked, so that
no register moves for them, and coverage groups were added for the reach (review cases 39 to
44).

.. list-table:: flow figures at the final stage, on the flow's extraction
   :header-rows: 1

   * - figure
     - partition, no spares
     - partition, spares
     - top, no spares
     - top, spares
   * - setup SS / hold FF
     - +21.6 / +9.2 ps
     - +27.5 / +9.1 ps
     - +32.1 / +10.2 ps
     - +89.5 / +10.3 ps
   * - hold buffers
     - 463
     - 475
     - 1,831
     - 1,891
   * - tree mean and skew at FF
     - 153.2 / 47.7 ps
     - 153.5 / 48.4 ps
     - 334.5 / 58.5 ps
     - 332.6 / 67.1 ps

The top's figures with spares also hold the new partition's views, which moved its timing-driven
placement: the top built without its own spares on the same partition gave the same tree and
+69.1 / +10.1 ps, so its own spares cost nothing measurable.

Flat hold at the groups' outputs
--------------------------------

Flat timing of the second layout on the flow's extraction passed, with hold at FF +0.1 ps at the
egress outputs of ``u_group_4`` and ``u_group_5``, where the top's own timing read +10.2 ps. The
paths are the same; the budget's reference differs. The top's constraints count the output
delay from the register nearest the top's mean clock arrival (352.0 ps at FF), and flat timing
from the register nearest the chip's mean, which the groups' registers set (361.9 ps). The top's
ECO stage now brings the groups' egress outputs to 20 ps of hold at FF in place of 10. The scan
outputs that the groups' last flops drive then came out worst (+3.8 ps) for the same reason and
joined them. The third layout added 144 buffers there and gave flat hold +9.1 ps at FF.

Sign-off with ``--record``
--------------------------

``make signoff SIGNOFF_FLAGS=--record`` then ran on that third layout in the project's checkout
(commit 95a09f4, 8 layout threads, sign-off ``-j 8``, 51 minutes with the layout already built)
and wrote the figures now in ``runs/signoff.csv``. Every own check passed.

::

    SIGNOFF PASS service_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS froghopper_tsr: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    PASS spare check: 37 groups of 16 cells, ... every register within 30 um of a spare flop
    PASS spare check: 25 groups of 16 cells, ... (2 groups on aclk, 23 groups on clk), ... within 60 um
    latency: PASS, at most 12 cycles and equal in all 8 groups
    func SS setup: WNS +27.5 ps    func FF hold: WNS +9.1 ps    flat timing: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - partition, 1.1 (run 20)
     - partition, 2.0
     - top, 1.1 (run 20)
     - top, 2.0
   * - setup SS / hold FF, sign-off
     - +21.4 / +8.7 ps
     - +30.1 / +9.0 ps
     - +52.4 / +10.6 ps
     - +94.3 / +10.3 ps (+10.1 at TT)
   * - cells, final (spares among them)
     - 22,277
     - 22,823 (592)
     - 12,494
     - 13,235 (400)
   * - cell area, utilization
     - 3,900.0 um2
     - 4,005.9 um2, 59.1%
     - 1,818.4 um2
     - 1,919.1 um2
   * - SLVT share, final netlist
     - 8.1%
     - 7.9%
     - 3.6%
     - 2.4%
   * - hold buffers
     - 565
     - 475
     - 1,432
     - 1,891
   * - power (assumed macro power)
     - 41.5 mW
     - 41.9 mW
     - 339.9 mW
     - 342.6 mW
   * - static drop VDD / VSS
     - 0.37 / 0.25%
     - 0.32 / 0.29%
     - 1.87 / 2.36%
     - 1.89 / 2.38%
   * - mutants caught, all / control
     - 30 / 20 of 30 / 20
     - 30 / 20 of 30 / 20
     - 30 / 19 of 30 / 20
     - 30 / 20 of 30 / 20
   * - planted faults caught
     -
     - 7 of 7
     -
     -

Flat timing over both levels passed in both modes at SS and FF: setup +27.5 ps at SS, hold
+12.9 ps at SS and +9.1 ps at FF. The worst flat setup path lies inside ``u_group_2``, from the
ring stop's ``rate_q`` of channel 16 to the pacer's token count (a carry chain of nine majority
cells and an AO33 tree), the partition's own worst path in the flow, which the partition's
sign-off reads at +30.1 ps.

Against the targets of this release: partition setup +30.1 ps (at least +21.4) is met; flat
setup +27.5 ps misses +33.3, and its cause is the token path above. Hold at FF is +9.0 ps in the
partition (at least +8.7) and +9.1 ps flat (at least +8.6); the top's +10.3 ps (+10.1 ps at TT) lies
under release 1.1's +10.6 ps, above its 10 ps repair margin. Hold buffers are 475 in the partition (at most
565). At the top they are 1,891 against 1,432, by class: ingress data 786 (527), bridge and ring
master 381 (220), other 496 (281; 144 of them the output buffers above), scan 166 (331), port
inputs 62 (56). The ingress and bridge classes follow the top's tree, whose ``clk`` registers
arrive at 332.6 ps at FF against 298.9 in release 1.1, with ``aclk`` matched to them at 339.5
against 286.8 (run 28). The header latency is 8 cycles in every group.
