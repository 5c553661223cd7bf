Release run of 1.1
==================

``make signoff`` and then ``make handoff`` ran in a fresh clone of the release commit a348084
(tag ``v1.1``) with an empty build folder, from 17:42 to 18:41 (56 minutes, 6 layout threads,
sign-off with ``-j 8``), beside the project's usual checkout so that the sign-off compared the
locked limits. It ran without ``--record``, so its ``record`` check compared every recorded
figure with those of run 20.

::

    SIGNOFF PASS service_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS froghopper_tsr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing: PASS
    latency: PASS, at most 12 cycles and equal in all 8 groups
    build/service_group/6_final.v: 565 hold buffers in 379 chains
    build/froghopper_tsr/6_final.v: 1432 hold buffers in 906 chains
    make signoff exit 0, 3336 s
    make handoff exit 0, 175 s

Against run 20 the ``record`` check passed at both levels, and every figure quoted in the release
notes came out the same: partition +21.4 / +8.7 ps, top +52.4 / +10.6 ps, flat setup +33.3 ps at
SS and hold +8.6 ps at FF, power 41.5 and 339.9 mW, static drop 0.37% and 2.36% at worst. The run
shows no difference from the closing run, and nothing follows from it.

Not run here: ``.ci/run`` (run 20 timed it on the commit before), and a second draw of DRC
windows.
