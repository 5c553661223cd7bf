First release run of 1.2: make handoff lost the ECO's extraction
=================================================================

``make signoff`` and then ``make handoff`` ran in a fresh clone of commit aecc5a7 with an empty
build folder, beside the project's usual checkout so that the sign-off compared the locked
limits, at 8 layout threads and with the sign-off at ``-j 8``, without ``--record``. The sign-off
part passed whole. The hand-off failed.

::

    SIGNOFF PASS service_group: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS froghopper_tsr: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS service_group_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS froghopper_tsr_eco: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff exit 0, 6628 s
    cp: cannot stat 'build/eco/build/signoff/service_group/parasitics/SS.spef': No such file or directory
    make: *** [eco/eco.mk:121: eco-handoff] Error 2
    make handoff exit 2, 191 s

Every own check passed at both releases (flat timing, scan shift through all 176 chains, reset
simulation, header latency, clock tree, floorplan, scan and SLVT checks, hold-buffer counts),
and the ECO's own checks found the top's layout to be release 1.1's. The figures equal run 20's
for release 1.1 and run 24's for release 1.2, and both ``record`` checks passed: partition
+21.4 / +8.7 ps and +12.3 / +9.0 ps, top +52.4 / +10.6 ps and +45.2 / +10.6 ps, flat setup at SS
+33.3 and +11.6 ps, flat hold at FF +8.6 and +8.7 ps.

Cause
-----

The log of ``make eco`` shows release 1.1's partition and top built again from synthesis, after
both had been signed off, and ``make handoff`` built the top once more. That run's ECO stage
saw its inputs rebuilt, started its build folder again as a copy of release 1.1's and so deleted
the ECO's sign-off folders, whose extraction the ECO's hand-off copies. Every rebuilt layout came
out with the same bytes (both levels' final DEF and netlist, the ECO'd partition's DEF, netlist
and fast view), so nothing that was signed off changed.

make's own trace (``make -d``) in a scratch clone gave the reason as "unknown reasons", with every
prerequisite older than the netlist. It happened only once another recipe had run earlier in the
same invocation: ``make eco`` right after a fresh build, or after ``build/eco/src/applied`` was
deleted, rebuilt both levels; a second ``make eco`` and ``make final-service_group`` rebuilt
nothing. With ``.SECONDARY:`` taken out of the Makefile the same case rebuilt nothing, so every
target being secondary was the trigger. Marking the stamps alone not intermediate did not help.

Fix
---

The Makefile now makes no target intermediate (``.NOTINTERMEDIATE:`` with no prerequisites) in
place of making every target secondary, which also keeps every stage's result. In a scratch
clone of the fixed commit, a fresh build followed by ``make eco`` ran only the ECO's stages and
the flow's later stages in its folder, with the same bytes as before, and ``make handoff`` then
ran no layout stage and passed in 81 s. The sign-off extractions for that test were copied from
this run and run 24, since the scratch clone ran no sign-off. The release run follows as run 26
on the fixed commit.
