Early sign-off of the placed service_group
==========================================

The sign-off's early run held the placed DEF and both modes' constraints to the limits, under
a trial configuration outside the repository, since the project's own configuration for the
partition did not exist yet.

Its first run failed the sdc check: the partition's limits give no port budgets, so the
configuration has to state the project's own::

    fail input_delay/func: bus_abort, bus_data[0], bus_data[100] and 169 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.5] ns as written at SS)
    fail driver/func: bus_abort, bus_data[0], bus_data[100] and 246 more: driven by BUFx2_ASAP7_75t_R, and no [[timing.port]] gives its driver

With a ``[[timing.port]]`` entry for each port group (the budget table of the partition's
constraints), the driver and the load, the run passed all that an early run judges::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  placement    2 of 2 items passed, 6 s
    PASS  exceptions   3 of 3 items passed, 102 s
    PASS  constrained  19 of 19 items passed, 103 s
    PASS  sdc          20 of 20 items passed, 103 s
    SIGNOFF PARTIAL service_group (not signed off): 5 passed

The run took 1 min 45 s, on the 300 ps reset budget. It was repeated on the fourth placement
run with the 250 ps budget and gave the same verdict in 1 min 52 s, with 20,122 timed endpoints
and taps judged on all 16,856 cells.

Not run here: everything but lock, placement taps, exceptions, constrained and sdc, as an
early run leaves the rest out.
