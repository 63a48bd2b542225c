Own checks on bad inputs
========================

Each of the project's own checks was run once on a deliberately broken input
by ``make faults`` (``scripts/faults/run_faults.sh``), on the databases and
netlists of the clean rebuild of slice run 9 and top run 11. A case passes
only when the check fails and prints the expected miss. All fifteen were
caught::

  fault check_floorplan_orientation: caught (FAIL  orientation u_bank0_ram0: is R0, wanted MY)
  fault check_floorplan_density: caught (FAIL  density channel 0: 197.9% (1274.7 um2 cells in 644.2 um2), wanted 70 at most)
  fault check_floorplan_utilization: caught (FAIL  utilization: 47.60% (2080.3 um2 cells, 13148.3 um2 core, 8778.0 um2 macros), wanted 54 +- 1)
  fault slice_window: caught (clock_window: FAIL, window 79.3 ps, limit 60 ps)
  fault hold_share: caught (hold_share rde_slice: 3740 hold buffers, 428.9 of 2912.0 um2 cell area, 14.73% (limit 10%) FAIL)
  fault vt_share: caught (slvt_share rde_slice: 11536 of 20481 cells SLVT, 56.33% (limit 32%) FAIL)
  fault scan_shift: caught (scan_shift: FAIL at 2700.0 ns: chain 4: scan_out is x at bit 1)
  fault reset4: caught (reset4_gates: FAIL (log .../reset4_work/reset4_gates.log))
  fault wb_latency: caught (wb_latency: FAIL at 273.000 ns: slot 10: bank 0 macro 0 half 0 not written within 20 cycles)
  fault wb_latency_row_pair_swap: caught (wb_latency: FAIL at 313.040 ns: slot 44: row 44 element 0 holds sum -1 and vote -1, expected 1)
  fault gating_slice_gate_open: caught (gating: FAIL, open while quiet: u_slice0.u_root_gate u_slice1.u_root_gate u_slice2.u_root_gate u_slice3.u_root_gate)
  fault gating_egress_gate_stuck: caught (gating: FAIL, open while quiet: u_egress.u_clock_gate)
  fault gating_egress_gate_busy: caught (gating: FAIL, open while quiet: u_egress.u_clock_gate)
  fault flat_timing: caught (FAIL flat_timing ss)
  fault idle_power: caught (idle_power: FAIL, standard-cell idle power is 36.00% of full load, limit 15%)
  faults: 15 caught, 0 missed

.. list-table::
   :header-rows: 1

   * - check
     - bad input
   * - ``make check-floorplan``, orientation
     - bank 0 macro 0 turned to R0 in a copy of the placed slice
       (``flip_bank_macro.tcl``)
   * - ``make check-floorplan``, region density
     - every logic cell of the control band moved into channel 0 in a copy of
       the placed slice (``crowd_channel.tcl``)
   * - ``make check-floorplan``, utilization
     - every eighth standard cell removed from a copy of the placed slice, as
       a synthesis that lost logic would (``drop_cells.tcl``, 2,274 cells)
   * - ``make slice-window``
     - the first leaf clock buffer in the routed slice's netlist,
       ``clkbuf_leaf_0_gated_clk``, made a weak delay cell with the same pins
       (HB1xp67) in a copy of the netlist; its flops land 27 ps after the
       latest sink
   * - ``make hold-share``
     - a buffer named as hold repair names them in front of 2,143 flop inputs
       of a copy of the final slice (``hold_buffers.tcl``)
   * - ``make vt-share``
     - every second RVT or LVT cell of a copy of the final slice swapped to
       its SLVT twin (``slvt_swap.tcl``, 19,781 cells)
   * - ``make scan-shift``
     - the scan enable of one scan flop left open in a copy of the final
       slice and its netlist (``scan_enable_cut.tcl``)
   * - ``make reset4``
     - the egress clock gate's enable tied low in a copy of the synthesized
       top, the netlist form of ``tests/reset4/fault_egress_gate_reset.patch``
       (the patch itself needs a new synthesis, since the RTL run does not
       show the fault)
   * - ``make wb-latency``
     - ``tests/wb_latency/fault_lost_row_write.patch`` applied to a copy of
       the RTL: the bank write enable never rises. Also
       ``fault_row_pair_swap.patch``, the mutant that starts bank 0's row
       pair on the odd row and survives the sign-off benches; the rows read
       back by the bit map show both halves swapped (88 wrong elements)
   * - ``make gating``
     - each of ``tests/gating/fault_slice_gate_open.patch`` (the slices'
       root gate enabled always), ``fault_egress_gate_stuck.patch`` (the
       reset and result terms of the egress gate's enable replaced by 1) and
       ``fault_egress_gate_busy.patch`` (its buffer term inverted) applied to
       a copy of the RTL. These are the three clock-gate mutants that survive
       the sign-off benches.
   * - ``make flat-timing``
     - the top's function SDC with 400 ps of setup uncertainty in place of
       25 ps; setup WNS read -361.2 ps at SS and -171.7 ps at FF
   * - ``make idle-power``
     - reports in which the idle run draws 40% of full load at the top and
       the slice (the script's judgement only; the power runs themselves are
       not repeated on a broken netlist)

``make slice-window`` also failed on the first database of slice run 8, a
real one (``runs/slice-08-outline-trial``), at 135.4 ps. ``make
flat-timing`` also failed the spine's clock window on the real design of
top runs 9 and 10 and of the first trial of run 11
(``runs/top-08-slice-09``, ``runs/top-09-spine-delay-cells`` and
``runs/top-10-early-leaves``).

The idle-power case tests the script's reading and its limit, not a broken
design: a real fault, the slice's root clock gate held open
(``scripts/faults/idle_gate_open.patch``), changes the netlist, and its power
would need a new synthesis and layout of the slice. That run was not made.
``make gating`` shows the same fault in RTL simulation.
