First synthesis of froghopper_tsr
=================================

The top was synthesized at SS with ``service_group`` as a black box, against its functional
constraints. The first run missed aclk by 172 ps by the synthesis estimate, on the path from
``aresetn`` to ``s_axi_wready``.

The reset bound was written from the ports alone. Synthesis cuts a case analysis only at the
pin that it names, so it timed ``aresetn`` through the test-mode bypass of its synchronizer to
the reset-gated readies, a path that test_mode low cuts in functional operation. The bound now
ends at the first flop of each synchronizer, which is all that the reset reaches there, and the
clock is met with 18 ps to spare by the estimate.

.. list-table::
   :header-rows: 1

   * - figure
     - reset bound from the ports
     - bound to the synchronizers
   * - standard cells
     - 7,266
     - 7,194 (7,177 without buffers and ties)
   * - registers
     - 2,835
     - 2,835
   * - cell area, um2
     - 1,150.7
     - 1,146.6
   * - estimated slack, ps
     - -172 (aclk)
     - +18

SLVT is 0.1% of cells. The plan counts 10,600 cells for the top. The eight groups' pins are
timed by synthesis's own guesses until the block has its views.

Not checked: the top's layout, which waits for the partition's abstract.
