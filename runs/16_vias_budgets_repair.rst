Vias in the extraction, the budget revision and the top's repair buffers
=========================================================================

Run 15 left the flat design 0.2 ps short of hold at FF, and its two extractions disagreed: the
sign-off put the top's clk registers about 13 ps later at FF than the flow did. This run
carries four changes, each built at both levels from synthesis: the vias in the flow's
extraction, the one revision of the partition's budgets, the repair settings of the top, and a
balance of ``aclk`` in the ECO stage. The layouts were built at 8 threads and again at 6, which
gave the same stage reports. The sign-off ran its parasitics and slack checks on each level
(``--only parasitics,slack``), and the flat timing and clock tree checks ran on the result.

Vias
----

The sign-off sets the kit's via resistances on the cut layers (17.2 ohm on V1 to V3, 11.8 on
V4 and V5, 8.2 on V6 and V7, 6.3 on V8) before it extracts. The flow reads the same figures
from the platform's RC script, in kohm, and ``set_layer_rc -via`` leaves them unscaled on the
cut layers, where extraction reads ohms. Every via was therefore extracted as 0.0172 ohm. The
stage reports and the partition's timing views were optimistic on every path through a via
stack, most of all on clock leaves. ``time_extracted`` now scales the cut layers to ohms.

.. list-table::
   :header-rows: 1

   * - figure (own clock tree check)
     - run 14
     - run 16
   * - partition's mean register insertion, SS
     - 231.4 ps
     - 265.1 ps
   * - partition's mean register insertion, FF
     - 140.0 ps
     - 160.6 ps
   * - groups against the top's registers, SS
     - -30.2 to -9.9 ps
     - +5.0 to +16.3 ps
   * - groups against the top's registers, FF
     - -21.2 to +1.7 ps
     - -2.4 to +14.5 ps

With views that carry the true insertion, the tree builder placed the groups at or slightly
after the top's registers, so the ECO's group balance added no buffer in this run. ``aclk``
came out 5.2 ps ahead of the ring master at SS and 20.0 ps at FF, and the ECO now balances it
too: one buffer at its root, after which the bridge lies 9.6 ps after the ring master at SS and
11.2 ps ahead at FF.

Budget revision
---------------

The partition's budgets were revised once from the arrivals of run 15 (the table is in
Partition port budgets against flat timing, section Revision). The first build with them
failed setup at SS by 50.6 ps (TNS -79.8 ns), from ``scan_en`` into the clock gates' enables,
because ``scan_en`` had been given the scan inputs' 680 ps. It takes its own budget now, 400 ps
and 70 ps from its own arrivals. After that the partition closed with setup +22.1 ps at SS and
hold -1.4 ps at FF on ``scan_in[0]`` (-min -15 ps) in the flow's final report.

Repair
------

The top's repair buffers were classified by what triggered each, from the router's own repair
reports, on run 14's layout from the same placement.

.. list-table::
   :header-rows: 1

   * - trigger at global route (run 14)
     - buffers
     - needed by
   * - the router's noise cure for nets into or over the groups (RSZ-9972) and its long-wire cuts
     - 4,608
     - nothing: the sign-off checks no crosstalk
   * - margin on limits that routing may tighten (RSZ-9914)
     - 5
     - the slew limit
   * - slew, capacitance, fanout and wire length
     - 0
     - (worst slew 224 ps against 320 ps)

Hold repair also padded ends that already met its margin, 1,176 buffers on egress outputs and
266 on the groups' scan outputs at global route, where the sign-off then read at least 92.8 and
72.2 ps of hold. The top now turns the noise cure off, and hold repair at both levels pads only
the ends below its margin, which rose from 10 to 15 ps at global route so that it covers the
gap between the global-route estimate and the extraction.

.. list-table::
   :header-rows: 1

   * - top's cells
     - run 14
     - run 16
   * - after placement
     - 11,321
     - 11,054
   * - after the clock trees
     - 12,596 (1,399 hold buffers)
     - 12,941 (1,713 hold buffers)
   * - after global route
     - 19,123 (3,450 hold buffers)
     - 14,421 (3,180 hold buffers)
   * - final
     - 19,122
     - 14,422

The partition went from 24,863 to 25,204 cells, with 3,723 hold buffers against 2,834: its
budgets now carry real ``-min`` delays, among them -35 ps on ``eg_ready`` and -15 ps on the
scan inputs, and the 15 ps margin. The specification estimates the top at 10,600 cells. Synthesis
gives it 7,234, and the difference lies in the spine's repeaters (about 1,600 for 172 bits to
eight taps over 420 um), the ring's (about 600), 779 port buffers, 223 clock buffers and 3,180
hold buffers, of which about 1,100 are on the 262 ingress inputs. Their budget's ``-min`` of 0
counts from a register whose clock path shares only the root with the ingress registers, so the
5% derate on the rest costs about 32 ps there.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 14
     - run 16
   * - partition, sign-off setup / hold
     - +30.5 / +9.2 ps
     - +25.6 / +2.1 ps
   * - top, sign-off setup / hold
     - +8.7 / +8.3 ps
     - +31.4 / +9.0 ps
   * - flat func, setup SS
     - +21.1 ps
     - +27.3 ps
   * - flat func, hold SS / FF
     - +20.7 / -9.1 ps
     - +22.9 / +3.3 ps
   * - flat shift, hold FF
     - -9.1 ps
     - +3.3 ps

The worst flat hold path now lies inside every group, from ``u_banks.write_data_q[63]`` into the
SRAM of bank 3 (+3.3 ps, with the macro's 10% derate). The partition's own worst hold is +2.1 ps
at the sign-off, on the same kind of path.

Not run here: the rest of the sign-off at both levels, the simulation checks and the hand-off.
The closing run (run 17) does all of them on this layout.
