Clean rebuild: make signoff from an empty build folder
======================================================

``make signoff SIGNOFF_JOBS=8`` ran on a fresh clone of commit ``9e9dbb0``
(the flow and RTL of top run 7 and slice run 7) with an empty build folder,
from 17:55 to 20:27 UTC on one machine of 15 cores (flow stages pinned to
10 threads). It exited with status 0.

Repeatability
-------------

Every database of the slice, from the synthesized netlist through the four
ECO rounds to the final slice and its Liberty views, came out byte for byte
equal to that of slice run 7. The top was equal through placement. Its clock
stage was not: the tree builder clustered three small subtrees under the
H-tree's taps differently from the same placed database::

  [INFO CTS-0099]  Sinks 70          (run 7: 69)
  [INFO CTS-0207]  Dummy loads inserted 7   (run 7: 6)

and the stage ended with 25,824 cells against 25,821. The later stages
followed from that; detailed routing again ended with no violation. The cause
inside the tree builder was not found, and it stays a listed weakness.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top run 7
     - clean rebuild
   * - slice sign-off
     - SIGNOFF PASS (28 checks, with ``--record``)
     - SIGNOFF PASS (28 checks; lock not applicable outside the workspace)
   * - top sign-off
     - SIGNOFF PASS (29 checks)
     - SIGNOFF PASS (29 checks, the record check among them)
   * - top setup and hold (sign-off)
     - 0.0 and +9.5 ps
     - 0.0 and +9.3 ps
   * - top cell area
     - 3,669.1 um2
     - 3,669.6 um2
   * - flat insertion and skew, SS
     - 508.6 and 76.7 ps
     - 508.1 and 75.5 ps
   * - flat insertion and skew, FF
     - 321.3 and 59.1 ps
     - 322.7 and 60.3 ps
   * - flat hold, SS and FF
     - +7.2 and +5.1 ps
     - +7.2 and +5.1 ps
   * - idle standard-cell power
     - 5.72%
     - 5.71%
   * - SLVT share, slice and top
     - 12.82% and 14.28%
     - 12.82% and 14.28%
   * - hold-buffer share, slice and top
     - 6.06% and 5.95%
     - 6.06% and 5.97%

``make reset4``, ``make wb-latency``, ``make scan-shift`` (8 of 8 chains at
each level) and ``make flat-timing`` passed. ``make check-floorplan`` passed
at the top and reported the slice as open on its listed utilization::

  OPEN  utilization: 47.76% (2364.5 um2 cells, 13728.8 um2 core, 8778.0 um2 macros), wanted 54 +- 1 (listed in signoff/pending as slice_utilization)

So both levels end in SIGNOFF PASS from a clean checkout, and the design is
not signed off while that own check misses.
