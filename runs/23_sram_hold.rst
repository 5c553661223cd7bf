SRAM hold at FF
===============

The partition's six SRAMs run ahead of the registers' mean clock so that their inputs need
fewer hold buffers. The plan's budget aimed the macros 40 ps ahead, and they came out 6 to
18 ps ahead at FF. By the plan's own figures (28 ps of clock-to-output against about 74 ps
asked) that would still leave about 28 ps to pad on every bit, yet the write-data buffers fell
from 528 in run 17 to 12 in run 19. We timed every macro input to find out why.

The figures come from a session on the release 1.1 final database of the partition
(``6_final.odb``) with the FF extraction (``6_final.spef``, the one extraction that both corners
read). The session loads one corner: the FF Liberty of the three threshold flavours and the
macros' typical Liberty with its 10% cell derate. It reads the partition's constraints as the
flow does after the clock tree, with the clock propagated and the port budgets counted from the
mean. The registers' mean clock arrival reads 163.0 ps, as in run 19. The session's script is
not part of the repository.

Worst path per class
--------------------

The 700 macro inputs split into 640 write-data bits, 48 address bits and 12 enables (``we_in``
and ``ce_in``). Every launching register is a scan flop (``SDFHx1``). Times are in ps, with the
derates applied as in the check. The macro's clock is its late arrival, the register's its
early arrival.

.. list-table::
   :header-rows: 1

   * - term
     - write data
     - address
     - enables
   * - endpoint
     - ``u_table.g_way[1]`` ``wd_in[26]``
     - ``u_table.g_way[0]`` ``addr_in[1]``
     - ``u_table.g_way[0]`` ``we_in``
   * - launching register
     - ``u_ring.table_low[26]``, behind ``u_ring.u_gate_low``
     - ``u_bus.beat_hash[1]``, a bus capture register
     - ``u_table.way_7``
   * - clock at the macro pin
     - 162.10
     - 162.39
     - 162.39
   * - clock at the register
     - 150.78
     - 125.70
     - 153.65
   * - last common pin, early / late
     - ``clkbuf_2_0_0_clk/Y``, 80.51 / 92.40
     - ``clkbuf_4_0__f_clk/Y``, 102.25 / 117.90
     - ``clkbuf_2_0_0_clk/Y``, 80.51 / 92.40
   * - reconvergence credit
     - 11.89
     - 15.65
     - 11.89
   * - macro clock less register clock and credit
     - -0.57
     - 21.03
     - -3.16
   * - clock-to-output
     - 39.28
     - 39.01
     - 36.89
   * - data cells
     - 19.47 (``OAI22x1``)
     - 68.37 (``OA332x1``, ``OAI21x1``, two ``INVx1``)
     - 26.34 (``AO331x2``)
   * - data wires
     - 7.79
     - 5.50
     - 11.29
   * - hold buffers
     - none
     - none
     - none
   * - library hold
     - 50.00
     - 50.00
     - 50.00
   * - uncertainty
     - 8.00
     - 8.00
     - 8.00
   * - slack
     - 9.10
     - 33.85
     - 19.67
   * - slack with every derate at 1.0
     - 19.62
     - 43.14
     - 30.78

The worst write-data path, from the report:

::

   2.11  150.78 ^ u_ring.table_low[26]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
  39.28  190.06 ^ u_ring.table_low[26]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   0.25  190.31 ^ _20829_/A2 (OAI22x1_ASAP7_75t_SL)
  19.47  209.78 v _20829_/Y (OAI22x1_ASAP7_75t_SL)
   7.53  217.31 v u_table.g_way[1].u_sram.u_macro/wd_in[26] (fakeram_256x64)
  ...
  27.59  159.91 ^ macro_clock_5/Y (BUFx12_ASAP7_75t_L)
   2.19  162.10 ^ u_table.g_way[1].u_sram.u_macro/clk (fakeram_256x64)
   8.00  170.10   clock uncertainty
 -11.89  158.21   clock reconvergence pessimism
  50.00  208.21   library hold time
           9.10   slack (MET)

