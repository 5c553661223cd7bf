Release 2.0 from a clean clone
==============================

``make signoff`` and then ``make handoff`` ran in a fresh clone of commit e7afb84, which holds
the figures that run 29 recorded, with an empty build folder, beside the project's checkout so
that the sign-off compared the locked limits, without ``--record``: 8 layout threads, sign-off
with ``-j 8``, from 12:41 to 13:42 (61 minutes for both).

::

    SIGNOFF PASS service_group: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS froghopper_tsr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    PASS spare check: 37 groups of 16 cells, ... every register within 30 um of a spare flop
    PASS spare check: 25 groups of 16 cells, ... every register within 60 um of a spare flop
    latency: PASS, at most 12 cycles and equal in all 8 groups
    func SS setup: WNS +27.5 ps    func FF hold: WNS +9.1 ps    flat timing: PASS
    make signoff exit 0
    make handoff exit 0

Both levels' final DEFs have the same bytes as run 29's, the ``record`` check passed at both
levels against run 29's figures, and every own check passed with run 29's figures (hold
buffers 475 and 1,891, SLVT share of the final netlists 7.9% and 2.4%). ``make handoff`` wrote
and read back 26 views, the two spare-cell lists among them.

``.ci/run`` passed 7 of 7 steps in 720 s (12 minutes) in a fresh clone of commit 29353ac with an
empty ``HOME``, while the top's sign-off of this run was still running beside it. 29353ac adds
records and documents to e7afb84 and drops four hooks of release 1.2's ECO from ``tools/``, which
nothing on main calls; no layout ran on it besides CI's partition flow through placement.

::

    === function froghopper_tsr: pass (591 s)
    === function service_group: pass (135 s)
    === partition flow, equivalence and floorplan checks: pass (47 s)
    === early service_group: pass (54 s)
    === top synthesis: pass (1 s)
    === early froghopper_tsr: pass (27 s)
    7 passed, 0 failed
