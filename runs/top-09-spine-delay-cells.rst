Top run 10: LVT delay chains in the spine's clock
=================================================

Top run 9 (``top-08-slice-09``) left the spine's registers outside the
slices' combined clock window at both corners, 6.0 ps late at SS and 9.3 ps
early at FF. Flat timing of run 9, grouped by the clock net that drives each
spine register, showed where:

- late at SS: 245 registers of the job table, whose group the clock stage
  had padded to a mean 6.8 ps past its goal (435.8 against 429.0 ps, in the
  stage's own estimate), and which routed to 446.2 to 469.4 ps;
- early at FF: 119 registers, all on the spine's register tree
  (``clk_spine_y_regs``, 5 delay buffers) and the slice-edge groups
  (``clk_edge2_y`` and ``clk_edge3_y``, 8 and 7), the groups with the longest
  delay chains.

The chains were RVT BUFx2 cells. The spine's arrivals grew 1.74 times from
FF to SS and the slices' 1.61 times, and the groups with the longest RVT
chains were the earliest at FF.

Fix
---

``flow/top_cts.tcl`` builds the spine's delay chains, and the chains ahead of
re-hung outlier registers, from LVT BUFx2 cells, as the slices' trees are
LVT. A chain is now built one buffer at a time, measured after each, and
stops when the next buffer would overshoot the group's goal by more than it
falls short; sized from its first buffer's step, the job table's chain had
landed 13 ps past its goal in a first trial with LVT cells. The slice, the
floorplan, placement and the spine's target (217 ps after the slice pins)
are run 9's. The top was rebuilt from the clock stage.

.. list-table:: Clock stage, each group's mean arrival at SS (stage estimate, goal 429.0 ps)
   :header-rows: 1

   * - group
     - run 9 (RVT, sized from the first step)
     - run 10 (LVT, one at a time)
   * - ``clk_spine_y_regs``
     - 420.3 ps, 5 buffers
     - 425.5 ps, 7 buffers
   * - ``clk_edge2_y``, ``clk_edge3_y``
     - 432.7 and 418.7 ps, 8 and 7 buffers
     - 422.7 and 432.0 ps, 10 and 10 buffers
   * - ``u_steer.steer_clk``
     - 425.0 ps, 2 buffers
     - 429.2 ps, 3 buffers
   * - ``u_job_table.table_clk``
     - 435.8 ps, 5 buffers
     - 424.5 ps, 6 buffers
   * - ``u_egress.egress_clk``
     - 427.0 ps, 2 buffers
     - 432.0 ps, 3 buffers

Flat timing
-----------

.. list-table::
   :header-rows: 1

   * - figure (``make flat-timing``)
     - run 9, SS
     - run 10, SS
     - run 9, FF
     - run 10, FF
   * - setup and hold WNS
     - 0.0 and +18.9 ps
     - 0.0 and +20.8 ps
     - +86.0 and +3.7 ps
     - +55.6 and +3.7 ps
   * - insertion (limit 595 ps)
     - 469.4 ps
     - 464.9 ps
     - 287.3 ps
     - 288.5 ps
   * - skew over all sinks (limit 100 ps)
     - 65.5 ps
     - 57.8 ps
     - 43.3 ps
     - 33.7 ps
   * - widest slice window (limit 60 ps)
     - 51.9 ps
     - 51.9 ps
     - 30.4 ps
     - 30.4 ps
   * - slices' alignment (limit 10 ps)
     - 7.6 ps
     - 5.9 ps
     - 3.8 ps
     - 3.1 ps
   * - spine against the slices' window
     - 426.0 to 469.4 against 403.9 to 463.4 ps (fails)
     - 432.8 to 461.4 against 407.1 to 464.9 ps (passes)
     - 243.9 to 270.9 against 253.2 to 287.3 ps (fails)
     - 254.8 to 277.3 against 255.1 to 288.5 ps (fails)

The spine now fits at SS with 3.5 ps to spare and misses at FF by 0.3 ps, on
one register: ``u_steer.credits_returned[1]`` at 254.8 ps, with two more on
the same leaf of the spine's register tree (``clkbuf_4_1__f_clk_spine_y_regs``)
at 255.5 and 255.8 ps; the next earliest spine register is at 259.6 ps. The
item stays in ``signoff/pending`` with these figures. Another clock stage for
that leaf was not run.

Sign-off
--------

``signoff run signoff/rde_top.toml --record`` (verdict lines in
``signoff-rde_top.txt``) ends in SIGNOFF PASS with 29 checks, after the
slice's own sign-off was run again in this build folder (a first top run
there failed ``levels``, since no slice run had judged the slice's GDS in
that folder, and read 13.6 mW of power without the slices).

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 9
     - run 10
   * - setup WNS at SS, hold WNS at FF
     - 0.0 and +6.6 ps
     - 0.0 and +7.3 ps
   * - worst data slew (limit 0.32 ns)
     - 0.2832 ns at SS
     - 0.2944 ns at SS (``scan_in_gate_5/B``)
   * - IR drop, VDD and VSS (limit 2.0%)
     - 1.50% and 1.80%
     - 1.50% and 1.80%
   * - cells, cell area
     - 25,795, 3,648.8 um2
     - 25,724, 3,643.3 um2
   * - power
     - 227.9 mW
     - 227.9 mW

Own checks
----------

On this build: ``make scan-shift`` shifts all 8 chains of each level,
``make hold-share`` reads 4.48% in the slice and 4.89% at the top (limit
10%), ``make vt-share`` 12.65% and 14.52% SLVT (limit 32%),
``make check-floorplan`` passes at both levels, ``make slice-window`` passes
at 51.9 ps, and ``make idle-power`` reads 5.53% (3.58 of 64.8 mW of
standard-cell power for the spine and four slices; limit 15%).
