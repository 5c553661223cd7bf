Release 1.2 rebuilt on the replacement machine
==============================================

The machine that ran run 26 was replaced after it, and its build folders went with it. ``make
signoff`` and then ``make handoff`` ran again in a fresh clone of release 1.2's commit 3915948
(tag ``v1.2``) with an empty build folder, from 05:44 to 07:45 (8 layout threads, sign-off with
``-j 8``), beside the project's usual checkout so that the sign-off compared the locked limits,
without ``--record``. The tools report the versions listed in the tools' README.

::

    SIGNOFF PASS service_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS froghopper_tsr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS service_group_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS froghopper_tsr_eco: 31 passed; not applicable: antenna, rebuilt, faults
    top layout: release 1.1's
    make signoff exit 0, 7077 s
    make handoff exit 0, 87 s

The verdicts, the ``record`` checks (17 and 18 figures of the ECO configurations), the goals (6
of 6 at the partition, ``nets_rerouted = 1651``) and every figure in run 26's before-and-after
table came out the same, among them: partition +21.4 / +8.7 ps and +12.3 / +9.0 ps, top +52.4
/ +10.6 ps and +45.2 / +10.6 ps, power 41.54 and 41.74 mW per group, 339.92 and 341.57 mW at the
top; flat func setup at SS +33.3 and +11.6 ps, hold at FF +8.6 and +8.7 ps, both modes passing;
scan 176 chains of at most 269 and 300 flops; header latency 8 cycles; ``u_group_0`` 29.4 and
29.8 ps late at SS against 48.8 ps; hold buffers 565 and 606 in the partition, 1,432 at the
top. The log shows each layout stage of release 1.1 once, and in release 1.2's folder only the
ECO and the stages after it (the partition's final netlist, GDS and views, the top's GDS), each
once; ``make handoff`` ran no layout stage.

Hand-off views, release 1.1 against 1.2
---------------------------------------

The checksums of the two manifests (``build/handoff/manifest.txt`` and
``build/eco/build/handoff/manifest.txt``), 24 views each:

.. list-table::
   :header-rows: 1

   * - level
     - same bytes
     - different bytes
   * - ``service_group``
     - abstract
     - timing views at SS, TT and FF, GDS, both netlists, SPEF of every corner; SDC of both
       modes, which differ only in the register named as ``-reference_pin`` of the 728 port
       delays (``u_manager.next_slot[105]`` in place of ``next_slot[379]``, the register
       nearest the tree's mean arrival, which moved from 267.88 to 268.21 ps at SS)
   * - ``froghopper_tsr``
     - abstract, both netlists, SDC of both modes
     - timing views at SS, TT and FF, GDS; SPEF of every corner, which differs only in its
       date line

The hand-off notes said that the partition's SDC was unchanged; they now give the reference
pin, and that the top's SPEF differs in its date.

``.ci/run``
-----------

A first try of ``.ci/run`` in a fresh clone of 3915948 ran under ``env -i`` with only ``HOME``,
``PATH`` and ``TERM`` set, which also dropped the machine's ``FLOW_HOME``: the four steps that
read the platform's files failed with ``cannot read /platforms/asap7/...``, and the run ended
``5 passed, 4 failed``. CI keeps the machine's environment and gives an empty ``HOME``; the run
with only ``HOME`` set to an empty folder is below.

::

    === function froghopper_tsr: pass (574 s)
    === function service_group: pass (130 s)
    === release 1.2 sources: pass (1 s)
    === function service_group_eco: pass (33 s)
    === partition flow, equivalence and floorplan checks: pass (38 s)
    === early service_group: pass (53 s)
    === top synthesis: pass (1 s)
    === early froghopper_tsr: pass (29 s)
    9 passed, 0 failed
    729 s, exit 0

It ran after the sign-off, alone on the machine, in a fresh clone of 3915948 with an empty
``HOME``: 12 minutes against the 20 aimed at.

Not run here
------------

- DRC ran on the windows that the sign-off drew, as in every run.
- The GDS files of the two releases were compared by checksum only.
