Floorplan and placement of froghopper_tsr
=========================================

The top is placed with the eight groups as hardened blocks, each read as the abstract and the
SS timing view written from the placed partition at 24 channels. Timing is at SS with ideal
clocks and placement parasitics. The group views have ideal clocks as well, so a group's
registers and the top's see one edge, which is what the top's tree will give once it reaches
each group's clock pin early by the group's insertion delay.

Outline
-------

The die is derived from the partition's abstract (170.26 x 114.21 um) and the strips of the
plan, each rounded to whole sites or rows:

.. list-table::
   :header-rows: 1

   * - part
     - size, um
   * - west strip
     - 20.03 (371 sites)
   * - group column
     - 170.26 wide, 8 x 114.21 tall
   * - channels between groups
     - 5.94 (22 rows), against the specification's 10
   * - east strip
     - 5.02 (93 sites)
   * - north and south strips
     - 8.10 (30 rows) each
   * - core
     - 195.32 x 971.46 (3,617 sites x 3,598 rows)
   * - die, with 1.08 um margins
     - 197.48 x 973.62

The plan's estimate of about 192 x 950 um was made at 16 channels. The groups stand R0 at
x = 21.11 um, ``u_group_0`` at y = 850.23 um down to ``u_group_7`` at y = 9.18 um. Each
tap register set is fenced in an 8.1 um band of the west strip beside its group, the ring
master in a 40 um band at mid-height west of the taps, and each ring end register in the
west 40 um of its end strip. ``clk`` and ``aclk`` enter side by side at mid-height. The
ingress pins take 120 um centred on them, the other control pins the 40 um north of these and
the top's own chains the 40 um south. Each group's chains and egress lie level with the
group. The grid has M1 and M2 rails, M5 and M6 straps in the strips, M7 straps over the
whole die that join the groups' M6 pins, and an M8 and M9 mesh at a 25 um pitch whose M9
straps are the supply pins.

Faults on the way
-----------------

- The stage check found the first flops of both reset synchronizers unconstrained. The bound
  from ``rst_n`` and ``aresetn`` had no start, because neither port had an input delay. Each
  now has a zero input delay on its own clock, in the top's constraints and in its shift
  constraints, and the bound holds with 920.8 ps to spare.
- The first floorplan stopped at its own check that every fence has members: the names were
  matched the wrong way round. The check that every top scan flop is clocked from ``clk`` or
  ``aclk`` was seen to stop, in a scratch session, on a flop whose clock pin was cut.
- The supply check found no terminal on VDD or VSS. The M9 straps, where the bumps land, are
  now the top's supply pins.
- The first placements left the tap registers up to 300 um from their groups and the ring end
  registers at mid-height. The placer ignores soft regions, and the scan swap makes the flops
  anew, so a fence drawn before it lost its members. The fences are now drawn after the swap.
- With the end registers under the groups' ring pins (x of about 160 um), the return hop to
  the ring master was 578 um long and missed by 711 ps. The end registers moved to the west
  end of their strips and the ring master was fenced at mid-height, so both long hops are
  about 480 um.
- Repeaters put in during global placement, and those of a single repair after it, were
  legalized far from their wires. One return chain ran 245 um south and back 400 um north
  and missed by 908 ps. The placer's own buffering is now off, and the long hops are repaired
  twice with a legalization between.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS, ps
     - TNS, ps
     - worst end
   * - 1
     - soft regions, ignored
     - -231.5
     - -930.5
     - ``u_group_7/scan_en``
   * - 2
     - fences, members lost in the scan swap
     - -255.1
     - -1,297.9
     - ``u_group_7/scan_en``
   * - 3
     - fences after the swap, end registers at the ring pins
     - -711.0
     - -3,800.7
     - ``u_ring_master.return_data[22]``
   * - 4
     - end registers at the west end of their strips
     - -266.7
     - -1,372.4
     - ``u_ring_master.return_data[3]``
   * - 5
     - ring master fenced at mid-height
     - -543.2
     - -1,572.9
     - ``u_ring_master.return_valid``
   * - 6
     - no buffering in global placement
     - -907.7
     - -3,772.0
     - ``u_ring_master.return_data[16]``
   * - 7
     - repair twice
     - -251.8
     - -1,030.3
     - ``u_group_7/scan_en``
   * - 7, ``scan_en`` held low
     -
     - +64.0
     - 0.0
     - ``scan_out[174]``
   * - 8
     - the same flow from an empty build folder, on the committed top RTL
     - -231.8
     - -963.8
     - ``u_group_7/scan_en``
   * - 8, ``scan_en`` held low
     -
     - +1.4
     - 0.0
     - ``scan_out[174]``

Result
------

