ECO of release 1.2: PCR_OFFSET on the routed partition
=======================================================

Release 1.2 adds the group register ``PCR_OFFSET`` (Froghopper-TSR interface, sections PCR
correction and Group registers) as an ECO on release 1.1's routed, filled partition. The RTL,
model and testbench change is ``eco/release_1_2.patch``, applied to a copy. The ECO stage
(``eco/service_group.tcl``) synthesizes the patched RTL with release 1.1's script, copies the
logic of the registers whose next state changes (``eco/cones.py``), places and routes the new
cells with every base cell fixed, mends hold on the extraction and refills. Every later stage
(extraction, GDS, views) is the flow's own, run in a build folder that starts as a copy of
release 1.1's. All attempts ran in the project's checkout at 8 threads, each judged at the final
extraction of the flow and, from the sixth on, by the sign-off's ``frozen``, ``equiv``,
``electrical``, ``slack`` and ``clocks`` checks.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - attempt
     - what changed
     - result
   * - 1
     - ``PCR_OFFSET`` decoded as a new kind in the ring stop's register select
     - synthesis rebuilt the whole read select, so 1,257 cells were copied and 895 removed;
       incremental routing left 516 overflow and 1,106 violations. Stopped.
   * - 2
     - decode kept beside the old select (``offset_selected``), the offset joined after it;
       the offset added in the residence stage as a third operand
     - 356 cells; routed clean; setup -593 ps at SS on the offset into the residence. The new
       clock gate drove its 16 registers unbuffered (65 ps late), and the adder that synthesis
       gave the three operands was a ripple of about 20 full adders placed far apart.
   * - 3
     - the count plus the offset registered one cycle ahead (``time_ahead``), a clock buffer
       behind the new gate, new registers on tree leaves instead of the clock root
     - -460 ps on a 32-bit ripple from the count's registers into ``time_ahead``
   * - 4
     - a parallel-prefix adder written in the RTL
     - -158 ps: synthesis turned it back into a ripple
   * - 5
     - the add split into two stages of 16 bits
     - -474 ps on the 16-bit ripple, whose cells the placement spread 40 to 50 um apart
   * - 6
     - the add split into three byte-wide stages (the residence takes a count three cycles
       old, which the specification's tolerance on the count covers); the residence keeps
       its routed subtractor, whose 74 input pins move from the count to ``time_ahead``; new
       cells left for the router's incremental placement
     - +9.3 ps after the router's repair, -4.8 ps on the flow's extraction
   * - 7
     - setup repaired to a 15 ps margin
     - +9.5 ps, but the router's repair added 754 hold buffers, most on release 1.1's own
       paths under its 9 ps margin on its own extraction
   * - 8
     - hold mended by the flow's own repair on OpenROAD's extraction, one buffer at a time
     - 43 hold buffers, setup +17.5 ps; the sign-off's ``equiv`` failed: bits 18 to 33 of
       the ring stop's flit register (read data 31:16, which reads 0 at the offset) were left
       out of the changed registers
   * - 9
     - all 32 read-data bits rewired
     - ``equiv`` passed; setup +5.2 ps; the scan shift simulation failed with chains of 342
       and 319 flops: the stitch counted chains only through buffers, not inverters
   * - 10
     - chains counted through inverters, new registers spread over four chains
     - scan passed (longest chain 300); the sign-off's ``clocks`` failed: 60.8 ps of slew at
       the offset registers (limit 60 ps) behind a ``BUFx4``
   * - 11
     - ``BUFx8`` behind the new clock gate
     - every check of the partition's configuration passed; flat timing stopped, since the
       new nets were named after their registers with brackets, which the netlist and the
       SPEF wrote apart (parasitics missing on 147 loaded nets)
   * - 12
     - new nets named without brackets, dots or dollars
     - SIGNOFF PASS at both levels; every own check passed

The router's own ``update_netlist`` was tried first on the whole patched netlist. Synthesis
had restructured logic far from the change, and it rewired 13,191 nets, so the copy of the
changed cones was written instead. The copy matches a net of the changed netlist to a routed
net when both give the same values over 4,096 random patterns and depend on the same
registers and ports, and is proved afterwards by the sign-off's ``equiv`` check (attempt 8 is
the fault it caught).

