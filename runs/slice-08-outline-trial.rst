Slice run 8: an outline at 54% utilization (trials, not adopted)
================================================================

The frozen outline (143.3 by 100.2 um) holds the placed slice at 47.8%
against the plan's 54%. This run tried the outline that the placed cell area
of run 7 calls for, with the RTL and every other flow setting unchanged. It
placed and routed clean, but the clock ECO after routing broke the slice's
clock window and left setup 5 ps short; a second trial with the delay chains
moved met the window at 58.9 ps but lost 46 ps of setup on an SRAM read and
stopped in the next ECO round's global route. The outline was not adopted and
the utilization item stays open.

Outline
-------

Run 7 placed 2,364.5 um2 of cells over 4,950.8 um2 of free area. At 54% the
free area is 4,379 um2, 572 um2 less. Run 7's regions were all under 51%
(``make check-floorplan``), so both the channels and the band gave some of
it: channels 9.018 to 7.668 um (142 sites) and the control band 14.04 to
12.69 um (47 rows). The die became 139.3 by 98.9 um, and the top 321.6 by
208.9 um (8.1 um channel).

.. list-table::
   :header-rows: 1

   * - figure (slice, flow unless marked)
     - run 7
     - run 8
   * - utilization at placement (``make check-floorplan``)
     - 47.8%
     - 54.4% (pass)
   * - region density at placement: channels, band, east column
     - 41.8 to 48.8%, 49.3%, 50.8%
     - 49.6 to 50.1%, 59.2%, 55.9%
   * - density map, 2.16 um bins: maximum, bins over 70%
     - 78.8%, 49 of 1,156
     - 85.9%, 84 of 1,040
   * - global route overflow
     - 0
     - 0
   * - setup WNS at SS: placed, after the tree, after global route
     - -84.4, -35.4, -14.8 ps
     - -131.6, -7.0, -18.5 ps
   * - detailed route
     - 0 violations
     - 0 violations, 13 minutes
   * - setup WNS at SS after the two ECO rounds before the clock ECO
     - +15.9 ps
     - +11.6 ps
   * - setup and hold WNS, final
     - +11.2 and +5.1 ps (sign-off)
     - -5.0 and +5.1 ps
   * - clock window over all sinks (``make slice-window``, limit 60 ps)
     - 57.5 ps
     - 135.4 ps (flops 253.9 to 388.1 ps, SRAMs 252.7 to 273.9 ps)

The density and congestion maps of run 8 are ``slice-08-density.png`` and
``slice-08-congestion.png`` (run 7's are ``rde_slice_density.png`` and
``rde_slice_congestion.png``), written by ``make maps``. Density runs from
blue (0) through green and yellow to red (100%), macros grey, a white dot on
each bin over 70%. The congestion picture shows the horizontal layers (left)
and the vertical layers (right) from M2 to M6 as routed tracks over the
router's capacity; over the macros only M5 and M6 remain, and those bins
read 85 to 95% in both runs.

What failed
-----------

The clock ECO gave 166 delay buffers to early leaves and SRAMs (160 in run
7), but the flops of 17 leaves then landed past the window, up to 75 ps
beyond it. The latest flops, on ``clkbuf_leaf_91_gated_clk``, show why::

   11   32.2   17.0   20.3 1089.1 ^ clkbuf_5_22__f_gated_clk/Y (BUFx12f_ASAP7_75t_SL)
             207.3   62.3 1151.4 ^ clk_eco_delay6846/A (BUFx2_ASAP7_75t_R)
    1    0.8   20.3   60.6 1212.0 ^ clk_eco_delay6846/Y (BUFx2_ASAP7_75t_R)

The ECO planned one buffer of about 26 ps there. The net that feeds it,
``clknet_5_22__leaf_gated_clk``, was routed again once the buffers joined it,
and came back at 170.3 um with 50.4 um on M3, where the routed tree had it at
94.4 um on M4 to M6. The wire then cost 62 ps and its 207 ps slew doubled the
buffer's delay. Over all 32 level-5 clock nets the ECO's reroute added 179 um
(10%) and 91 um of M3 in run 8, against 46 um and 20 um in run 7: the denser
slice leaves the incremental router less room on the upper layers, and it
detours.

Setting the routing layers before the incremental global route, in place of
after it, was tried in a second pass from the first ECO round. It changed
nothing: the ECO rounds gave the same figures to the picosecond, so the
clock-layer range was not the cause.

A second trial kept the upper nets whole: each leaf's delay chain went on the
leaf buffer's output side, between the buffer and its flops (the last buffer
a BUFx3), and each SRAM's chain between its clock buffer and the SRAM (the
last buffer a copy of that clock buffer). Only short nets were then routed
again (296). Measured on the ECO's own database with a new extraction:

.. list-table::
   :header-rows: 1

   * - clock ECO
     - flops
     - SRAMs
     - window (limit 60 ps)
   * - input side, as in run 7
     - 253.9 to 388.1 ps
     - 252.7 to 273.9 ps
     - 135.4 ps
   * - output side, one pass
     - 250.0 to 311.3 ps
     - 244.8 to 283.2 ps
     - 66.5 ps
   * - output side, a second pass on the first one's extraction
     - 260.5 to 313.4 ps
     - 255.7 to 314.6 ps
     - 58.9 ps

A BUFx2 that drives a leaf's flops took 37 to 53 ps (median 44.6), against
the 26 ps a step that the ECO plans with, so the first output-side pass
overshot until its last buffer became a BUFx3. The SRAM chains gave 22 to
57 ps where the ECO planned 40. After the second pass ``u_bank1_ram2`` was
the latest sink of the slice, and its read paths opened the next ECO round at
-45.9 ps setup (-35.6 ps after the Vt swaps). The round after that stopped in
global routing::

  eco: 310 nets routed again
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

so the denser slice also lacks room for the ECO rounds' own reroutes. The
trial ended there; its flow changes were not kept.

Setup (first trial): the worst path is an SRAM read from ``u_bank0_ram0`` into
``u_lanes.write_row[90]``, -5.0 ps. The last ECO round's sizing estimated
+7.1 ps on it but left its cells unchanged.

Outcome
-------

The frozen outline stays, and ``slice_utilization`` stays in
``signoff/pending``. An outline at 54% needs the clock window met without
rerouting the tree in a full layout, for example by an ECO before detailed
routing on global-route parasitics, with SRAM delay steps measured rather
than assumed, and it needs room on the upper layers for the ECO rounds'
reroutes. No top was built on run 8, and no sign-off was run on it.
