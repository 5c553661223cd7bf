Equivalence of the placed service_group
=======================================

The layout netlist is proved equal to the RTL with ``scan_en`` held at 0 and the scan outputs
taken off both sides, after the chains are stitched.

The first job ended without an answer: the reference had been written with the fakeram
Liberty, but the job listed only the standard cells, so the checker knew no fakeram module. The
job now lists the macros' Liberty as well, and the six macros are compared at their pins. The
verdicts are among the log excerpts kept with the tools.

.. list-table::
   :header-rows: 1

   * - netlist
     - verdict
     - wall time
   * - after global placement and stitching, first job
     - no answer (setup refused)
     - under 1 s
   * - after global placement and stitching
     - equivalent
     - 13 s
   * - after repair and legalization
     - equivalent
     - 21 s

Not checked: shift mode, in which the scan chains and the clock gates' test enable act. The
chains are traced by the floorplan check, and shifting is left to the scan simulation.
