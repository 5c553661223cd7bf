Release 2.2 laid out
====================

Both levels were laid out from release 2.2's RTL (release 2.1's null packets folded in, and a
port's request at its last beat), with 4 layout threads, and signed off with ``-j 8``, the
partition before the top. Three builds were needed.

Top placement stopped at the spare check
----------------------------------------

::

    Error: detail_place.tcl, 22 spares: 1 registers lie beyond the planned reach of 58.0 um
    after 5 coverage groups, u_spine.u_tap_2.fields\[41\]$_DFF_P_ by 0.2 um

The new netlist placed a tap register 0.2 um beyond the reach that the five coverage groups of
release 2.0 gave. The plan sizes the coverage groups as the fewest that meet the reach, so the
top now has six (416 spare cells), and placement went on.

SRAM clocks too far ahead at SS
-------------------------------

The partition then passed the sign-off (+31.4 ps setup at SS, +8.3 ps hold at FF), but the own
clock tree check failed at SS:

::

    FAIL service_group slow macro u_banks.g_bank[0].u_sram.u_macro/clk: clk 187.6 ps, 60.9 ps
         ahead of the registers' mean 248.5 ps, allowed 0 to 48.8 ps
    (bank 1 61.1 ps, bank 2 58.2 ps; 30.0, 30.2 and 27.7 ps at FF)

The clock schedule feeds each macro's leaf from a buffer further up the tree, climbing while the
macro would still arrive later than 40 ps ahead of the mean at FF. With the new tree, banks 0 to
2 climbed four levels where release 2.0's macros had climbed three, and the upper stages are
about twice as slow at SS as at FF. Tries, each judged at the tree stage and then at the check:

.. list-table::
   :header-rows: 1

   * - try
     - banks 0 to 2 at FF (tree stage)
     - result
   * - at most three levels up, for every macro
     - 28.5 to 32.6 ps
     - not kept: the three banks stay far ahead, and a level count cannot tell the macros apart
   * - take a level back while the lead at SS, estimated before routing, is over 40 ps
     - 28.5 to 32.6 ps (one level back)
     - check passed at 47.3 to 47.5 ps at SS, 1.3 ps inside the limit
   * - the same at 35 ps
     - the same levels
     - not laid out
   * - the same at 30 ps (kept)
     - two levels back
     - 10.9 to 13.7 ps at SS, 3.4 to 6.2 ps at FF

The estimate read 12 to 15 ps below the routed figure for these banks, so the limit is 30 ps
(``flow/service_group/cts.tcl``, ``limit_clock_lead`` in ``flow/lib/clocked.tcl``). The sign-off
of the first layout's top was stopped during DRC, since the partition was to change.

The kept layout (run 36)
------------------------

::

    FAIL  record       15 of 17 items passed
            fail listed: 1 figures are not in runs/signoff.csv: bench_cycles_per_packet_one_link
            fail bench_cycles: 25159, recorded as 18101 (within 362)
    SIGNOFF FAIL service_group (not signed off): 29 passed; failed: record
    FAIL  levels       0 of 1 items passed
            fail service_group: build/signoff/service_group/report.json says FAIL
    FAIL  record       13 of 18 items passed
            fail bench_cycles: 25159, recorded as 18101 (within 362)
            fail excepted_endpoints: 1190, recorded as 1186 (within 0.02)
            fail setup_slack_ns: 0.065704, recorded as 0.094279 (within 0.0195)
            fail wire_length_um: 3.622e+05, recorded as 3.0501e+05 (within 6.1e+03)
    SIGNOFF FAIL froghopper_tsr (not signed off): 29 passed; failed: levels, record
    flat timing: PASS
    (every own check passed)

Every check of both levels passed but ``record``, whose figures had moved with the new bench
(the lone phase of ``workload``) and, at the top, with the new layout, and ``levels``, which
follows the partition's verdict. Runs with ``--only bench,record --record`` (partition) and
``--only bench,slack,routing,exceptions,record --record`` (top) wrote the new figures. The
clean-clone run 37 then signs off with them.

.. list-table::
   :header-rows: 1

   * - figure
     - release 2.1 (runs 29, 33)
     - release 2.2 (run 36)
   * - partition setup SS / hold FF
     - +30.1 / +9.1 ps
     - +31.5 / +9.0 ps
   * - top setup SS / hold FF
     - +94.3 / +10.3 ps
     - +65.7 / +8.3 ps (``eg3_ready`` into ``u_group_3``)
   * - flat setup SS / hold FF
     - +27.5 / +7.4 ps
     - +26.9 / +4.4 ps (``ing0_data[72]`` into ``u_ingress_0.beat_data[72]``)
   * - hold buffers, partition / top
     - 475 / 1,891
     - 578 / 1,609
   * - SLVT share, partition / top
     - 7.9% / 2.4%
     - 6.9% / 3.7%
   * - static drop VDD, VSS (partition + top)
     - 0.32 + 1.89%, 0.29 + 2.38%
     - 0.46 + 1.89%, 0.25 + 2.38%
   * - power, group / top
     - 41.9 / 342.7 mW
     - 41.9 / 343.3 mW
   * - SRAM clocks ahead of the mean, SS
     - 22 to 38 ps (run 19)
     - 10.9 to 32.4 ps
   * - bus cycles a packet, one link / both
     - 13 / 12
     - 12.000 / 12.000

The pin placer spreads the pins along their edges from the netlist, so 239 of the partition's
367 pins (all but the ring pins, which a script places) and 858 of the top's 1,077 moved along
their edges. Nothing else at the ports changed. The worst flat hold moved to the top's ingress
inputs, whose budget counts from the chip's mean clock arrival; the partition's own hold margin
is unchanged. The top's mutant check left survivor 92 (the ring stop's local access in group 7,
unreachable from the ports), 19 of 20 in control logic.
