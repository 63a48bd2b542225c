Top run 2: port buffers, flow SDC, the grid over the slice edges and the spine's leaves
=======================================================================================

Top run 1 failed sign-off on equivalence and RTL match, port buffers,
shift-mode hold, clock-pin slew and IR drop. Run 2 took the fixes for each
into the flow at once, on the slice of run 5:

- The port buffers keep each port on its own net (the fault that looped the
  slice's netlist, ``runs/slice-04-bank-select``).
- Bit 47 of the egress capture is a constant outside the register.
- The flow SDC repairs hold against the shift mode's 0 ps input budget.
- The bumps form one checkerboard, which gives VSS 24 bumps instead of 18, and
  the M7 straps went from a 10.8 to a 5.4 um pitch.
- The tree's leaves are BUFx8 at least.

The first try of run 2 routed with 12 markers left after 64 passes, all on M6
at the slices' east edge::

  violation type: Short
    srcs: net:res_data\[179\] net:VDD
    bbox = (144.9560, 38.7840) - (144.9950, 38.8160) on Layer M6

At a 5.4 um pitch an M7 VDD strap ran across the edge of slices 0 and 2
(x = 144.83 to 145.37 um, edge at 144.85 um). Its M6 via pads then lay beside
the slices' M6 signal pins, and the router could not reach those pins without
a short. The straps now start 1.35 um later, so that none crosses an east or
west slice edge, and the second try routed with no marker.

Its sign-off run (DRC left to a run of its own, which passed in 23 minutes)
passed 22 checks: equivalence, RTL match, port buffers and shift-mode hold now
pass. Two misses were left:

.. list-table::
   :header-rows: 1

   * - check
     - run 1
     - run 2, second try
   * - clock-pin slew at TT (limit 60 ps)
     - 68 ps, six pins
     - 95.5 ps, seven pins
   * - IR drop, VDD (limit 2.0%)
     - 2.48%
     - 2.49%
   * - IR drop, VSS (limit 2.0%)
     - 3.78%
     - 2.28%

The slew sits on leaves of the spine's ungated register tree. The spine is
tall and narrow, and the tree builder's clusters spanned up to 159 um of it
(``clknet_4_15__leaf_clk_spine_y_regs``, 16 loads over 10 x 159 um). Clusters
are now kept to 40 um across.

The worst drop of both rails lies at the slices, at the same point of each
slice, while the spine's own cells see less than 0.6%. The checkerboard
brought VSS from 3.78% to 2.28%. M7 cannot be wider, since its width table
ends at 0.544 um, so M8 and M9 went from 1.6 to 2.0 um, their maximum width.

The third try routed with no marker in 19 minutes at 10 threads. Its whole
sign-off run ends in SIGNOFF OPEN with 27 checks passed (DRC among them)::

  OPEN  clocks  fail slew/func/TT: 101.95 ps (at most 60),
        u_egress.capture_valid[3]$_SDFF_PN0_/CLK; 7 of 4440 pins over
  OPEN  ir      fail drop/VDD: 2.1443 % (at most 2), 15 mV at u_slice1 (257.05, 157.701)

.. list-table::
   :header-rows: 1

   * - figure
     - run 2, second try
     - run 2, third try
   * - IR drop, VDD
     - 2.49%
     - 2.14%
   * - IR drop, VSS
     - 2.28%
     - 1.99%
   * - clock-pin slew at TT
     - 95.5 ps
     - 102.0 ps
   * - setup at SS, hold at FF (sign-off)
     - met
     - 0.0 ps and +4.0 ps

The 40 um cluster limit did not touch the slew: the long nets are not sink
clusters but the last level of the tree that the builder grows over the
whole die for the spine's 157 ungated registers, which all lie in the spine.
A trial of the clock stage alone with ``repair_clock_nets -max_wire_length
40`` after the tree cut those leaf nets to 21 to 23 um and the slew at
``u_egress.capture_valid[3]`` to 21 ps at SS. It is not yet routed.

Flat timing over both levels (``make flat-timing``) reads 526 ps of insertion
at SS, within 595, but 201 ps of skew: the spine's registers land at 467 to
526 ps and the slices' at 365 to 439 ps. The spine was balanced to the
slice's own insertion of 302 ps, which the slice's run reads through its
input driver, and the flat run sees about 245 ps. Engine idle power is 5.76%
of full load (``make idle-power``), scan shift passes through every chain at
both levels (``make scan-shift``).

Run 3 of the top took the repeaters into the clock stage and was rebuilt
from the tree (no router marker, 19 minutes). Only the clock, slack,
electrical, routing and IR checks were run on it::

  PASS  slack        30 of 30 items passed
  PASS  electrical   13 of 13 items passed
  FAIL  clocks       10 of 11 items passed
        fail pending/*: nothing fails under the pending row rde_top:clocks:*
  PASS  routing      6 of 6 items passed
  OPEN  ir           fail drop/VDD: 2.1449 % (at most 2)

Clock slew now passes, and its pending row is removed. DRC, LVS, equivalence,
gate-level simulation, power and the own checks were not run on this build.

A whole sign-off run of the rebuilt top followed. It passes 28 checks, DRC,
LVS, equivalence and gate-level simulation among them; IR drop stays open
(VDD 2.14%), and the record check fails on cell area (3657.8 um2 against the
3548.8 um2 recorded from the earlier build).
A second whole run with ``--record`` wrote the rebuilt top's figures to
``signoff.csv`` and ended in SIGNOFF OPEN, with IR drop the only miss.
