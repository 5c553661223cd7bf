Release run
===========

``make signoff`` and then ``make handoff`` ran in a fresh clone of the release commit 073bbde
(tag ``v1.0``) with an empty build folder, from 02:37 to 04:40 (123 minutes, 6 layout threads,
sign-off with ``-j 8``). The clone lay beside the project's usual checkout, so the sign-off
compared the locked limits this time, and it ran without ``--record``, so its ``record`` check
compared every recorded figure with those of run 17.

::

    SIGNOFF PASS service_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS froghopper_tsr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    flat timing: PASS
    latency: PASS, at most 12 cycles and equal in all 8 groups
    make signoff exit 0
    make handoff exit 0

Against run 17 the two added checks passed at both levels (``lock`` and ``record``), and every
figure quoted in the release note came out the same: partition +25.6 / +2.1 ps, top +31.4 /
+9.0 ps, flat setup +27.3 ps at SS and hold +3.3 ps at FF, static drop 0.34% in the partition
and 2.35% at the top. ``make handoff`` wrote and read back all 24 views of its manifest. The
run therefore shows no difference from the closing run, and nothing follows from it.

Not run here: ``.ci/run``, whose time with the longer bench has not been measured on this
machine (an estimate of 18 to 18.5 minutes against the 20 aimed at rests on the bench's added
time), and a second draw of DRC windows.
