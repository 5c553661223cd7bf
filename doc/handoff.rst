Hand-off to chip integration
============================

Froghopper-TSR is hardened in ASAP7 at 1.024 GHz as two levels: the partition
``service_group``, placed eight times as ``u_group_0`` to ``u_group_7``, and the top
``froghopper_tsr`` that holds them. Chip integration receives the same views of each level,
made from the level's final database and from the parasitics that the sign-off extracted.
``make handoff`` writes every view, reads each one back and lists them with their sizes and
checksums in ``build/handoff/manifest.txt``. ``make handoff-service_group`` and ``make
handoff-froghopper_tsr`` do one level. The target fails on the first view that is missing or
does not read back.

Release 2.2
-----------

Release 2.2 is laid out again from its RTL, which holds release 2.1's change (null packets) and
a lone link's bus rate of one packet in 12 cycles (Froghopper-TSR release notes, Release 2.2).
``make handoff`` hands off this one chip in ``build/handoff``, with the views, targets and
read-backs below. The outlines of both levels are release 2.0's. The pins keep their edges and
layers, but the pin placer spreads them along each edge from the new netlist, so most of them
move: 239 of the partition's 367 (its ring pins, which are placed by script, stay) and 858 of
the top's 1,077 (run 36). Every other view changes with the new layout, the spare lists
included: all spares are free again, and the top has a sixth coverage group. Release 2.1's views are built from its commit f009de6 (tag
``v2.1``), where this section of the notes gives them.

Release 2.0
-----------

Release 2.0 handed off one chip again, built from the RTL with ``PCR_OFFSET`` and the spare
cells: every view below for each level, and for each level also
``build/handoff/LEVEL/LEVEL.spares.tsv``, the list of its spare cells (name, group, kind, cell,
place in um, orientation, clock net of each spare flop, and from release 2.1 whether it is free
or taken and the net it drives), written from the final DEF and read
back against it (``scripts/spare_list.py``). The pins and the outline of both levels are
release 1.1's, so the abstracts keep their pins; every other view changed with the new layout.
Release 1.2's views are built from its commit 3915948 (README), where this section of the notes
gives them.

Views
-----

Paths are under ``build/``. The abstracts and timing views of the partition are the ones that
the top's own flow reads, so there is one copy of each.

.. list-table::
   :header-rows: 1

   * - level
     - view
     - file
     - make target
     - run
   * - ``service_group``
     - abstract
     - ``service_group/views/service_group.lef``
     - ``views-service_group``
     - run 20
   * - ``service_group``
     - timing views at SS, TT and FF
     - ``service_group/views/service_group_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``views-service_group``
     - run 20
   * - ``service_group``
     - merged GDS
     - ``service_group/6_final.gds``
     - ``final-service_group``
     - run 20
   * - ``service_group``
     - netlist for timing
     - ``handoff/service_group/service_group.v``
     - ``handoff-service_group``
     - run 20
   * - ``service_group``
     - physical netlist
     - ``handoff/service_group/service_group.physical.v``
     - ``handoff-service_group``
     - run 20
   * - ``service_group``
     - parasitics at SS, TT and FF
     - ``handoff/service_group/service_group_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``handoff-service_group``
     - run 20
   * - ``service_group``
     - constraints, functional and shift mode
     - ``handoff/service_group/service_group.func.sdc``, ``.shift.sdc``
     - ``handoff-service_group``
     - run 20
   * - ``froghopper_tsr``
     - abstract
     - ``froghopper_tsr/views/froghopper_tsr.lef``
     - ``views-froghopper_tsr``
     - run 20
   * - ``froghopper_tsr``
     - timing views at SS, TT and FF
     - ``froghopper_tsr/views/froghopper_tsr_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - ``views-froghopper_tsr``
     - run 20
   * - ``froghopper_tsr``
     - merged GDS, with the routed groups
     - ``froghopper_tsr/6_final.gds``
     - ``final-froghopper_tsr``
     - run 20
   * - ``froghopper_tsr``
     - netlist for timing
     - ``handoff/froghopper_tsr/froghopper_tsr.v``
     - ``handoff-froghopper_tsr``
     - run 20
   * - ``froghopper_tsr``
     - physical netlist
     - ``handoff/froghopper_tsr/froghopper_tsr.physical.v``
     - ``handoff-froghopper_tsr``
     - run 20
   * - ``froghopper_tsr``
     - parasitics at SS, TT and FF
     - ``handoff/froghopper_tsr/froghopper_tsr_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - ``handoff-froghopper_tsr``
     - run 20
   * - ``froghopper_tsr``
     - constraints, functional and shift mode
     - ``handoff/froghopper_tsr/froghopper_tsr.func.sdc``, ``.shift.sdc``
     - ``handoff-froghopper_tsr``
     - run 20
   * - both
     - sizes, checksums and read-back results
     - ``handoff/manifest.txt``
     - ``handoff``
     - run 20

