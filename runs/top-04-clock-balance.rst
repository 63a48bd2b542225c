Top run 5: outlying spine registers re-hung, slice pins aligned, slice of run 6
===============================================================================

Flat timing of top run 4 met setup, hold and insertion but read 214 ps of
skew at SS. Apart from each slice's own spread (``runs/slice-06-clock-window``),
the spine had a tail of late registers. On the clock-stage estimate of run 4
the spine's registers spanned 461 to 606 ps, and the latest ones were the
reset synchronizer and the egress's valid flags by the south edge. Their leaf
buffer stood at the north end of the spine, 170 um away, and the repeaters
that ``repair_clock_nets`` put on that wire added about 100 ps::

  clkbuf_4_1__f_clk_spine_y_regs at (156.8, 182.0)
  u_reset.u_sync.stage0_q        at (163.5,   7.8)

Smaller sink clusters did not help. With a 30 um cluster diameter, with 16
sinks a cluster, or with buffers every 40 um, the latest register still
landed at 561 to 606 ps in trials of the clock stage alone.

Fixes in the clock stage
------------------------

- Each register that lands more than 15 ps after its group's median gets a
  BUFx8 of its own beside it, fed from the level of its tree that lands it
  nearest the median, with BUFx2 delay if that level is more than 10 ps
  early. Repeaters left without a load are removed. Run 5 re-hung 13
  registers.
- The slice pins are padded to the latest of them, where the earlier rule
  padded to their mean and left slice 1 about 20 ps after the others.
- The spine's target is the slices' mean pin arrival plus their insertion,
  246 ps with the slice of run 6.

On the clock-stage estimate a trial of these rules brought the spine's
registers from 461 to 606 ps down to 480 to 522 ps.

Results
-------

Detailed routing ended with no marker. The flow's final report reads setup
0.0 ps at SS and hold +7.4 ps at FF.

Flat timing (``make flat-timing``):

.. list-table::
   :header-rows: 1

   * - figure
     - run 4, SS
     - run 5, SS
     - run 5, FF
   * - setup WNS
     - 0.0 ps
     - 0.0 ps
     - +47.8 ps
   * - hold WNS
     - +20.3 ps
     - +7.7 ps
     - +5.0 ps
   * - spine registers
     - 447.8 to 591.2 ps
     - 459.7 to 517.0 ps
     - 260.6 to 299.2 ps
   * - slice 0 registers
     - 417.7 to 487.6 ps
     - 448.7 to 520.9 ps
     - 278.1 to 333.2 ps
   * - insertion (limit 595 ps)
     - 591.2 ps
     - 520.9 ps
     - 333.2 ps
   * - skew (limit 100 ps)
     - 213.5 ps
     - 77.6 ps
     - 72.7 ps

Flat timing passes at both corners, and its pending row is removed. The
other own checks were run on the same build: scan shift through every chain
of the flat routed netlists (``make scan-shift``, 8 of 8 chains at each
level), SLVT share (slice 12.9%, top 14.6%), hold-buffer share (slice 5.8%,
top 5.7%), the floorplan check of the top, and idle power (5.74% of full
load). Each slice still spreads its own sinks over 72 ps against the plan's
60 ps.
