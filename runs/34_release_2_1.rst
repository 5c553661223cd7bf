Release 2.1 from a clean clone
==============================

``make signoff`` and then ``make handoff`` ran in a fresh clone of commit 5d0432e, which holds
the figures that run 33 recorded, with an empty build folder, beside the project's checkout so
that the sign-off compared the locked limits, without ``--record``: 8 layout threads, sign-off
with ``-j 8``, from 17:58 to 20:17 (139 minutes for both). It built and signed off release 2.0,
ran release 2.0's own checks, then built the patched copy, ran the ECO stage on release 2.0's
routed partition, signed off both ECO configurations and ran the own checks on the chip with the
ECO'd groups.

::

    SIGNOFF PASS service_group: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS froghopper_tsr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    eco/build/service_group 6_eco_route_1: 37 s, 6_eco_route_2: 11 s, 6_eco_route_3: 3 s
    SIGNOFF PASS service_group_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS froghopper_tsr_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS spare check: 26 spares taken as listed, the other 566 with inputs tied, ...
    PASS mask diff: 10 masks differ (M2, V1, V2, M3, V3, M4, V4, M5, V5, M6), no layer below M1,
         no cell and no placed instance
    top layout: release 2.0's
    latency: PASS, at most 12 cycles and equal in all 8 groups
    flat timing: PASS
    make signoff exit 0
    make handoff exit 0

Release 2.0's final DEFs of both levels are the same bytes as run 29's, and the ECO's partition
DEF the same bytes as run 33's, so the ECO stage repeats exactly. The ``record`` check passed at
all four configurations. ``make handoff`` wrote and read back 26 views of release 2.0 in
``build/handoff`` and 26 of release 2.1 in ``build/eco/build/handoff``. Release 2.1's
partition spare list marks 26 spares taken, release 2.0's none. Of the top's views, the
netlists and abstract are release 2.0's bytes, the SPEF differs only in its date line, and the
timing views were written again with the ECO's groups.

``.ci/run`` passed 9 of 9 steps in 869 s (14.5 minutes) in a fresh clone of commit 5d0432e with
an empty ``HOME``, while this run's layout and release 2.0's partition sign-off ran beside it:

::

    === function froghopper_tsr: pass (670 s)
    === function service_group: pass (194 s)
    === release 2.1 sources: pass (1 s)
    === function service_group_eco: pass (40 s)
    === partition flow, equivalence and floorplan checks: pass (59 s)
    === early service_group: pass (61 s)
    === top synthesis: pass (1 s)
    === early froghopper_tsr: pass (37 s)
    9 passed, 0 failed

Not run here: ``make test-mask-diff`` (run on the working build, 10 of 10 cases as expected),
and ``make test-checks`` with the spare check's ECO cases, which CI runs.
