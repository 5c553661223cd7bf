Release 2.3 from a clean clone
==============================

Release 2.3 adds the bench test ``master_time_reset`` to release 2.2 and changes no RTL and no
layout script. ``make signoff`` and then ``make handoff`` ran in a fresh clone of commit a191b1c,
which holds the test, with an empty build folder: 8 layout threads, sign-off with ``-j 8``, from
03:46 to 05:00 (74 minutes for both), with CI running beside it for its first 15 minutes.

::

    SIGNOFF PASS service_group: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS froghopper_tsr: 31 passed; not applicable: frozen, antenna, rebuilt
    scan: PASS (20 chains, 5423 flops; 176 chains, 46217 flops)
    reset: PASS (both levels)
    latency: PASS, at most 12 cycles and equal in all 8 groups
    clock tree check: PASS (both levels, SS and FF)
    func SS setup: WNS +26.9 ps    func SS hold: WNS +8.9 ps
    func FF setup: WNS +260.5 ps   func FF hold: WNS +4.4 ps
    make signoff exit 0
    make handoff exit 0

The final DEFs of both levels are the same bytes as run 38's, so every layout figure of runs 36
and 38 stands. The top's ``faults`` check planted four faults and caught each:

::

    master_time_step_not_reset: caught by bench:run/test=core_reset,master_time_reset:
        BENCH FAIL (6 errors), after: ERROR cycle 17305: master time, pulse at clk edge 1 of
        the fall: MASTER_TIME at the release read 1 (00000001, response 00), expected 0

The partition's ten faults were caught as before; its bench keeps ``core_reset`` alone, which
its faults name. The mutant checks caught 30 of 30 and 20 of 20 at both levels (mutant 92 of
the top proved equivalent this time, where run 38 left it undecided). The bench's runs took
33.9 s of simulation at the top and 35.2 s at the partition, so the sign-off made no note of
its 40 s; in CI, beside this run, they took 47 s and 50 s. ``make handoff`` wrote and read back
26 views.

Not run here: the items that release 2.2 lists as open, which this release does not touch.
