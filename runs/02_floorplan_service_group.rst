Floorplan of service_group
==========================

The floorplan places the six macros flush with the north edge in three mirrored pairs (hash
table ways, then two bank pairs), cuts rows under them, places taps and pins, builds the grid
and swaps the flops for scan flops. Three faults came up on the way.

- The macro grid's halo of 1.08 um on the south side overlapped four rows, as tapcell cuts
  rows only where they overlap a macro and its halo in x, and the grid builder stopped. The
  south side of each macro has no pins, so its halo and the grid's halo there are now 0.
- The stage check reported five macros off the site grid, because each macro's x was the last
  one plus a width of 16.72 um, which is no whole number of sites. Each x is now rounded up to
  the site grid.
- The last M5 strap over each macro fell on the end of its M4 rails, 0.048 um inside its edge,
  and got no via. The macro grid's straps now run at a 4 um pitch from 1 um, so every strap
  lands on the rails.

The tool's messages for the first and last are among the log excerpts kept with the tools.

After the fixes the scan swap reports 4,798 flops swapped and 496 clock gates moved onto
``scan_en``. The stage checks pass (constrained endpoints, fixed macros inside the core on the
site grid and clear of each other, both supplies connected), and so does the floorplan check
(outline, pairs, keep-outs, pin sides, layers). The floorplan takes about 10 s.
