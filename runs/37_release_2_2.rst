Release 2.2 from a clean clone
==============================

``make signoff`` and then ``make handoff`` ran in a fresh clone of commit 862e7e0, which holds
the figures that run 36 recorded, with an empty build folder, beside the project's checkout so
that the sign-off compared the locked limits, without ``--record``: 8 layout threads, sign-off
with ``-j 8``, from 06:02 to 07:13 (71 minutes for both, ``make handoff`` 48 s of it).

::

    SIGNOFF PASS service_group: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS froghopper_tsr: 31 passed; not applicable: frozen, antenna, rebuilt
    scan: PASS (20 chains, 5423 flops; 176 chains, 46217 flops)
    reset: PASS (both levels)
    latency: PASS, at most 12 cycles and equal in all 8 groups
    clock tree check: PASS (both levels, SS and FF)
    func SS setup: WNS +26.9 ps    func SS hold: WNS +8.9 ps
    func FF setup: WNS +260.5 ps   func FF hold: WNS +4.4 ps
    flat timing: PASS
    make signoff exit 0
    make handoff exit 0

The final DEFs of both levels are the same bytes as run 36's, so the layout repeats exactly, and
every figure of run 36 stands. The ``record`` check passed at both levels and ``levels`` at the
top. The top's ``faults`` check caught its three planted faults. The top's mutant check caught
30 of 30 and 20 of 20: mutant 92, which survived run 36 because its proof was undecided within
the check's minute, was proved equivalent here and redrawn. ``make handoff`` wrote and read back
26 views, listed in ``build/handoff/manifest.txt``.

Not run here: the top's clock tree with a 60 ps skew limit (planned in run 31, not part of this
release), and DRC beyond the sign-off's draw of windows (392 of the top's 1,960, 44 of the
partition's 216).
