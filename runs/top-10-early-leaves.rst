Top run 11: early leaves of the spine's tree
============================================

Top run 10 (``top-09-spine-delay-cells``) left one leaf of the spine's
register tree ahead of the slices' combined clock window at FF. Flat timing
of run 10, grouped by the clock net at each spine register, showed that the
clock stage balances a group by a chain at its root, and that the group's
leaves still spread about its mean. The stage's own estimate of the leaves
that came out earliest::

  leaf (clock stage, SS)                  sinks  estimate   routed SS   routed FF
  clknet_4_1__leaf_clk_spine_y_regs           3   412.1 ps    433.4 ps    255.4 ps
  clknet_4_3__leaf_clk_spine_y_regs           8   415.1       436.7       260.1
  clknet_4_2__leaf_clk_spine_y_regs          10   415.9       437.0       260.4
  goal of the clock stage                         429.0

The spine's register tree routed about 21 ps later than the estimate and the
job table's about 33 ps later, so the stage's goal alone cannot place every
group. The window is tight at both ends, at FF on the
early side (the slices' SRAMs open it at 255.1 ps) and at SS on the late
side.

Fix
---

``flow/top_cts.tcl`` now visits every leaf of every group after the chains
are built. A leaf whose registers' mean lands more than 10 ps ahead of the
goal gets one buffer between its driver and its own registers. BUFx4, BUFx8
and BUFx12f are each put in, measured and taken out again, and the size that
lands the leaf nearest the goal is kept. The goal was lowered by 4 ps
(``SLICE_INSERTION_PS`` 213 in place of 217), because the spine sat in the
late half of the slices' window at SS. The chains at the groups' roots came
out the same as in run 10, since they are built of whole buffers, so in
effect this change decides which leaves get a buffer.

Trials
------

A first version padded each early leaf with the groups' BUFx2 chain cell,
which added 32 to 37 ps a leaf in the stage's estimate. It was stopped in
the clock stage. Three builds of the top were then made from the placed
database of run 10.

- In the first, each leaf buffer took every load of its leaf net. Six
  leaves got a BUFx12f (about 16 ps each). One of them also fed a long-wire repeater, and the two steering
  registers behind it (``u_steer.credits_returned[2]`` and
  ``u_steer.g_queue[2].credit[2]``) moved from 461.0 to 470.7 ps at SS,
  past the slices' window (461.5 ps). FF passed. The build was stopped
  there.
- In the second, the buffer takes only the leaf's own registers, and the
  goal is 425.0 ps. Two leaves got a BUFx12f::

    cts: leaf clknet_4_3__leaf_clk_spine_y_regs, 8 sinks from 414.3 to 430.2 ps with BUFx12f_ASAP7_75t_L
    cts: leaf clknet_4_1__leaf_clk_spine_y_regs, 3 sinks from 410.8 to 426.7 ps with BUFx12f_ASAP7_75t_L

  Flat timing passed the spine's window at both corners, but the buffers'
  nets had the same names as their instances, which Icarus rejected when
  ``make scan-shift`` read the netlist. The nets now end in ``_y``.
- The third is the clean rebuild of the commit below.

.. list-table:: Flat timing (``make flat-timing``), spine against the slices' window
   :header-rows: 1

   * - build
     - SS
     - FF
   * - run 10
     - 432.8 to 461.4 against 407.1 to 464.9 ps (passes)
     - 254.8 to 277.3 against 255.1 to 288.5 ps (fails by 0.3 ps)
   * - first trial
     - 436.9 to 470.7 against 403.8 to 461.5 ps (fails by 9.2 ps)
     - 259.1 to 277.8 against 253.0 to 286.4 ps (passes)
   * - second trial
     - 433.2 to 459.0 against 403.4 to 460.5 ps (passes)
     - 258.0 to 274.2 against 253.0 to 285.6 ps (passes)
   * - third build (clean rebuild)
     - 436.3 to 461.8 against 407.8 to 463.8 ps (passes)
     - 259.9 to 276.1 against 255.4 to 287.4 ps (passes)

The third build puts the same two leaves on a BUFx12f. The spine now fits
with 2.0 ps to spare at SS, on its late side, and 4.5 ps at FF, on its early
side. The two steering registers behind the long-wire repeater are still
among the latest at SS. Moving them would need the outlier rule to see them,
and in the stage's estimate they sit only 10 ps after their group's median.

Sign-off and flat timing
------------------------

``signoff run signoff/rde_top.toml --record`` on the clean rebuild (verdict
lines in ``signoff-rde_top.txt``) ends in SIGNOFF PASS with 29 checks.

.. list-table::
   :header-rows: 1

   * - figure
     - run 10
     - run 11 (clean rebuild)
   * - setup WNS at SS, hold WNS at FF (sign-off)
     - 0.0 and +7.3 ps
     - 0.0 and +7.3 ps
   * - worst data slew (sign-off, limit 0.32 ns)
     - 0.2944 ns at SS
     - 0.2891 ns at SS (``scan_in_gate_5/B``)
   * - IR drop, VDD and VSS (sign-off, limit 2.0%)
     - 1.50% and 1.80%
     - 1.50% and 1.80%
   * - cells, cell area (sign-off)
     - 25,724, 3,643.3 um2
     - 25,725, 3,643.9 um2
   * - flat setup and hold WNS, SS
     - 0.0 and +20.8 ps
     - 0.0 and +6.8 ps
   * - flat setup and hold WNS, FF
     - +55.6 and +3.7 ps
     - +89.5 and +3.7 ps
   * - flat insertion and skew, SS
     - 464.9 and 57.8 ps
     - 463.8 and 56.0 ps
   * - flat insertion and skew, FF
     - 288.5 and 33.7 ps
     - 287.4 and 32.0 ps

Flat hold at SS fell from +20.8 to +6.8 ps and stays positive. The path was
not studied further, since SS hold is not the binding corner. The record
``clean-02-make-signoff`` gives the own checks of this build, which all pass.
