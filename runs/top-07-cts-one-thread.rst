Top run 8: the tree builder on one thread
=========================================

A clean rebuild of top run 7 differed from it by one cell in the clock stage
(``runs/clean-01-make-signoff``). To find whether the stage itself is the
cause, it was run again from run 7's placed database, with the same inputs
and the flow's pinned ten threads, in a build folder of its own:

.. list-table::
   :header-rows: 1

   * - clock stage from the same placed database
     - cells after the stage
   * - top run 7 (ten threads)
     - 25,821
   * - clean rebuild (ten threads)
     - 25,824
   * - repeat (ten threads)
     - 25,822

The placed databases of the three were byte-identical, and the three trees
differ in the tree builder's sink clustering (its fanout distributions and
average sink wire lengths, for example ``5:1, 6:2, 8:2, 9:2, 13:1`` against
``5:1, 6:1, 7:1, 8:3, 9:1, 13:1`` on one subtree). The builder is not
repeatable at ten threads.

Fix
---

``flow/top_cts.tcl`` runs ``clock_tree_synthesis`` on one thread and sets the
pinned count again after it. Two runs of the stage from the same placed
database, in two build folders, then gave the same cells, places, masters
and connections (a sorted dump of both databases compared equal; the
database files themselves differ in bytes). Their logs were the same apart
from times. The top was rebuilt from that clock stage through global and
detailed routing to GDS; the slice, the floorplan and placement are those of
run 7.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 7
     - run 8
   * - cells and cell area after the clock stage
     - 25,821 and 3,621.4 um2
     - 25,822 and 3,621.3 um2
   * - detailed route
     - 0 violations
     - 0 violations
   * - setup WNS at SS (sign-off)
     - 0.0 ps
     - 0.0 ps
   * - hold WNS (sign-off)
     - +9.5 ps
     - +9.0 ps (FF)
   * - worst data slew (sign-off, limit 0.32 ns)
     - 0.2725 ns
     - 0.2614 ns at SS (``u_job_table.job_entry[4][9]$_DFFE_PP_/SE``)
   * - IR drop, VDD and VSS (sign-off)
     - 1.57% and 1.78%
     - 1.57% and 1.78%
   * - flat insertion, SS and FF (limit 595 ps)
     - 508.6 and 321.3 ps
     - 508.8 and 324.1 ps
   * - flat skew, SS and FF (limit 100 ps)
     - 76.7 and 59.1 ps
     - 76.4 and 61.2 ps
   * - flat hold, SS and FF
     - +7.2 and +5.1 ps
     - +7.2 and +5.1 ps
   * - all sinks of one slice, flat, SS and FF (plan 60 ps)
     - 57.5 ps at SS
     - 57.5 and 50.7 ps
   * - cells and cell area (final)
     - 26,233 and 3,669 um2
     - 26,251 and 3,670.2 um2
   * - hold buffers (share of cell area)
     - 5.95%
     - 5.97%
   * - SLVT cells
     - 14.28%
     - 14.28%
   * - idle standard-cell power (limit 15%)
     - 5.72%
     - 5.71% (3.76 of 65.9 mW)
   * - sign-off verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 29 checks

Sign-off (``signoff run signoff/rde_top.toml --record``, verdict lines in
``signoff-rde_top.txt``) ended::

  SIGNOFF PASS rde_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Scan shift passed 8 of 8 chains at each level. The own checks (``make flat-timing``,
``make scan-shift``, ``make vt-share``, ``make hold-share``,
``make check-floorplan``, ``make idle-power``) were run on this build.

Not shown: whether a clean rebuild now repeats the top byte for byte
downstream of the clock stage. The stages after it run at ten threads, and
no second rebuild from an empty folder was made.
