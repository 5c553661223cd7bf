Placement of service_group
==========================

Placement buffers the ports, runs timing-driven global placement at a density of 0.68,
stitches the 20 scan chains by location, then repairs and legalizes. Timing is read at SS with
ideal clocks, placement parasitics, 5% OCV (10% on the fakerams), 30 ps of uncertainty and the
scan flops and clock gates in place.

Taps under the keep-out
-----------------------

The first run stopped at the placement check after legalization: 14 taps and end caps lay
under a placement blockage. The blockage under each macro's halo reached 1.08 um below the
macro, where tapcell had kept its rows and taps. As with the grid, the south halo went to 0.

The reset feed-through
----------------------

The worst path then ran from ``rst_n`` to ``eg_valid``, which the RTL gates by the reset. It
crosses the whole partition, west pin to east pin, in the time that the two port budgets leave
it::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: eg_valid (output port clocked by clk)
                      300.0  300.0 v input external delay
                             434.3   data arrival time
                     -520.0  426.6   output external delay
                              -7.7   slack (VIOLATED)

The top needs about 140 ps for ``rst_n`` (tap register, buffer, a short wire and a margin for
the clock offset between the levels), so its budget went from 300 to 250 ps. The egress budget
is bound by the chip's own 440 ps and stays.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - rst_n budget, ps
     - WNS, ps
     - TNS, ps
     - worst end
   * - first
     - first lint-clean RTL, 403-row outline
     - 300
     - -7.7
     - -10.7
     - eg_valid (from rst_n)
   * - second
     - later RTL, frozen 406-row outline
     - 300
     - -10.9
     - -18.3
     - eg_valid (from rst_n)
   * - third
     - same
     - 250
     - +14.0
     - 0.0
     - u_pacer.tokens[352]
   * - fourth
     - RTL with the egress and buffer manager changes
     - 250
     - +34.5
     - 0.0
     - u_pacer.tokens[237]

The fourth run is the state that CI repeats: 16,856 standard cells (16,112 without buffers and
ties), 2,951 um2 of cells, 55.3% utilization with the macros, SLVT 7.3% of cells, global
placement overflow 0.099. All chains hold 217 or 218 flops. Setup repair in the third run
rebuilt 194 cones of logic, which the equivalence check still proved in 21 s.

Worst paths now
---------------

The placed design meets the clock, and these are the paths nearest to the limit in the third
and fourth runs. Each is one cycle of deep arithmetic that the clock tree, routing and
extraction will still cost time:

- ``u_ring.g_channel[9].rate_q[0]`` to ``u_pacer.tokens[237]``, +34.5 ps (fourth run), and
  ``u_pacer.tokens[336]`` to ``u_pacer.tokens[352]``, +14.0 ps (third run): the token update
  adds the rate, clamps to the depth and subtracts the packet cost in one cycle, through about
  24 cells of carry and select logic.
- ``u_table.entry_7[31]`` to ``u_manager.count[48]``, +35.3 ps (fourth run): the hit entry's
  channel selects that channel's count, which is compared with its cap and incremented in the
  same cycle.
- ``u_egress.u_pcr.residence[3]`` to ``u_egress.u_pcr.nine[34]``, +15.9 ps (third run): the
  product 9d of the PCR correction is formed in one stage.

Not checked here: hold, clock skew and everything after the clock tree. Slack rests on
estimated wires.
