Top run 1: clock tree, lock-up latches and port buffers
=======================================================

The top was placed on the routed slice's views (slice 143.3 by 100.2 um, die
329.7 by 211.6 um). Placement closed setup with room (+180.6 ps at SS, no TNS),
and the early sign-off on the placed database passed lock, placement,
exceptions, constraints and sdc.

The first clock tree missed setup by 139 ps, and every failing path ran from a
lock-up latch into a slice's ``scan_in``. The latches hung on the spine's tap
(609 ps), opened half a period later and left the slice's scan input setup
about 450 ps. The slice's Liberty view keeps its ``scan_in`` setup arcs, so
``scan_en`` at 0 does not hide these paths in function. Each latch is now
clocked from the branch of the slice that it feeds (about 160 ps), and the
hold check at the latch then has the spine's launch or the previous slice's
clock-to-``scan_out`` against a 160 ps close.

.. list-table::
   :header-rows: 1

   * - figure
     - tree 1
     - tree 2
     - global route
   * - setup WNS at SS
     - -139.3 ps
     - 0.0 ps
     - 0.0 ps
   * - setup TNS at SS
     - -1,667 ps
     - 0
     - 0
   * - hold WNS at FF
     - -28.4 ps
     - -15.2 ps
     - +7.7 ps
   * - slice clock pins
     - 170 to 177 ps
     - 155 to 165 ps before padding
     - 
   * - hold buffers, share of cell area
     - 
     - 5.0%
     - 6.2%
   * - overflow
     - 
     - 
     - 0 on every layer

Setup reads 0.0 after the tree because the lock-up latches borrow time. The
spine groups were padded to a common arrival of 519 ps, which holds the
slices' registers (306 to 427 ps after their pins) inside the flat window on
paper. Flat timing has not run, so the 595 ps cap and the 100 ps skew are not
yet measured.

After the route had started, the port-buffer rule of sign-off showed that
``core_rst_n``, ``ing_ready`` and the eight ``scan_out`` ports meet logic
directly. The clock stage now adds a BUFx4 at each of these ports, and the
next run of the top starts again from the tree.

Detailed routing of this run was still converging when the session's figures
were taken (8,591 violations after the first pass, 1,244 after the second and
908 after the third).
