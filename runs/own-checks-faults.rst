Own checks on bad inputs
========================

Each of the project's own checks was run once on a deliberately broken input
by ``make faults`` (``scripts/faults/run_faults.sh``), on the databases and
netlists of slice run 11 and top run 19, which equal those of slice run 13
and top run 20 (``make signoff`` of commit ``167277f``) byte for byte.
A first run on top run 19 while ``signoff/pending`` still listed
``flat_slice_pin_latency`` missed that case, since flat timing prints a
listed check's miss as OPEN; with the row gone it was caught.
A case passes only when the check fails and prints the expected miss. All
eighteen were caught::

  fault check_floorplan_orientation: caught (FAIL  orientation u_bank0_ram0: is R0, wanted MY)
  fault check_floorplan_density: caught (FAIL  density channel 0: 197.7% (1273.9 um2 cells in 644.2 um2), wanted 70 at most)
  fault check_floorplan_utilization: caught (FAIL  utilization: 47.63% (2081.4 um2 cells, 13148.3 um2 core, 8778.0 um2 macros), wanted 54 +- 1)
  fault slice_window: caught (clock_window: FAIL, window 101.6 ps, limit 60 ps)
  fault hold_share: caught (hold_share rde_slice: 3577 hold buffers, 417.0 of 2897.9 um2 cell area, 14.39% (limit 10%) FAIL)
  fault vt_share: caught (slvt_share rde_slice: 11329 of 20299 cells SLVT, 55.81% (limit 32%) FAIL)
  fault scan_shift: caught (scan_shift: FAIL at 2720.0 ns: chain 4: scan_out is x at bit 3)
  fault reset4: caught (reset4_gates: FAIL (log .../reset4_work/reset4_gates.log))
  fault reset_tree: caught (reset_tree: FAIL u_reset.g_slice[0].slice_q$_DFF_P_ drives rst_n of u_slice0 and u_slice1)
  fault view_arcs: caught (view_arcs: FAIL build/rde_top/views/rde_top_ss.lib: scan_out[0] has no arc from core_clk)
  fault wb_latency: caught (wb_latency: FAIL at 273.000 ns: slot 10: bank 0 macro 0 half 0 not written within 20 cycles)
  fault wb_latency_row_pair_swap: caught (wb_latency: FAIL at 313.040 ns: slot 44: row 44 element 0 holds sum -1 and vote -1, expected 1)
  fault gating_slice_gate_open: caught (gating: FAIL, open while quiet: u_slice0.u_root_gate u_slice1.u_root_gate u_slice2.u_root_gate u_slice3.u_root_gate)
  fault gating_egress_gate_stuck: caught (gating: FAIL, open while quiet: u_egress.u_clock_gate)
  fault gating_egress_gate_busy: caught (gating: FAIL, open while quiet: u_egress.u_clock_gate)
  fault flat_timing: caught (FAIL flat_timing ss)
  fault flat_slice_pin_latency: caught (FAIL flat_slice_pin_latency: u_slice0 clock pin at 221.8 ps (2 cells on its net), budget 150 ps within 10 ps)
  fault idle_power: caught (idle_power: FAIL, standard-cell idle power is 36.00% of full load, limit 15%)
  faults: 18 caught, 0 missed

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
       a synthesis that lost logic would (``drop_cells.tcl``)
   * - ``make slice-window``
     - the first leaf clock buffer in the routed slice's netlist made a weak
       delay cell with the same pins (HB1xp67) in a copy of the netlist; its
       flops land after the latest sink
   * - ``make hold-share``
     - a buffer named as hold repair names them in front of 2,143 flop inputs
       of a copy of the final slice (``hold_buffers.tcl``)
   * - ``make vt-share``
     - every second RVT or LVT cell of a copy of the final slice swapped to
       its SLVT twin (``slvt_swap.tcl``)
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
       25 ps; setup WNS read -374.5 ps at SS and -164.4 ps at FF
   * - ``make reset-tree``
     - slice 1's ``rst_n`` moved onto slice 0's reset net in a copy of the
       routed top's netlist, so one register drives two slices. The check
       also failed on the real synthesized top of commit ``f7c07de``
       (``runs/clean-04-reset-budget-views``)
   * - ``make view-arcs``
     - the top's function set of views in place of the shift set: written
       with ``scan_en`` held at 0, no ``scan_out`` has an arc. The check also
       failed on the real first shift set of top run 16, written with
       ``scan_en`` held at 1
   * - ``make flat-timing``, slice pin latency
     - the slice SDC with its former 150 ps in place of the 225 ps budget;
       all four pins fail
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
