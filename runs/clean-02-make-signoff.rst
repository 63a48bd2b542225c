Clean rebuild: make signoff from an empty build folder, slice run 9 and top run 11
==================================================================================

We cloned the repository afresh, linked its ``build`` to an empty folder and
built both levels from RTL on one machine of 15 cores, with the flow stages
pinned to 10 threads. The slice, and the top through placement, were built
from commit ``71bac31``. The clone was then brought to commit ``a76b19f``,
whose changes to the flow touch only the top's clock stage and the
spine's target, and ``make signoff SIGNOFF_JOBS=8`` built the rest: the top
from its clock stage to GDS, both levels' views, ``signoff run`` on each
level and the own checks. The stamps of the earlier stages matched, so
those stages were not repeated. The slice took from 07:14 to 08:15 UTC,
shared with other runs, and ``make signoff`` from 09:02 to 10:14 UTC.
Its log shows every step passing and no error from make.

Repeatability
-------------

Every database of the slice, from the synthesized netlist through the four
ECO rounds to the final slice, its netlist and its Liberty views and LEF,
came out byte for byte equal to that of slice run 9, which had been built
stage by stage as the flow changed. The extracted SPEF differs only in its
date line. The top was byte for byte equal to top run 10 through placement.
No earlier build of commit ``a76b19f``'s clock stage exists to compare the
top's later stages with.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice run 9
     - top run 11 (this build)
   * - sign-off in the clone (no lock there)
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks, the record check among them
   * - sign-off with ``--record`` in the workspace, on this build
     - SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - setup at SS and hold at FF (sign-off)
     - +13.8 and +2.9 ps
     - 0.0 and +7.3 ps
   * - worst data slew (sign-off, limit 0.32 ns)
     - passes
     - 0.2891 ns at SS (``scan_in_gate_5/B``)
   * - IR drop, VDD and VSS (sign-off)
     - 0.40% and 0.39%
     - 1.50% and 1.80%
   * - cells and cell area (sign-off)
     - 2,599.5 um2
     - 25,725 cells, 3,643.9 um2
   * - global-route overflow, detailed-route violations
     - 0 and 0
     - 0 and 0
   * - power (sign-off)
     - 53.6 mW
     - 227.9 mW

Flat timing (``make flat-timing``) on this build:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - setup and hold WNS
     - 0.0 and +6.8 ps
     - +89.5 and +3.7 ps
   * - setup WNS at edge-triggered endpoints
     - +13.8 ps (``u_slice0/u_lanes.write_row[275]``)
     - +204.2 ps (``u_egress.egr_data[125]``)
   * - lock-up latches that borrow, and the most borrowed
     - 18 of 32, 117.8 ps
     - 0 of 32
   * - insertion (limit 595 ps) and skew (limit 100 ps)
     - 463.8 and 56.0 ps
     - 287.4 and 32.0 ps
   * - widest slice window (limit 60 ps)
     - 51.9 ps
     - 30.4 ps
   * - slices' alignment (limit 10 ps)
     - 4.1 ps
     - 1.6 ps
   * - spine against the slices' window
     - 436.3 to 461.8 against 407.8 to 463.8 ps
     - 259.9 to 276.1 against 255.4 to 287.4 ps

The setup WNS of 0.0 ps at SS, at the top's sign-off and in flat timing,
is that of the scan chains' lock-up latches, which report a slack of exactly
zero while they borrow. The last two rows come from a later version of
``make flat-timing`` that reads the flops apart, run on the same build.

The own checks of ``make signoff`` passed on this build: ``make reset4``
(RTL and both synthesized netlists), ``make wb-latency``, ``make gating``
(0 edges on all seven gated clocks in the quiet window), ``make scan-shift``
(8 of 8 chains at each level), ``make vt-share`` (12.65% and 14.51% SLVT),
``make hold-share`` (4.48% and 4.89%), ``make idle-power`` (5.56%, that is
1.93 mW at the top and 0.42 mW in each slice against 13.65 and 12.80 mW),
``make check-floorplan`` (slice utilization 54.42%), ``make slice-window``
(51.9 ps) and ``make flat-timing``. ``make faults`` then caught all 14 of
its broken inputs on this build (``own-checks-faults.rst``).

The two top sign-off runs differ in their record check. In the clone, where
``runs/signoff.csv`` still held top run 10's figures, it compared them and
passed. In the workspace, ``--record`` wrote run 11's figures in their
place, and the check was not applicable.
