Flat timing of froghopper_tsr with all eight groups
===================================================

The sign-off times each level on its own, the top with the partition's Liberty view. This run
times both levels as one design. The top's final netlist and the partition's final netlist are
linked, so every ``u_group_N`` holds the routed partition, and each instance reads the
partition's extracted parasitics under its own path. The top's mode constraints are read with
propagated clocks. The fakerams get 10% derates as in the partition's constraints, because the
top's constraints name no macros. There is one session for each mode and corner (``make
flat-timing``, four threads each). Each session writes ``build/flat/MODE_CORNER/summary.tsv``,
the worst setup and hold paths, and the skew between the bridge and the ring master.

Inputs
------

The top was routed again at 16:36, after the sign-off had extracted its parasitics, and the
partition's sign-off folder still held the parasitics of the layout before its last route. We
copied a matching set to ``build/flat/inputs`` and gave it on the command line:

- top: the final netlist and the final stage's own extraction (19,827 nets)
- partition: the final netlist of 16:06 and the sign-off's extraction of that layout (26,047
  nets), from a partial sign-off run on the same layout

We also ran the functional SS session on the default inputs (the sign-off folders), for the
record below. It stops at the annotation check, as it should.

Every loaded net was annotated. The 368 drivers without parasitics drive nothing: unused
carry outputs (``CON``) of adder cells and the AXI address and ``prot`` bits that the bridge
does not read.

Results
-------

Slack in ps. The skew at the bridge is the mean rising arrival of ``aclk`` at the bridge's 171
flops less that of ``clk`` at the ring master's 207 flops.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - skew at the bridge
   * - func
     - SS
     - -4.3
     - -4.3
     - +21.8
     - -25.7 (aclk 437.2 to 505.9, clk 454.5 to 535.5)
   * - func
     - FF
     - +258.0
     - 0.0
     - +9.2
     - -30.8 (aclk 250.1 to 292.1, clk 276.0 to 326.7)
   * - shift
     - SS
     - +6,506.1
     - 0.0
     - +21.8
     - -25.7
   * - shift
     - FF
     - +6,710.9
     - 0.0
     - +9.2
     - -30.8

The check fails on one functional SS path, from ``u_bridge.request`` (``aclk``) to
``u_ring_master.command_data[29]`` (``clk``), with a slack of -4.3 ps. The report's lines are
kept in ``tools/logs/flat_timing.txt``. The session printed::

    func slow setup: worst -4.3 total -4.3 failing endpoints 1
    func slow hold: worst 21.8 total 0.0 failing endpoints 0
    func slow aclk at the bridge 437.2 to 505.9, mean 472.4; clk at the ring master 454.5 to 535.5, mean 498.2; skew -25.7

The path lies inside the top and crosses from ``aclk`` to ``clk``. Its launch clock arrives
38 ps after its capture clock, and 13 hold buffers on the path add 432 ps. The top's own
final stage reports the same figure (``6_final slow setup: worst -4.3``), so flat timing does not
cause it. Hold from the bridge to the ring master is +88.1 ps at FF at worst, so some of the
padding can go. That fix belongs to the top's layout and was not made here.

No port group of the eight partitions fails at either corner. The budget table (Partition port
budgets against flat timing) lists every group and instance. These are the worst rows:

.. list-table::
   :header-rows: 1

   * - group
     - budget, ps
     - worst flat slack, ps
     - instance, corner, check
   * - ``eg_ready`` in
     - 520 / 0
     - +18.8
     - ``u_group_7``, SS, setup
   * - ``eg_ready`` in
     - 520 / 0
     - +24.9
     - ``u_group_6``, FF, hold
   * - ``egress`` out
     - 520 / 0
     - +44.0
     - ``u_group_0``, FF, hold
   * - ``egress`` out
     - 520 / 0
     - +106.8
     - ``u_group_6``, SS, setup
   * - ``scan`` in and out
     - 400 / 0
     - +33.5
     - ``u_group_1``, FF, hold

The one budget revision starts from this run. It is later work and has not been made.

The check fails on bad inputs
-----------------------------

``make test-flat-timing`` runs the functional SS session on bad inputs, with results in
``build/flat_tests``. All nine cases gave the expected result:

.. list-table::
   :header-rows: 1

   * - case
     - input
     - result
   * - missing SPEF
     - ``tests/cases/flat_missing_spef.tcl`` takes ``u_group_5`` out of the parasitics
     - stopped: ``u_group_5 has no parasitics``
   * - missing file
     - no top SPEF
     - stopped: ``FLAT_TOP_SPEF: cannot read ...``
   * - unlinked instance
     - an empty partition netlist
     - stopped: ``froghopper_tsr does not link``
   * - SPEF of the wrong design
     - the top's SPEF read into every group
     - stopped by the timer's SPEF reader
   * - truncated SPEF
     - the partition's SPEF cut after 20,000 nets
     - stopped: 48,376 loaded drivers without parasitics
   * - unparsed summary
     - ``tests/cases/flat_summary_unparsed.tsv``
     - check fails: ``unparsed line``
   * - delay on one pin path
     - ``tests/cases/flat_pin_delay.tcl``: ten times the delay of the cells that take
       ``u_group_4/eg_ready``
     - the run ends, ``u_group_4`` ``eg_ready`` setup slack is -324.4, the check fails

On the default inputs the functional SS session stopped at the annotation check, with 4,266
loaded drivers unannotated and 6,475 in part, because the sign-off folders hold parasitics of
earlier layouts than the final netlists::

    annotation: 4644 unannotated drivers, 4266 of them loaded, 6475 partial

Weaknesses and what was not checked
-----------------------------------

- The check fails today on the functional SS path above. The delay case therefore fails the
  check for both reasons. Only its port row (-324.4 against +25.7 before) shows that the
  added delay is what it catches.
- The top's port budgets count from ``at_mean_arrival``. In the flat design it takes the mean
  over every register, the groups' included (clk 473.8 ps at SS), while the top's own run
  takes its own registers only. Top port paths can differ a little between the two runs.
- A group's figure is the worst path through its pins. A ring path shows twice, as
  ``ring_out`` of one group and ``ring_in`` of the next. The table does not say how the slack
  divides between top and partition. The revision has to work that out from the paths.
- ASAP7 has one RC set, so SS and FF read the same parasitics. Crosstalk is not timed.
- The fakeram derate comes from the script, not from the top's constraints.
- The sign-off's own extraction of the current top was not used (see Inputs). The top's
  sign-off run was still going, and we did not extract the top again ourselves.
- An unloaded driver without parasitics is allowed. A loaded one stops the run.