What the ECO changed
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - target set before the ECO
     - attempt 11
   * - pins, pin order, ports, outline
     - unchanged
     - unchanged (``frozen``)
   * - base cells moved or resized
     - none
     - none (``frozen``: cells_moved 0, cells_resized 0)
   * - cells removed
     - listed with their reason
     - 242 (the read select of the ring stop's read data and its legality decode, the
       count's repeaters into the residence, the hold buffers of the scan links that the new
       registers cut), each under ``except`` in the configuration
   * - cells added
     - 485 from the cone analysis before layout (124 registers, 361 gates), with the clock
       gate's buffer, inverters and hold buffers on top
     - 569: 124 registers and clock gate, 361 gates and 16 inverters from the table, 10
       inverters where moved pins took the complement, the clock buffer, 43 hold buffers and 14
       slew repair buffers
   * - clock tree
     - only the new registers' leaves
     - 125 additions: 123 registers, the clock gate and its buffer
   * - nets rerouted
     - counted
     - 1,651

Results
-------

The sign-off of each level's ECO configuration ran once on attempt 12, with ``--record``, the
partition's first (the top's ``levels`` check reads it), then ``make eco-own-checks``::

    SIGNOFF PASS service_group_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS froghopper_tsr_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
    pass frozen (partition): placement: frozen.except allows 242 changes; clock_tree: 125
    pass frozen (top): ports, netlist, clock_tree, logic: 0 changes
    func SS setup: WNS +11.6 ps, func FF hold: WNS +8.7 ps (flat timing: PASS)
    scan: 176 chains, 46807 flops, longest 300, shortest 171; scan: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (run 20)
     - release 1.2 (run 24)
   * - partition setup at SS / hold at FF
     - +21.4 / +8.7 ps
     - +12.3 / +9.0 ps
   * - top setup at SS / hold at FF
     - +52.4 / +10.6 ps
     - +45.2 / +10.6 ps
   * - flat setup at SS / hold at FF, both modes
     - +33.3 / +8.6 ps
     - +11.6 / +8.7 ps
   * - partition cells / hold buffers
     - 22,277 / 565
     - 22,604 / 606
   * - power, partition / top with eight groups
     - 41.5 / 339.9 mW
     - 41.7 / 341.6 mW
   * - static drop, partition / top, worst rail
     - 0.37% / 2.36%
     - 0.45% / 2.37%
   * - DRC in the sign-off's windows, both levels
     - 0
     - 0
   * - mutants, partition / top (all, control)
     - 30, 20 / 30, 19
     - 30, 20 / 30, 19

The top's setup fell by 7 ps on the groups' new timing views; its layout is release 1.1's to the
byte. The partition's worst setup paths are the ring stop's read-data select and the offset's
byte stages. Hold at FF is not below release 1.1's at any level or flat.

A fresh clone of commit 18df1b6 with an empty build folder rebuilt release 1.1 (``make
final-service_group views-service_group final-froghopper_tsr``, 174 s at 8 threads) and the ECO
(``make eco``, 246 s more) to the same bytes as the signed-off layouts: both levels' final DEF
of release 1.1, and the ECO'd partition's final DEF and netlist. The GDS files have the same
size and differ in bytes, which was not examined further. The partition's ECO configuration,
with its goals, then ran whole in that clone, with the lock compared and without ``--record``:
``SIGNOFF PASS service_group_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults``,
its ``record`` check matching this run's 17 recorded figures. The top's configuration and the
base configurations were not run in the clone.

``.ci/run`` passed 9 of 9 steps in 737 s in a clean clone of commit 8601c9c with an empty HOME;
the patched bench's step took 37 s.

After the whole runs, the partition's configuration gained the ECO's own targets as goals (no
base cell moved or resized, at most 600 cells added, the nets rerouted recorded). A run of
``frozen``, ``size``, ``placement``, ``bench`` and ``goals`` on the same layout passed all six
goals; the whole configuration has not run again with them.

Not run or not checked here
---------------------------

- Both sign-offs ran in the project's checkout; in a clean clone only the rebuild and the
  partition's ECO configuration ran. The clean-clone ``make signoff`` that rebuilds release 1.1
  and the ECO and signs off all four configurations is the next run. ``make
  eco-handoff`` wrote and read back all 24 views of release 1.2 in 71 s; release 1.1's
  hand-off was not run again here.
- Each attempt was judged on the flow's extraction, attempts 6 to 12 also by the sign-off's
  ``frozen``, ``equiv``, ``electrical`` and ``slack`` checks. Whole runs of the partition's
  configuration were started on attempts 8 to 11 and stopped at the failure named in the table,
  except on attempt 11, which passed; only attempt 12 ran whole at both levels.
- DRC ran on the windows that the sign-off drew.
- The sign-off's draw of 50 mutants put one in the new logic (caught); the five faults planted
  by hand in copies of the patched RTL are listed in ``tb/README.rst`` of the patched copy.