Run 8 is the state that the Makefile rebuilds. It places 11,176 standard cells (7,229 without
buffers and ties, against the plan's 10,600), 1,708.5 um2, with 14,584 taps and end caps and
a global placement overflow of 0.085. The 2,831 scan flops form 15 chains of ``clk`` flops
(177 or 178 each) and one of the 171 ``aclk`` flops, on ``scan_in[160]`` to ``scan_in[175]``.
The reset synchronizers stay out of the chains.

With ``scan_en`` held low, as in functional operation, every path meets. The long hops of
the plan fit the cycle, in run 8 and in run 7 (whose top RTL was a few cells older):

.. list-table::
   :header-rows: 1

   * - path
     - run 7, ps
     - run 8, ps
   * - spine source to tap 0 (north end)
     - +239.9
     - +252.9
   * - spine source to tap 7 (south end)
     - +267.2
     - +230.7
   * - ring master to the north end register
     - +274.4
     - +180.2
   * - south end register to the ring master
     - +276.1
     - +27.1
   * - tap register to a group's bus pins
     - +552.7
     - +532.3
   * - group output to an egress port
     - +261.2
     - +261.9
   * - ``u_group_7/rst_n`` from its tap
     - +211.1
     - +145.5

The ends nearest the limit in run 8 are ``scan_out[174]`` from ``u_ring_north.flit_out[12]``
(+1.4 ps, a chain's last flop at the north end to its port at mid-height, a shift path timed
at the functional clock), the ring return ``u_ring_south.flit_out[17]`` to
``u_ring_master.return_data[15]`` (+27.1 ps) and ``u_spine.u_tap_0.fields[59]/SI`` (+49.8 ps,
also a shift path). No RTL path is too deep. The ring return moved by 250 ps between two runs
of nearly the same netlist: its 480 um hop depends on where the repair's repeaters are
legalized, and is the path to watch after the tree and routing.

The miss: ``scan_en`` to the groups
-----------------------------------

The layout leaves ``scan_en`` free, so it is timed as a 1 GHz input with the budget of
400 ps. Seven of the eight group pins miss:

.. list-table::
   :header-rows: 1

   * - end
     - required, ps
     - arrival, ps
     - slack, ps
   * - ``u_group_7/scan_en``
     - 541.7
     - 793.5
     - -251.8
   * - ``u_group_5/scan_en``
     - 541.1
     - 772.1
     - -231.0
   * - ``u_group_6/scan_en``
     - 544.2
     - 706.7
     - -162.6
   * - ``u_group_0/scan_en``
     - 533.3
     - 674.4
     - -141.1
   * - ``u_group_1/scan_en``
     - 530.0
     - 654.7
     - -124.7
   * - ``u_group_4/scan_en``
     - 528.0
     - 616.7
     - -88.7
   * - ``u_group_2/scan_en``
     - 527.3
     - 557.8
     - -30.6

The table is run 7. This is no RTL path but a clash of budgets. The group's view needs ``scan_en`` 405 ps
before the edge, for its own tree to every scan flop and clock gate, and the group's
constraints expect it at 400 ps, the same figure as the top's port budget. The top then has
no time for the 534 um from the pin at mid-height to ``u_group_7``, which took 393 ps through
ten buffers in run 7. In run 8 all eight group pins miss, by 18.8 to 231.8 ps. Port budget, top tree and group tree add up to about 1,200 ps against the 947 ps
that the cycle leaves, so no split of the budgets closes it at speed. Neither sign-off mode
times an edge of ``scan_en`` (it is held at 0 in ``func`` and at 1 in ``shift``), so the
layout constraints should time it for a buffer tree only, for example as a two-cycle path
with its reason and proof, or with a budget that says when the tester moves it. That
decision is left open here.

Early sign-off of the top's netlist
-----------------------------------

The sign-off's early run on the synthesized top of run 8, with the configuration as it stood
outside this change, took 78 s. It passed what the reset inputs had failed in the layout::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   placement    a netlist has no taps to judge
    PASS  exceptions   3 of 3 items passed, 76 s
    PASS  constrained  12 of 12 items passed, 77 s
    FAIL  sdc          17 of 21 items passed, 78 s
            fail input_delay/func: scan_in[0], scan_in[100], scan_in[101] and 157 more: no [[timing.port]] gives input_ns (the SDC has [0, 0.4] ns as written at SS)

The same run on the placed DEF of run 8 took 96 s and gave the same verdicts, and passed the
tap rule on all 11,176 cells as well (``placement``, 2 of 2 items). The sdc items fail only
for want of ``[[timing.port]]`` entries: the groups' scan ports in ``func``, and every port
in ``shift``. No group view was read, since none was built at the
path that the configuration names, so paths into and out of the groups were not judged.

Pictures
--------

``make images`` draws ``doc/images/service_group.png`` from the partition's placement at 24
channels and ``doc/images/froghopper_tsr.png`` from run 8, with KLayout's Python module,
since OpenROAD's own image writer failed here. Each PNG carries a comment naming its
generator.

Stage times
-----------

Every stage now prints its wall time. From an empty build folder on 8 threads, with CI's
targets, the partition's views and the top's placement: partition synthesis 8 s, floorplan
4 s, global placement 10 s, detailed placement 10 s, equivalence 15 s, top synthesis 2 s,
partition abstract 1 s and timing views 6 to 7 s each, top floorplan 4 s, global placement
18 s and detailed placement 17 s. The whole took 2 min 46 s, with the checks and their tests.

Not checked here: hold, the clock trees, routing, the fast corner at the top, the shift
constraints in layout, equivalence of the top's layout netlist, and the floorplan check,
which knows only the partition, so the channel width rests on the script's arithmetic. The
group views come from the placed partition, not the routed one, so the groups' pin timing
will move.
