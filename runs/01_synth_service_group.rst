First synthesis of service_group
================================

This run fixed the partition's outline. Synthesis ran at SS with LVT, RVT and SLVT cells, LVT
flip-flops, kept registers and inferred clock gates on ``ICGx1_ASAP7_75t_R``, on the RTL as it
stood when it first passed lint. It gave 16,702 standard cells (16,681 without buffers and
ties), 4,798 registers and 496 clock gates, with SLVT at 5.2% of cells against the limit of
25%. By the synthesis estimate the clock was missed by 38 ps, on the path from ``rst_n`` to
``eg_valid``. The tool's own lines are among the log excerpts kept with the tools.

The area that synthesis reports counts the macros by their Liberty area (6,879.7 um2), not by
their footprint. The first outline was taken from that figure and came out 1.4% small. We
redid it from the footprints before anything else used it:

.. list-table::
   :header-rows: 1

   * - figure
     - first outline
     - frozen outline
   * - cells, um2
     - 2,553.3 (wrong split)
     - 2,696.0
   * - macros, um2
     - 7,022.4
     - 7,022.4
   * - core at 54%, um
     - 163.19 x 108.81 (403 rows)
     - 164.43 x 109.62 (406 rows, 3,045 sites)
   * - utilization of the first netlist
     - 54.7%
     - 53.9%

The estimate's worst path is the feed-through from ``rst_n`` to ``eg_valid``, which the RTL
gates by reset. With ``rst_n`` at 430 ps and the egress outputs at 520 ps it had no time of its
own. The reset budget went to 300 ps, and later to 250 ps (see the placement record).

Not checked here: timing beyond the synthesis estimate.
