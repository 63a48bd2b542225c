Slice run 9: the outline at 54% utilization, with the tree built on the plan's geometry
=======================================================================================

Run 8 placed the slice at 54.4% on a smaller outline, but the clock ECO after
routing could not bring its sinks into the plan's 60 ps window without
rerouting the tree's long nets (``slice-08-outline-trial``). This run looked
for the cause of the wide window, found it in the tree builder's placement of
its own buffers, and adopted the smaller outline with that fixed. The
``slice_utilization`` item leaves ``signoff/pending``.

Diagnosis
---------

The routed slice of run 7, read with its own extraction at SS and the source
latency at 0, grouped by the branch buffers that feed each leaf
(``clkbuf_<level>_<n>`` in the tree builder's names)::

  level-2 branch          leaves  mean arrival  range           leaf x (um)
  clkbuf_2_0_0_gated_clk      62      274.3     267.5 to 280.2   21 to 88
  clkbuf_2_1_0_gated_clk      41      286.3     277.9 to 297.7   20 to 67
  clkbuf_2_2_0_gated_clk      76      306.3     276.9 to 341.1   90 to 131
  clkbuf_2_3_0_gated_clk      67      329.6     320.4 to 337.9   104 to 139

Each leaf's flops sat within 1.7 ps of one another, and every leaf was five
buffers below the root gate, so the 74 ps spread of the flops came from the
wires between the levels, not from the leaves or the depth. The branch
buffers showed why: six of the eight level-3 buffers and 19 of the 32 level-5
buffers stood at x = 60.9 to 69.3 um, in and beside channel 1, whatever part
of the slice they fed. The tree builder's obstruction-aware placement of its
buffers had moved the branch points that fell on SRAMs into that channel, so the level-5 nets to the eastern leaves ran 60 to
100 um, for example ``clkbuf_5_21__f_gated_clk`` at (67.7, 57.8) driving
leaves at x = 122 to 131 um in the control band. The eastern flops landed
about 70 ps after the western ones, and the clock ECO then had to delay 160
leaves (166 in run 8), rerouting the long nets that feed them.

Fix
---

The tree is built with ``-no_obstruction_aware``: the builder puts its
buffers at the H-tree's points and the detailed placer legalizes each into the
nearest free rows, so the branch points spread over all three channels and
the band. From run 8's placed database, with only the clock stage's tree and
SRAM buffers run and the placement estimate read at SS (source latency 0):

.. list-table::
   :header-rows: 1

   * - tree builder
     - flops
     - SRAMs
     - window over all sinks
   * - obstruction-aware (runs 7 and 8)
     - 284.0 to 360.6 ps
     - 254.9 to 305.5 ps
     - 105.7 ps
   * - ``-no_obstruction_aware`` (run 9)
     - 289.8 to 311.1 ps
     - 255.7 to 274.8 ps
     - 55.4 ps

The legalizer moved no cell more than 9.9 um in that stage. The outline is
run 8's: channels of 7.668 um (142 sites) in place of 9.018, a control band of
12.69 um (47 rows) in place of 14.04, and a die of 139.266 by 98.850 um.

A second cause stopped the first ECO round after routing, as it had stopped
run 8's second trial::

  eco: 105 nets routed again
  [ERROR GRT-0116] Global routing finished with congestion.

With ``-verbose``, the router's report for that round counted 22 nets, a
demand of 225 against 545,831 resources, and a total overflow of 1, on one M3
edge. The global router of a routed database sees only the nets that the
round routes again, so this is one edge with no M3 capacity under a pin, not
a crowded slice. The ECO rounds and the clock ECO now end the incremental
global route with ``-allow_congestion`` and a congestion report, and each
stops with an error when the detailed router leaves any violation, so the
detailed router's count decides.

Slew after routing
------------------

The first sign-off of run 9 failed one check::

  FAIL  electrical   11 of 13 items passed
        fail slew/func/SS: 9 pins over; worst place4353/A 0.3478 ns (at most 0.32), place4354/A 0.3444 ns (at most 0.32)

All nine pins hang on one net, ``net4355``: a BUFx2 in the east column at
(126, 41) drives eight loads spread to x = 18 um, 44.6 fF of wire. The
placement estimate kept it under the library's limit, which the slice's flow
repaired against with no margin; routed, it read 348 ps. A new stage after
the last ECO round (``flow/eco_slew.tcl``) repairs slew and capacitance on the
routed slice against its own extraction, 12% under the limits as the top's
flow keeps, and routes only the nets it touched::

  eco_slew: 9 slew violations before, worst slack -27.8 ps
  [INFO RSZ-0039] Resized 1 instances.
  [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
  eco_slew: 5 nets routed again

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure (slice, flow unless marked)
     - run 7
     - run 8 (first trial)
     - run 9
   * - utilization at placement (``make check-floorplan``)
     - 47.8%
     - 54.4%
     - 54.4% (pass)
   * - region density at placement: channels, band, east column
     - 41.8 to 48.8%, 49.3%, 50.8%
     - 49.6 to 50.1%, 59.2%, 55.9%
     - 49.6 to 50.1%, 59.2%, 55.9%
   * - setup WNS at SS: after the tree, after global route
     - -35.4, -14.8 ps
     - -7.0, -18.5 ps
     - +0.1, -55.0 ps
   * - setup WNS at SS on the routed slice's extraction, before the ECO rounds
     - not recorded
     - not recorded
     - -25.6 ps
   * - sinks before the clock ECO (extracted, SS, from the clock pin)
     - flops 234.6 to 304.5, SRAMs 194.5 to 223.5 ps
     - not recorded
     - flops 233.2 to 269.6, SRAMs 181.6 to 234.0 ps
   * - clock ECO: delay buffers, nets routed again
     - 160, not recorded
     - 166, not recorded
     - 17, 24
   * - clock window over all sinks (``make slice-window``, limit 60 ps)
     - 57.5 ps
     - 135.4 ps
     - 51.9 ps (flops 230.6 to 267.7, mean 246.4; SRAMs 215.8 to 232.8), after the slew round
   * - setup and hold WNS, final (flow)
     - +11.2 and +5.1 ps
     - -5.0 and +5.1 ps
     - +13.8 and +2.9 ps
   * - cells, cell area and hold buffers' share, final (flow)
     - 21,127, 2,647.9 um2, 6.1%
     - 21,321, 2,665.9 um2, 6.1%
     - 20,470, 2,599.0 um2, 4.5%

Global route read 55 ps short after its repair, where run 8 read 18.5 ps;
the routed slice read -25.6 ps, and the first ECO round's Vt swaps and sizing
brought it to +8.5 ps. The worst path at global route ran from
``u_lanes.operand_positive[1]`` through the adder and majority chain into
``u_lanes.write_row[5]`` (-55.0 ps); why global route read worse than run 8's
was not analysed, since the routed figures were better.

The flops' mean insertion from the slice's clock pin fell from 281.7 to
246.4 ps, so the top's clock stage now balances the spine to 217 ps after the
slice pin (252 in run 7). The density and congestion maps of run 9 replace
run 7's as ``rde_slice_density.png`` and ``rde_slice_congestion.png``.

Sign-off
--------

``signoff run signoff/rde_slice.toml --record`` on the final slice of run 9
(verdict lines in ``signoff-rde_slice.txt``) ends in SIGNOFF PASS with 28
checks:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - run 7
     - run 9
   * - setup WNS at SS, hold WNS at FF
     - +11.2 and +5.1 ps
     - +13.8 and +2.9 ps
   * - IR drop, VDD and VSS (limit 0.5%)
     - 0.35% and 0.32%
     - 0.40% and 0.39%
   * - power
     - 53.9 mW
     - 53.6 mW
   * - cell area, die area
     - 2,648.4 um2, 14,360.3 um2
     - 2,599.5 um2, 13,766.4 um2

The hold margin fell from 5.1 to 2.9 ps at FF. The top's flat timing reads a
slice's hold a few picoseconds worse than the slice alone, so the flat run is
the check that decides it (``top-08-slice-09``).