The corners are those of the kit's cell libraries. The fakeram views are typical only, so each
corner reads the same file, and the constraints derate the macros by 10% in place of 5%.

.. list-table::
   :header-rows: 1

   * - corner
     - Liberty suffix
     - SPEF suffix
     - nominal supply and temperature
   * - slow
     - ``_slow``
     - ``_SS``
     - 0.63 V, 100 C
   * - typical
     - ``_typical``
     - ``_TT``
     - 0.70 V, 25 C
   * - fast
     - ``_fast``
     - ``_FF``
     - 0.77 V, 0 C

Abstracts
---------

Each abstract closes every layer that the level uses over its whole outline, so a pin is
reached only at the edge.

- The partition has its pins on M4 on the west and east edges and on M5 on the north and
  south edges. Its supply pins ``VDD`` and ``VSS`` are its M6 straps, and M1 to M6 are closed.
- The top has its pins on M4 on the west and east edges. It routes to M7 and carries its grid on
  M8 and M9, so M1 to M9 are closed, and its supply pins are the M9 straps.
- The kit's technology LEF has no antenna rules, so the abstracts carry no antenna values.

Timing views
------------

Each corner's view is written in a session that holds only that corner's cell libraries,
because with several corners loaded every view gets the slow corner's clock-to-output. The
session reads the level's layout constraints without ``set_driving_cell``, which would add the
clock port's driver to every arc. The port budgets of those constraints count from the register
whose clock arrival lies nearest the tree's mean, as in the sign-off, and the arcs hold the
level's own clock tree. The top's view of a corner is written with the groups' view of the same
corner.

The views are timed on the flow's final extraction (``LEVEL/6_final.spef``), while the SPEF
handed off is the sign-off's. Both come from OpenROAD's extractor with the kit's one set of
rules and via resistances, on the final database with fill, and their mean clock arrival at the
registers agrees to 0.1 ps at both levels (run 19).

In the top's views, ``test_mode`` has no arc because the layout constraints hold it low, and the
address and protection inputs that the bridge ignores have none either (``s_axi_awaddr[1:0]``,
``s_axi_araddr[1:0]``, ``s_axi_awprot``, ``s_axi_arprot``). The read-back fails on any other
port without an arc.

Netlists
--------

``write_verilog`` writes every instance of the database, fill and taps included, and leaves the
supplies out. ``-remove_cells`` drops the instances of the masters it is given, and
``-include_pwr_gnd`` adds the supply connections.

- The netlist for timing drops every ``FILLER*``, ``TAPCELL*`` and ``DECAP*`` instance, and
  links from Liberty alone. It holds the same cells as the final stage's ``6_final.v``. The
  layouts hold no decap cells, since fill is placed after routing.
- The physical netlist keeps fill and taps and connects ``VDD`` and ``VSS`` to every instance,
  for LVS and power analysis.

Parasitics
----------

The SPEF files are copies of the sign-off's extraction (``signoff/LEVEL/parasitics``), which is
what the sign-off timed. The kit has one set of extraction rules, so the three files of a level
are identical. They are named by corner so that a timer can read one for each.

Constraints
-----------

