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

Detailed routing took 82 minutes at 6 threads and ended with no violation
(8,591 after the first pass, 1,244, 908, 75, then 0). After extraction the
flow's final report reads setup 0.0 ps at SS and hold -32.5 ps at FF and
-44.6 ps at SS.

The first GDS of the top put both mirrored slices on top of their western
neighbours. The stream log said why::

  Warning: Macro not found in LEF file: rde_slice - creating dummy macro

KLayout reads a relative LEF path from the DEF's folder, so the slice's view
under ``build/`` was never found, and a dummy macro of no size cannot be
mirrored in place. The stream script now makes every LEF path absolute. The
fixed GDS passes sign-off's LVS on the top (7 of 7 items, with the slices
traced to their pins).

Flat timing over both levels (``make flat-timing``, one corner a session):

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup WNS
     - -95.5 ps
     - +34.2 ps
   * - hold WNS
     - -60.8 ps
     - -21.7 ps
   * - insertion, port to the latest sink (limit 595 ps)
     - 562.3 ps
     - 381.6 ps
   * - skew over all sinks (limit 100 ps)
     - 172.1 ps
     - 140.4 ps
   * - spread of one slice's registers
     - 161.3 ps
     - 136.8 ps
   * - spread of the spine's registers
     - 36.5 ps
     - 28.3 ps
   * - earliest register of the four slices
     - 390.2 to 398.5 ps
     - 241.2 to 244.9 ps

The four slices land within 8 ps of each other at SS, mirrored ones included,
and the spine sits inside their window. The flat skew comes from each slice's
own spread (runs/slice-03-clock-tree), so the fix belongs in the slice's tree.
