Top run 9: the top on slice run 9
=================================

Slice run 9 (``slice-09-outline``) moved the slice to 139.266 by 98.850 um
and its flops' mean insertion from 281.7 to 246.4 ps after the clock pin. The
top was rebuilt on its views from synthesis, with the outline that
``flow/top_floorplan.tcl`` derives from them::

  outline: slice 139.266 x 98.850, die 321.604 x 208.866, channel 8.094

The bump sources in ``signoff/rde_top.toml`` were written again from the new
grid (``make top-bumps``: 168 VDD and 144 VSS points), and the clock stage
balances the spine to 217 ps after the slice pins in place of 252, the same
offset from the slice's own mean as before. Every other setting is run 8's,
the tree builder on one thread included.

Flow
----

.. list-table::
   :header-rows: 1

   * - stage (flow, SS setup, FF hold)
     - setup WNS
     - hold WNS
   * - clock tree
     - 0.0 ps
     - +13.8 ps
   * - global route
     - 0.0 ps
     - +12.4 ps
   * - final
     - 0.0 ps
     - +6.6 ps

Sign-off
--------

``signoff run signoff/rde_top.toml --record`` (verdict lines in
``signoff-rde_top.txt``) ends in SIGNOFF PASS with 29 checks.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 8
     - run 9
   * - setup WNS at SS, hold WNS at FF
     - 0.0 and +9.0 ps
     - 0.0 and +6.6 ps
   * - worst data slew (limit 0.32 ns)
     - 0.2614 ns at SS
     - 0.2832 ns at SS (``scan_in_gate_5/B``)
   * - IR drop, VDD and VSS (limit 2.0%)
     - 1.57% and 1.78%
     - 1.50% and 1.80%
   * - cells, cell area
     - 26,251, 3,670.2 um2
     - 25,795, 3,648.8 um2
   * - die area
     - 69,752 um2
     - 67,172 um2
   * - power
     - 229.0 mW
     - 227.9 mW

Flat timing
-----------

``make flat-timing`` reads both levels' final netlists and extractions in
one ``sta`` session for each corner. It now also judges the plan's windows,
which it used to print without a verdict: every sink of a slice within
60 ps, the four slices aligned within 10 ps, and the spine's registers inside
the slices' combined window.

.. list-table::
   :header-rows: 1

   * - figure (flat)
     - run 8, SS
     - run 9, SS
     - run 8, FF
     - run 9, FF
   * - setup and hold WNS
     - 0.0 and +7.2 ps
     - 0.0 and +18.9 ps
     - +56.4 and +5.1 ps
     - +86.0 and +3.7 ps
   * - insertion, port to the latest sink (limit 595 ps)
     - 508.8 ps
     - 469.4 ps
     - 324.1 ps
     - 287.3 ps
   * - skew over all sinks (limit 100 ps)
     - 76.4 ps
     - 65.5 ps
     - 61.2 ps
     - 43.3 ps
   * - widest slice window (limit 60 ps)
     - 57.5 ps
     - 51.9 ps
     - not recorded
     - 30.4 ps
   * - slices' alignment, latest sinks (limit 10 ps)
     - 14.2 ps
     - 7.6 ps
     - not recorded
     - 3.8 ps
   * - spine against the slices' window
     - 454.9 to 508.8 ps against 432.4 to 504.1 ps
     - 426.0 to 469.4 ps against 403.9 to 463.4 ps
     - not recorded
     - 243.9 to 270.9 ps against 253.2 to 287.3 ps

Run 8's figures come from its flat timing log; the window columns were
worked out from its printed groups, not judged by the script then.

The spine misses the plan's window at both corners, late at SS by 6.0 ps and
early at FF by 9.3 ps, and so did run 8's at SS. The spine's spread fits the
window at each corner (43.4 against 59.5 ps, 27.0 against 34.1 ps), but no
single shift fits both: the middle of the spine's arrivals moves from 257.4 ps
at FF to 447.7 ps at SS (1.74 times), the middle of the slices' window from
270.3 to 433.7 ps (1.61 times). To fit both corners the spine's clock must
scale as the slices' does. Two causes are likely and neither was tested: the
spine's delay chains are RVT BUFx2 cells, which slow more from FF to SS than
the slices' LVT buffers, and the slices' trees carry more wire delay, which
one set of RC rules keeps equal at both corners. The item stood in ``signoff/pending`` as ``flat_spine_window``;
flat setup, hold, insertion and skew pass at both corners.

Own checks
----------

On this build: ``make scan-shift`` shifts all 8 chains of each level,
``make hold-share`` reads 4.48% in the slice and 5.05% at the top (limit
10%), ``make vt-share`` 12.65% and 14.48% SLVT (limit 32%),
``make check-floorplan`` passes at both levels, ``make slice-window`` passes
at 51.9 ps, and ``make reset4`` and ``make wb-latency`` pass.

``make idle-power`` reads 5.50% (3.57 of 64.8 mW of standard-cell power for
the spine and four slices; limit 15%), against 5.71% on run 8.

Top run 10 (``top-09-spine-delay-cells``) took up the spine's window with
LVT delay chains.