With every derate at 1.0 and both clocks taken midway between early and late, this path's
macro is 12.0 ps ahead of the mean and its register 1.1 ps behind it, so the macro leads by
13.1 ps. The check takes 12.5 ps of
that back. Of these, 7.0 ps is the 5% derate on the unshared clock net of the credit. The other
5.5 ps remains with every derate at 1.0, where the session still reads the register's clock
pin at 158.7 ps early and 169.4 ps late, since its early and late delay calculation loads the
same nets differently (21.2 against 23.0 fF on the pi model of ``clkbuf_1_0_0_clk``'s net).
The derate on the data path costs another 3.5 ps, which the derated clock-to-output and data
figures above already hold. Over all 700 inputs the clock takes back 5.0 to 16.0 ps of the
macro's lead.

Library hold and the macro derate
---------------------------------

Both macros' views give every input the same hold and setup tables, 2 by 2 over a related and
a constrained slew of 9 and 227 ps, with 0.050 ns in every entry, rise and fall. The hold is
therefore 50 ps flat and does not depend on slew, and the check reads 50.00 ps on all 700
inputs. The constraints derate the macros' cell delays by 10%, which falls on their own arcs
(``clk`` to ``rd_out``) and on no part of these checks: with it set to 1.0 no slack into a
macro moved by more than 0.001 ps.

Hold buffers and the smallest slacks
------------------------------------

No address or enable path passes a hold buffer. Of the write-data paths, 26 do, on 13 bits of
the table's write data (bits 0 to 6, 13 to 15, 17, 18 and 21) in both ways, with 23 buffers in
all. Twelve sit after the write mux, in pairs that feed both ways' ``wd_in[1]`` to
``wd_in[6]``, and are the 12 that run 19 counts as SRAM write data. The other 11 sit between
the launching register and the mux, so their chains end on the mux and the hold-buffer count
puts them under other. The buffered paths keep 19.5 to 41.2 ps. Without their buffers' delay
they would keep -8.8 to 2.9 ps, under the hold repair's margin, because the mux and its wires
give only 12.7 to 16.1 ps on bits 1 to 6 and 23.9 to 26.1 ps on the others.

The ten smallest slacks are all write data, and none passes a hold buffer:

.. list-table::
   :header-rows: 1

   * - slack (ps)
     - endpoint
     - launching register
   * - 9.11
     - ``u_table.g_way[1]`` ``wd_in[26]``
     - ``u_ring.table_low[26]``
   * - 9.44
     - ``u_table.g_way[0]`` ``wd_in[26]``
     - ``u_ring.table_low[26]``
   * - 9.53
     - ``u_table.g_way[0]`` ``wd_in[22]``
     - ``u_ring.table_low[22]``
   * - 9.64
     - ``u_table.g_way[1]`` ``wd_in[22]``
     - ``u_ring.table_low[22]``
   * - 11.75
     - ``u_table.g_way[0]`` ``wd_in[47]``
     - ``u_ring.table_high[15]``
   * - 11.80
     - ``u_table.g_way[1]`` ``wd_in[47]``
     - ``u_ring.table_high[15]``
   * - 11.97
     - ``u_table.g_way[1]`` ``wd_in[27]``
     - ``u_ring.table_low[27]``
   * - 12.09
     - ``u_banks.g_bank[1]`` ``wd_in[61]``
     - ``u_banks.write_data_q[61]``
   * - 12.21
     - ``u_table.g_way[0]`` ``wd_in[20]``
     - ``u_ring.table_low[20]``
   * - 12.28
     - ``u_table.g_way[0]`` ``wd_in[27]``
     - ``u_ring.table_low[27]``

Over the write-data bits, clock-to-output runs from 30.4 to 47.2 ps (36.8 at the median) and
the mux and its wires from 12.7 to 76.3 ps (34.8 at the median). Most bits pass one gate,
an ``OAI22`` in the table and an inverter in the banks. The median bit sees its macro 16.7 ps
ahead of its register after the credit and keeps 32.4 ps. Address and enables pass one to four
gates and keep at least 33.8 and 19.7 ps.

The derivation
--------------

The plan counted a register at the mean with 28 ps of clock-to-output and no logic, 16 ps of
derate and a lead of 40 ps. Each figure below is for the worst write-data bit.

.. list-table::
   :header-rows: 1

   * - term (ps)
     - plan before
     - measured (run 23)
   * - clock-to-output
     - 28
     - 39.3 (30.4 to 47.2 over write data)
   * - write mux and wires
     - not counted
     - 27.3 (12.7 at least)
   * - library hold
     - 50
     - 50, flat over slew
   * - uncertainty
     - 8
     - 8
   * - 10% derate on the macros
     - not named
     - 0, not in this check
   * - derate and early / late difference of the unshared clock, net of the credit
     - 16
     - 12.5 (5.0 to 16.0 over all inputs)
   * - macro's lead over the launching register
     - 40
     - 13.1 (macros 6.3 to 17.6 ahead of the mean)
   * - slack before padding
     - 28 - (50 + 8 + 16 - 40) = -6
     - 39.3 + 27.3 - (50 + 8 + 12.5 - 13.1) = 9.1

The lead is a third of the aim, but the clock-to-output is 11 ps longer than the plan took and
the write mux adds at least 13 ps and 35 ps at the median, which the plan did not count.
Together they cover the shortfall on all but 13 table bits, whose muxes and wires give 13 to
26 ps, and so 23 buffers suffice.

Shifting each macro's clock back by its lead on this layout, as if it ran at the mean as in run
17, puts 92 write-data inputs under 8 ps and 201 under 15 ps, and one enable under 15 ps. This
goes some way to explain run 17's 528 buffers, but it is an estimate on this layout, not a
timing of run 17's.

Not measured
------------

- SS. The setup that the lead costs into the macros and the paths out of them keep the figures
  of run 19.
- Run 17's layout, and the top level or flat timing.
- Why the session's early and late delay calculation loads the clock nets differently without
  derate. It was seen on the nets of the tree but not traced further.
- Which repair stage placed each of the 23 buffers.
- The macros' lead reads 6.3 to 17.6 ps here. Run 19's clock tree check read 5.9 ps for
  ``u_banks.g_bank[1]`` where this session reads 6.3 ps, and the difference was not traced.
