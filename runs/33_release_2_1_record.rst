Release 2.1 sign-off on run 29's build
======================================

``make eco-signoff`` ran on the build of run 29 (release 2.0, its results as recorded) with the
ECO stage of run 32: the stage, the partition's and the top's ECO sign-off with ``-j 8``, and
every own check on the chip with the ECO'd groups, from 16:43 to 17:38.

::

    SIGNOFF PASS service_group_eco: 31 passed; not applicable: antenna, rebuilt, levels
    FAIL  record       15 of 18 items passed
            fail cell_area_um2: 1919.1, recorded as 1818.4 (within 36.4)
            fail setup_slack_ns: 0.094279, recorded as 0.045155 (within 0.0195)
            fail wire_length_um: 3.0501e+05, recorded as 3.5484e+05 (within 7.1e+03)
    SIGNOFF FAIL froghopper_tsr_eco (not signed off): 30 passed; failed: record
    PASS spare check: 26 spares taken as listed, the other 566 with inputs tied, ...
    PASS mask diff: 10 masks differ (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6), no layer below M1,
         no cell and no placed instance
    top layout: release 2.0's
    flat timing: PASS

The top's ECO configuration failed only its ``record`` check. ``runs/signoff.csv`` still held
release 1.2's figures for ``froghopper_tsr_eco``, and release 2.1's top is release 2.0's, which
has more cell area, less wire and more setup slack than release 1.2's. A run with ``--only
placement,slack,routing,record --record`` wrote the three figures that had moved (with four more
of those checks) and changed nothing else. The partition's ECO figures lay within 2% of release
1.2's recorded ones and were left.

.. list-table::
   :header-rows: 1

   * - figure
     - partition 2.0 (run 29)
     - partition 2.1
     - top 2.0 (run 29)
     - top 2.1
   * - setup SS / hold FF
     - +30.1 / +9.0 ps
     - +30.1 / +9.1 ps
     - +94.3 / +10.3 ps
     - +94.3 / +10.3 ps
   * - flat setup SS / hold SS / hold FF
     - +27.5 / +12.9 / +9.1 ps
     - +27.5 / +12.9 / +7.4 ps
     -
     -
   * - power, static drop (worse rail)
     - 41.9 mW, 0.32%
     - 41.9 mW, 0.32%
     - 342.6 mW, 2.38%
     - 342.7 mW, 2.38%
   * - bench, faults, mutants, coverage
     - pass, 7 of 7, 30/20, 100%
     - pass, 10 of 10, 30/20, 100%
     - pass, 30/20
     - pass, 30/20

Flat hold at FF fell from +9.1 to +7.4 ps, on the top's ``scan_out[167]`` from
``u_ingress_0.beat_data[19]``, a path that the ECO does not touch. The top's output budgets in
flat timing count from the register that the sign-off's constraint helper finds nearest the
chip's mean clock arrival: ``u_group_1``'s ``u_ring.enqueued[142]`` here, ``u_group_3``'s
``u_pacer.tokens[289]`` in run 29. Release 2.0's worst flat hold (``u_group_7``, bus register to
``u_table.data_6[25]``, +9.1 ps) is no longer the worst.

Beside the run, the mutant check of the ECO configuration ran twice more with other draws
(``--seed 2``, ``--seed 3``, 53 and 52 mutants). Both passed the bars with five and four
survivors, all in release 2.0's logic (the bus register's header decode, the release and take
counts' reset, a cap compare, ``beat_q``, a link, a channel compare, a token reset constant and
the PCR split valid). None of the three draws placed a mutant in the null logic. The survivors
have no better test yet.

The mask comparison shows the ECO's cost: 10 masks. M1 gains 35 shapes, which lie over existing
ones and leave its geometry unchanged. V5 and M6 only lose area (4.06 um2 of M6): the router
took parts of the PID registers' ``QN`` runs off M6.
