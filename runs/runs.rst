Runs
====

Each row is one run of the flow, with the figures of the last stage it
reached. Setup is at SS and hold at FF, both with 5% OCV. Figures marked
"flow" are the flow's own estimates, and those marked "sign-off" come from
``signoff run`` on the final database. Figures that rest on the SRAM models
are estimates, because those models have typical timing only.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - slice 1, first outline
     - placed
     - -469 (flow)
     - -151,343
     - -10.7
     - not routed
     - not routed
     - 2,391
     - slice-01-placement
   * - slice 1b, ``scan_en`` setup cut in the flow
     - global route
     - -60.6 (flow)
     - -4,292
     - +7.8
     - 0
     - detailed route stopped (DRT-0073)
     - 2,675
     - slice-02-metadata-macro
   * - slice 2, upright metadata macro
     - final, GDS, views
     - +32.3 (flow), -95.5 (sign-off)
     - 0 (flow), -9,717 (sign-off)
     - -25.6 (flow), +0.5 (sign-off)
     - 0
     - 0
     - 2,798
     - slice-03-clock-tree
   * - slice 2, clock stage trial with SRAM clock buffers
     - clock tree only
     - -139 (flow)
     - -32,989
     - +13.8
     - not routed
     - not routed
     - 2,692
     - slice-03-clock-tree
   * - top 1, tree with latches on the spine tap
     - clock tree
     - -139.3 (flow)
     - -1,667
     - -28.4
     - not routed
     - not routed
     - 3,637
     - top-01-clock-tree
   * - top 1, latches on the slice branches
     - final, GDS, flat timing
     - 0.0 (flow), -95.5 (flat)
     - 0 (flow), -38,800 (flat)
     - -32.5 (flow), -21.7 (flat)
     - 0
     - 0
     - 3,685
     - top-01-clock-tree
   * - slice 4, bank select per lane, SRAM buffers beside the SRAM
     - final, sign-off in part
     - +45.6 (flow), -16.4 (sign-off)
     - 0 (flow), -343 (sign-off)
     - -49.1 (flow), -14.6 (sign-off, shift)
     - 0
     - 0
     - 2,584
     - slice-04-bank-select
   * - slice 4, clock stage trial with SRAM buffers beside the tree
     - global route
     - -21.5 (flow)
     - -628
     - +8.3
     - 0
     - not routed
     - 2,611
     - slice-04-bank-select
   * - slice 5, SRAM buffers beside the tree, flow SDC, ECO
     - final, GDS, views, sign-off
     - +15.9 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 2,623
     - slice-05-eco
   * - top 2, grid clear of the slice edges, bumps as a checkerboard
     - final, GDS, sign-off
     - 0.0 (flow)
     - 0
     - +3.7 (flow)
     - 0
     - 0
     - 3,644
     - top-02-grid-and-tree
   * - top 3, repeaters on long clock wires
     - final, GDS, sign-off in part
     - 0.0 (sign-off)
     - 0
     - +3.4 (sign-off)
     - 0
     - 0
     - 3,658 (flow)
     - top-02-grid-and-tree
   * - top 4, M7 over the slices at 2.7 um, spine balanced to 237 ps
     - final, GDS, sign-off, flat timing
     - 0.0 (sign-off), 0.0 (flat)
     - 0
     - +9.5 (sign-off), +5.1 (flat)
     - 0
     - 0
     - 3,647
     - top-03-slice-grid
   * - slice 6, clock ECO for one window, two more ECO rounds
     - final, GDS, views, sign-off
     - +14.6 (sign-off)
     - 0
     - +5.0 (sign-off)
     - 0
     - 0
     - 2,642
     - slice-06-clock-window
   * - top 5, outliers re-hung, slice pins aligned, slice 6
     - final, GDS, sign-off, flat timing
     - 0.0 (flow), 0.0 (flat)
     - 0
     - +7.4 (flow), +5.0 (flat)
     - 0
     - 0
     - 3,650
     - top-04-clock-balance
   * - slice 7, clock cells held in the ECO rounds after the clock ECO
     - final, GDS, views, sign-off
     - +11.2 (sign-off)
     - 0
     - +5.1 (sign-off)
     - 0
     - 0
     - 2,648
     - slice-07-clock-cells-held
   * - top 6, slice 7, spine balanced to 252 ps
     - final, GDS, sign-off (slew fails), flat timing
     - 0.0 (sign-off), 0.0 (flat)
     - 0
     - +7.8 (sign-off), +5.1 (flat)
     - 0
     - 0
     - 3,645
     - top-05-slice-07
   * - top 6, slew-repair ECO round on the routed top
     - ECO stopped in detailed route (DRT-1231)
     - not reached
     - not reached
     - not reached
     - 0
     - not routed
     - not reached
     - top-05-slice-07
   * - top 7, data nets split to 32 loads, slew repaired to 280 ps in the flow
     - final, GDS, sign-off (pass), flat timing
     - 0.0 (sign-off), 0.0 (flat)
     - 0
     - +9.5 (sign-off), +5.1 (flat)
     - 0
     - 0
     - 3,669
     - top-06-fanout
   * - clean rebuild of both levels (``make signoff``), top run 7's flow
     - final, GDS, views, sign-off of both levels (pass), own checks
     - 0.0 (top sign-off), +11.2 (slice)
     - 0
     - +9.3 (top sign-off), +5.1 (slice)
     - 0
     - 0
     - 3,670 (top), 2,648 (slice)
     - clean-01-make-signoff
   * - top 8, tree builder on one thread, rebuilt from the clock stage
     - final, GDS, sign-off (pass), flat timing
     - 0.0 (sign-off), 0.0 (flat)
     - 0
     - +9.0 (sign-off), +5.1 (flat)
     - 0
     - 0
     - 3,670
     - top-07-cts-one-thread
   * - slice 8, outline at 54% utilization (trial, not adopted)
     - final (flow only), clock window 135.4 ps against 60
     - -5.0 (flow)
     - -5.0
     - +5.1 (flow)
     - 0
     - 0
     - 2,666
     - slice-08-outline-trial
   * - slice 8, second trial: delay chains on the buffers' output sides, two clock ECO passes
     - ECO round stopped in global route (GRT-0116); window 58.9 ps
     - -46.2 (flow, after one ECO round)
     - -729
     - -4.5 (flow)
     - GRT-0116 in the ECO round
     - not reached
     - not reached
     - slice-08-outline-trial
   * - slice 9, outline at 54%, tree buffers legalized by the placer, not moved by the tree builder
     - final, GDS, views, sign-off (electrical fails: slew 0.3478 ns on one net)
     - +13.8 (flow)
     - 0
     - +3.1 (flow)
     - 0
     - 0
     - 2,599
     - slice-09-outline
   * - slice 9, slew repaired on the routed slice
     - final, GDS, views, sign-off (pass)
     - +13.8 (sign-off)
     - 0
     - +2.9 (sign-off)
     - 0
     - 0
     - 2,600
     - slice-09-outline
   * - top 9, on slice run 9 (321.6 by 208.9 um), spine balanced to 217 ps
     - final, GDS, sign-off (pass), flat timing (spine window open)
     - 0.0 (sign-off), 0.0 (flat)
     - 0
     - +6.6 (sign-off), +3.7 (flat)
     - 0
     - 0
     - 3,649
     - top-08-slice-09
   * - top 10, spine delay chains LVT and built one buffer at a time
     - final, GDS, sign-off (pass), flat timing (spine 0.3 ps early at FF)
     - 0.0 (sign-off), 0.0 (flat)
     - 0
     - +7.3 (sign-off), +3.7 (flat)
     - 0
     - 0
     - 3,643
     - top-09-spine-delay-cells
   * - top 11, first trial: a buffer on each early leaf, repeaters included
     - final, flat timing (spine 9.2 ps late at SS)
     - 0.0 (flow), 0.0 (flat)
     - 0
     - +7.2 (flow), +3.7 (flat)
     - 0
     - 0
     - 3,644 (flow)
     - top-10-early-leaves
   * - top 11, second trial: the leaf's own registers only, spine aimed 4 ps earlier
     - final, flat timing (pass), scan shift stopped on the netlist's names
     - 0.0 (flow), 0.0 (flat)
     - 0
     - +7.2 (flow), +3.7 (flat)
     - 0
     - 0
     - 3,644 (flow)
     - top-10-early-leaves
   * - clean rebuild of both levels (``make signoff``), commit ``a76b19f``: slice 9, top 11
     - final, GDS, views, sign-off of both levels (pass), own checks (pass)
     - 0.0 (top sign-off), +13.8 (slice)
     - 0
     - +7.3 (top sign-off), +2.9 (slice)
     - 0
     - 0
     - 3,644 (top), 2,600 (slice)
     - clean-02-make-signoff, top-10-early-leaves
   * - top 12 trial: slew ECO on top run 11's routed database (not committed)
     - ECO detailed route stopped (DRT-1231), both trials
     - not reached
     - not reached
     - not reached
     - 0
     - stopped at 231 and at 296
     - not reached
     - top-12-eco-trial
   * - top 13: slew ECO stage on top run 11's routed database, every net routed again
     - ECO, final, GDS, views, sign-off (pass), flat timing (pass), own checks
     - 0.0 (sign-off; +17.2 at flops), +13.8 (flat, in slice 0)
     - 0
     - +6.5 (sign-off), +3.7 (flat)
     - 0
     - 0
     - 3,644
     - top-13-eco
   * - top 14: the ECO stage clears the tree builder's rules and routes only the touched nets
     - ECO, final, GDS, views, sign-off (pass), flat timing (pass), own checks
     - 0.0 (sign-off; +18.8 at flops), +13.8 (flat, in slice 0)
     - 0
     - +7.3 (sign-off), +3.7 (flat)
     - 0
     - 0
     - 3,644
     - top-14-eco-ndr
   * - slice, clean rebuild 3, first attempt (commit ``340d468``); the clock stage differs from run 9 by three cells' orientation
     - final, GDS (the top stopped by hand in its clock stage)
     - -5.4 (flow)
     - -41.4
     - +2.3 (flow)
     - 0
     - 0
     - 2,583
     - clean-03-make-signoff
   * - slice 10: clean rebuild 3, second attempt (commit ``09670e9``, finer SRAM step in the clock ECO)
     - final, GDS, views, sign-off (pass), own checks (pass)
     - +6.6 (sign-off)
     - 0
     - +2.2 (sign-off)
     - 0
     - 0
     - 2,583
     - clean-03-make-signoff
   * - top 15: clean rebuild 3 on slice 10 (commit ``09670e9``)
     - final, GDS, views, sign-off (record check fails), flat timing (misses), own checks
     - 0.0 (sign-off; lock-up latches), +6.6 (flat, in slice 0)
     - 0
     - +9.9 (sign-off), +2.2 (flat)
     - 0
     - 0
     - 3,661
     - clean-03-make-signoff
   * - slice 11: clean rebuild 4 (commit ``e234937``, slice pin latency 225 ps in the SDC)
     - final, GDS, views, sign-off (pass), own checks (pass)
     - +0.5 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0
     - 2,585
     - clean-04-reset-budget-views
   * - top 16: clean rebuild 4 on slice 11 (commit ``7f30614``: per-slice resets, slice pin step, shift views)
     - final, GDS, views, sign-off (pass), flat timing (spine window missed at SS), own checks
     - 0.0 (sign-off; +5.2 at flops), +0.5 (flat, in slice 3)
     - 0
     - +8.7 (sign-off), +6.4 (flat)
     - 0
     - 0
     - 3,674
     - clean-04-reset-budget-views
   * - top 17: top 16 with the clock trim stage (13 chain buffers from LVT to SLVT)
     - final, GDS, views, sign-off (pass), flat timing (pass), own checks (pass)
     - 0.0 (sign-off; +10.4 at flops), +0.5 (flat, in slice 3)
     - 0
     - +9.0 (sign-off), +6.4 (flat)
     - 0
     - 0
     - 3,674
     - top-17-clock-trim
   * - slice 12: clean rebuild 5, ``make signoff`` in a fresh clone (commit ``d147f10``)
     - final, GDS, views, sign-off (pass); every database equal to run 11's
     - +0.5 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0
     - 2,585
     - clean-05-make-signoff
   * - top 18: clean rebuild 5 on slice 12 (clock stage differs from run 16's; 11 chain buffers trimmed)
     - final, GDS, views, sign-off (pass), own checks (flat timing fails slice 2's pin latency by 0.7 ps)
     - 0.0 (sign-off; +11.0 at flops), +0.5 (flat, in slice 2)
     - 0
     - +9.4 (sign-off), +6.4 (flat)
     - 0
     - 0
     - 3,675
     - clean-05-make-signoff
   * - top 19: top 17's routed database with the slice pins trimmed (2 branch buffers and 1 leaf buffer to RVT, 13 chain buffers to SLVT)
     - final, GDS, views, sign-off (pass), flat timing (pass), own checks (pass)
     - 0.0 (sign-off; +10.2 at flops), +0.5 (flat, in slice 0)
     - 0
     - +9.0 (sign-off), +6.4 (flat)
     - 0
     - 0
     - 3,674
     - top-19-pin-trim
   * - slice 13: clean rebuild 6, ``make signoff`` in a fresh clone (commit ``167277f``)
     - final, GDS, views, sign-off (pass); every database equal to run 11's
     - +0.5 (sign-off)
     - 0
     - +6.4 (sign-off)
     - 0
     - 0
     - 2,585
     - clean-06-make-signoff
   * - top 20: clean rebuild 6 on slice 13 (clock stage differs from runs 16 and 18; from global route on equal to runs 16 and 19)
     - final, GDS, views, sign-off (pass), flat timing (pass), own checks (pass)
     - 0.0 (sign-off; +10.2 at flops), +0.5 (flat, in slice 0)
     - 0
     - +9.0 (sign-off), +6.4 (flat)
     - 0
     - 0
     - 3,674
     - clean-06-make-signoff

The main sign-off figures of each level are kept in ``signoff.csv``, which
``signoff run --record`` writes and the sign-off's record check compares.
