Own checks on bad inputs
========================

Each of the project's own checks was run once on a deliberately broken input
by ``make faults`` (``scripts/faults/run_faults.sh``), on the databases and
netlists of slice run 7 and top run 7. A case passes only when the check fails
and prints the expected miss. All nine were caught::

  fault check_floorplan_orientation: caught (FAIL  orientation u_bank0_ram0: is R0, wanted MY)
  fault check_floorplan_density: caught (FAIL  density channel 0: 161.6% (1224.8 um2 cells in 757.7 um2), wanted 70 at most)
  fault hold_share: caught (hold_share rde_slice: 4343 hold buffers, 472.8 of 2960.9 um2 cell area, 15.97% (limit 10%) FAIL)
  fault vt_share: caught (slvt_share rde_slice: 11923 of 21138 cells SLVT, 56.41% (limit 32%) FAIL)
  fault scan_shift: caught (scan_shift: FAIL at 2690.0 ns: chain 3: scan_out is x at bit 0)
  fault reset4: caught (reset4_gates: FAIL (log .../reset4_work/reset4_gates.log))
  fault wb_latency: caught (wb_latency: FAIL at 273.000 ns: slot 10: bank 0 macro 0 half 0 not written within 20 cycles)
  fault flat_timing: caught (FAIL flat_timing ss)
  fault idle_power: caught (idle_power: FAIL, standard-cell idle power is 36.00% of full load, limit 15%)
  faults: 9 caught, 0 missed

.. list-table::
   :header-rows: 1

   * - check
     - bad input
   * - ``make check-floorplan``, orientation
     - bank 0 macro 0 turned to R0 in a copy of the placed slice
       (``flip_bank_macro.tcl``)
   * - ``make check-floorplan``, region density
     - every logic cell of the control band moved into channel 0 in a copy of
       the placed slice (``crowd_channel.tcl``, 6,293 cells)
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
       the RTL: the bank write enable never rises
   * - ``make flat-timing``
     - the top's function SDC with 400 ps of setup uncertainty in place of
       25 ps; setup WNS read -363.8 ps at SS and -174.6 ps at FF
   * - ``make idle-power``
     - reports in which the idle run draws 40% of full load at the top and
       the slice (the script's judgement only; the power runs themselves are
       not repeated on a broken netlist)

``make slice-window`` (the routed slice's clock window, added later) was
not given a made-up input: it failed on the first database of slice run 8,
a real one (``runs/slice-08-outline-trial``)::

  clock_window: 2143 flops 253.9 to 388.1 ps (mean 283.4), 7 SRAMs 252.7 to 273.9 ps
  clock_window: earliest u_bank1_ram2.u_macro/clk, latest u_lanes.operand_mode$_DFFE_PP_/CLK
  clock_window: FAIL, window 135.4 ps, limit 60 ps

and passes on slice run 7 at 57.5 ps. That database is not kept in the
repository, so ``make faults`` does not repeat this case.

The idle-power case tests the script's reading and its limit, not a broken
design: a real fault, the slice's root clock gate held open
(``scripts/faults/idle_gate_open.patch``), changes the netlist, and its power
would need a new synthesis and layout of the slice. That run was not made.
