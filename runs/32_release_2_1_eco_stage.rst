Release 2.1's ECO stage
=======================

The ECO stage (``eco/service_group.tcl`` and the routing steps in ``eco/eco.mk``) builds the
null-packet terms of ``u_table.hit_7`` and ``u_manager.miss_event`` from spare gates on release
2.0's final partition (run 29's layout), and routes only the nets whose pins changed, with every
other net held as fixed special wiring. Nine versions of the stage ran on the build of run 29,
6 threads each, about two minutes each to the partition's final database. They differ in how the
spares are picked and how the changed nets are routed. The router stops on its own when its
count of violations falls too slowly, which decided most of what follows.

.. list-table::
   :header-rows: 1

   * - try
     - spares and routing
     - nets
     - violations after each round
   * - 1
     - tree gates nearest to their inputs plus the register; changed nets stripped of their
       wires and routed anew
     - 64
     - 200 (179 shorts, mostly the PID registers' ``QN`` nets against held neighbours)
   * - 2
     - as 1, changed nets keep their wires as the router's start
     - 64
     - 4, all on ``_00584_`` (``data_6[76]`` ``QN``), taken across the pin channel of the
       table's way 0 to ``spare_g26``
   * - 3
     - as 2, then rounds from the edited layout that also route the held nets named by a
       violation
     - 67
     - 4, 5, 4, then no held net left to release
   * - 4
     - ``hit_7`` tree from the true PID bits on the ``data_7`` D nets (design review case 45)
     - 62 and more
     - 52, 46, 99, 118 (16 at the pins of ``spare_g26``, which gave 7 gates)
   * - 5
     - as 4, at most 4 gates a group
     - 65 and more
     - 56, 87, 118
   * - 6
     - ``QN`` nets again, spares by the nearest pin of each input net plus half the distance
       to the register, at most 5 gates a group
     - 65 and more
     - 75, 112, 185
   * - 7
     - as 2, but the gates on the PID registers go to the spares nearest to those nets alone
     - 63 and more
     - 10, 4
   * - 8
     - as 7, each round starting from the wiring of the round before
     - 67
     - 10, 3, 0
   * - 9
     - as 8, script tidied
     - 67
     - 10, 3, 0; the final DEF has the same bytes as try 8's
   * - 10
     - as 8, new wiring on M2 to M4 only
     - 66 and more
     - 12, then a released net left unrouted

Releasing neighbours from the edited layout (tries 3 to 6) made matters worse: each round
started over and the released nets brought their own conflicts. Starting each round from the
last one's wiring (try 8) let the router finish what it had nearly done.

The stage as committed (try 9) takes 26 spares from groups 02, 19, 20, 26 and 36: 16 used as
NOR2, 8 as NAND2 (complex gates counted by their use) and 2 AO22 as AND2. Groups 19, 20 and 36
give 6 gates each and group 26 seven (4 as NOR2 and 2 NAND2 each, all their NOR-capable cells,
and group 26's AO22), group 02 its AO22. It reroutes 67 nets: 26 new, 26 PID
``QN`` nets that gain a load, the 2 old D nets, 9 tie nets of taken spares and 4 held neighbours
released after round 1 (``net484``, ``_00799_``, ``net1475``) and round 2 (``_02378_``). Its
lists are ``reports/eco_spares.tsv`` and ``reports/eco_nets.tsv`` of the ECO's partition.

The flow's own timing of the final database, on its extraction, is unchanged but for hold at FF:

::

    6_final slow setup: worst 27.5 total 0.0     (release 2.0: 27.5)
    6_final fast hold: worst 9.0 total 0.0       (release 2.0: 9.1)

The sign-off's ``frozen``, ``equiv``, ``rtl``, ``structure``, ``placement`` and ``routing`` checks
passed on try 8 (``--only``, 8 checks): no cell added, removed, moved or resized, 67 nets
rerouted, no router violation. The whole sign-off of both levels is run 33.

The ECO changes the drawn geometry of M2 to M6 and V1 to V5 (``make mask-diff``, run 33): the
PID registers' ``QN`` nets run from the ``data_6`` registers at the west edge to the compare
logic on M5 and M6, and the router moved parts of those runs. One more try (10) kept the new
wiring to M2 to M4 in the scratch session, to spare the upper masks: it left 12 violations in
its first round, and in the second a released neighbour with M5 and M6 wiring came back
unrouted, so it was dropped.

Not done: no other setting of the router was varied, and no try routed the change with the
neighbours free to move, so we do not know how many masks that would have cost.
