Slice run 2: metadata macro pin access
======================================

In the first outline the 256x32 metadata macro lay turned (R270) at the east
end of the control band, because upright (42 um tall) it does not fit a band
of 17.55 um. Placement, the clock tree and global routing went through
(setup -60.6 ps at global route, no overflow), but detailed routing stopped at
pin access::

  [ERROR DRT-0073] No access point for u_meta_ram.u_macro/rd_out[0] (fakeram7_256x32).
  Error: detail_route.tcl, 6 DRT-0073

The macro's pins are M4 shapes on one edge. Turned, that edge is horizontal,
and M4 runs horizontally, so no track reaches a pin from outside. Moving the
macro onto the track grid did not help.

The macro now stands upright (R0) in the south-east corner with its pins to
the west, and a 4.32 um strip of rows lies between it and bank 1 macro 2. The
control band stays at 14.04 um, the least that holds its logic at 70% local
density. Detailed routing then finished clean (5,729 markers after the first
pass, 0 at the end, 37 minutes at 6 threads).

.. list-table::
   :header-rows: 1

   * - figure
     - rotated macro
     - upright macro
   * - die
     - 130.6 x 103.7 um
     - 143.3 x 100.2 um
   * - utilization at placement (cells over core less macros)
     - 54%
     - 48.4%
   * - detailed route
     - stopped, DRT-0073
     - 0 violations

The cost is the utilization target: the placed slice is at 48.4% against
54%, and the item stays open. Narrower channels or a denser band would bring it back, but
both run past 70% local density.