The mode constraints in ``constraints/`` source the sign-off's helper, which finds the
register nearest the tree's mean arrival and names its clock pin as ``-reference_pin``. A chip
team's timer has neither the helper nor the project's scripts. The hand-off SDC is therefore
written by ``write_sdc`` from a session on the final database, with the sign-off's parasitics
and all three corners loaded, after the mode's constraints have been read with the tree marked
as built. The file names the chosen pin literally, holds ``set_propagated_clock`` for each clock
and keeps the mode's case analysis, exceptions, derates and port loads and drivers.

With three corners loaded the helper takes the register nearest the mean at all of them at
once. The sign-off times one corner per session and can take a neighbour of that register.

``write_sdc`` writes the equal cell and net derates as one factor for each of early and late,
without a type, which a timer applies to cell and net delays alike.

Read-back
---------

The rule that writes a view reads it back in a fresh session. The GDS is read back by the
hand-off from the final one.

.. list-table::
   :header-rows: 1

   * - view
     - reader
     - must hold
   * - abstract
     - the router, ``read_lef`` after the technology LEF
     - one macro of the level's name, every port of the final netlist as a pin of the same
       direction on the outline on M1 to the top routing layer, supply pins of both kinds,
       obstructions on every routing layer up to the top one
   * - timing view
     - the timer, ``read_liberty``
     - one cell with every port of the final netlist, setup, hold and clock-to-output arcs, no
       port without an arc except those listed above, and the nominal voltage of the corner's
       cell libraries
   * - netlist for timing
     - the timer, on the corner's Liberty
     - links with no black box and no cell without logic
   * - physical netlist
     - the router, on the cells' LEF
     - links, holds fill and taps, every supply pin connected
   * - SPEF
     - the timer, on the netlist for timing
     - every driver with a load annotated, none in part (``report_parasitic_annotation``)
   * - SDC
     - the timer, on the netlist for timing and the SPEF at all three corners
     - SDC commands alone, every query matches, and the worst and total slack at each corner and
       the worst slack through every signal port equal to the writing session's within 0.01 ps
   * - GDS
     - KLayout's Python module
     - one top cell of the level's name with shapes, its box at the origin and of the
       abstract's size, and at the top eight instances of the merged ``service_group``

``make test-handoff`` runs each read-back on a bad input and passes only if each one fails with
the expected message. ``tests/cases/handoff_bad_inputs.py`` writes the inputs from the
partition's views.

.. list-table::
   :header-rows: 1

   * - case
     - bad input
     - read-back
   * - ``lef_truncated``
     - the abstract cut after half its lines
     - abstract
   * - ``liberty_truncated``
     - the SS view cut after half its lines
     - timing view
   * - ``liberty_corner``
     - the SS view checked as the FF one
     - timing view
   * - ``netlist_physical``
     - the physical netlist given as the netlist for timing
     - netlist for timing
   * - ``physical_without_fill``
     - the netlist for timing given as the physical one
     - physical netlist
   * - ``spef_truncated``
     - the SS SPEF cut after its first 2,000 nets
     - SPEF
   * - ``sdc_with_helper``
     - the project's functional constraints, which source the helper
     - SDC
   * - ``sdc_no_reference``
     - the hand-off's functional SDC without its reference pins
     - SDC
   * - ``gds_other_top``
     - a GDS whose only top cell is another
     - GDS
   * - ``gds_empty_top``
     - a GDS whose top cell is empty
     - GDS

Running it
----------

The sessions take ``NUM_CORES`` threads. Nothing is rebuilt when the finals are current. Where
a flow input has changed since the finals were made, make rebuilds the stages behind it first,
as for any target, and the hand-off then no longer shows what was signed off. To hand off the
finals as they are, name them with ``-o``::

    make handoff -o build/service_group/6_final.odb -o build/service_group/6_final.gds \
        -o build/froghopper_tsr/6_final.odb -o build/froghopper_tsr/6_final.gds

The SPEF read-back fails when the sign-off's extraction comes from another layout than the
final netlist, so the sign-off must be run on the finals before they are handed off.

What is not checked
-------------------

- The GDS is not compared with the final DEF shape by shape, and the abstract's pin shapes are
  compared with the netlist's ports by name and direction only, not with the DEF.
- The views are written and read back by the same timer. No other timer has read them.
- The timing views are not compared with flat timing of the two levels.
- The SPEF read-back checks that every loaded net is annotated, not the values.
