// Rising edges of every gated clock of rde_top under traffic and in the idle test's quiet window.
`timescale 1ns / 1ps

module gating_monitor;

  localparam int CLOCKS = 7;
  localparam int SETTLE_CYCLES = 200;   // same as the bench, between quiet and FIGURE idle_start_ns
  localparam int WINDOW_CYCLES = 2000;  // up to FIGURE idle_end_ns

  wire [CLOCKS-1:0] gated_clocks;
  string names[CLOCKS];

  assign gated_clocks[0] = rde_tb.dut.u_slice0.u_root_gate.gated_clk;
  assign gated_clocks[1] = rde_tb.dut.u_slice1.u_root_gate.gated_clk;
  assign gated_clocks[2] = rde_tb.dut.u_slice2.u_root_gate.gated_clk;
  assign gated_clocks[3] = rde_tb.dut.u_slice3.u_root_gate.gated_clk;
  assign gated_clocks[4] = rde_tb.dut.u_egress.u_clock_gate.gated_clk;
  assign gated_clocks[5] = rde_tb.dut.u_job_table.u_clock_gate.gated_clk;
  assign gated_clocks[6] = rde_tb.dut.u_steer.u_clock_gate.gated_clk;

  initial names = '{"u_slice0.u_root_gate", "u_slice1.u_root_gate", "u_slice2.u_root_gate",
                    "u_slice3.u_root_gate", "u_egress.u_clock_gate", "u_job_table.u_clock_gate",
                    "u_steer.u_clock_gate"};

  // PHASES
  // Traffic runs from the end of the clear after power-on reset to the first quiet cycle.
  bit quiet_seen = 1'b0;
  bit in_window = 1'b0;
  bit window_done = 1'b0;

  wire in_traffic = rde_tb.powered && !rde_tb.clearing && !rde_tb.quiet && !quiet_seen;

  initial begin : window
    wait (rde_tb.quiet);
    quiet_seen = 1'b1;
    repeat (SETTLE_CYCLES) @(negedge rde_tb.core_clk);
    in_window = 1'b1;
    repeat (WINDOW_CYCLES) @(negedge rde_tb.core_clk);
    in_window = 1'b0;
    window_done = 1'b1;
  end

  // EDGE COUNTS
  int traffic_edges[CLOCKS] = '{default: 0};
  int quiet_edges[CLOCKS] = '{default: 0};
  int traffic_cycles = 0;
  int window_cycles = 0;

  always @(posedge rde_tb.core_clk) begin
    if (in_traffic) traffic_cycles++;
    if (in_window) window_cycles++;
  end

  for (genvar clock = 0; clock < CLOCKS; clock++) begin : g_count
    always @(posedge gated_clocks[clock]) begin
      if (in_traffic) traffic_edges[clock]++;
      if (in_window) quiet_edges[clock]++;
    end
  end

  // REPORT
  initial begin : report
    string open_while_quiet;
    string never_open;
    wait (window_done);
    open_while_quiet = "";
    never_open = "";
    $display("gating %-26s traffic %6d  quiet %5d", "core_clk", traffic_cycles, window_cycles);
    // The counts are formatted apart because Verilator carries the left
    // justification of a string argument on to the fields after it.
    for (int clock = 0; clock < CLOCKS; clock++) begin
      $display("gating %-26s %s", names[clock],
               $sformatf("traffic %6d  quiet %5d", traffic_edges[clock], quiet_edges[clock]));
      if (quiet_edges[clock] != 0) open_while_quiet = {open_while_quiet, " ", names[clock]};
      if (traffic_edges[clock] == 0) never_open = {never_open, " ", names[clock]};
    end

    if (window_cycles != WINDOW_CYCLES || traffic_cycles == 0)
      $display("GATING FAIL phases not seen (%0d traffic and %0d quiet cycles)", traffic_cycles, window_cycles);
    else if (open_while_quiet != "" && never_open != "")
      $display("GATING FAIL open while quiet:%s, never open under traffic:%s", open_while_quiet, never_open);
    else if (open_while_quiet != "")
      $display("GATING FAIL open while quiet:%s", open_while_quiet);
    else if (never_open != "")
      $display("GATING FAIL never open under traffic:%s", never_open);
    else
      $display("GATING PASS");
  end

endmodule

bind rde_tb gating_monitor u_gating_monitor ();
