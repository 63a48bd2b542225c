// Four-state reset of rde_top at its minimum length, with no traffic.
`timescale 1ns/1ps

module reset4_tb;

  localparam int RESET_CYCLES = 16;
  localparam int READY_LIMIT  = 300;
  localparam int RUN_CYCLES   = 400;
  localparam int REPORT_LIMIT = 10;

  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ing_valid  = 1'b0;
  logic [1:0]   ing_keep   = '0;
  logic [127:0] ing_data   = '0;
  logic         egr_ready  = 1'b1;
  logic         scan_en    = 1'b0;
  logic [7:0]   scan_in    = '0;

  wire          ing_ready;
  wire          egr_valid;
  wire  [1:0]   egr_keep;
  wire  [127:0] egr_data;
  wire  [7:0]   scan_out;

  rde_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .ing_valid  (ing_valid),
    .ing_keep   (ing_keep),
    .ing_data   (ing_data),
    .ing_ready  (ing_ready),
    .egr_valid  (egr_valid),
    .egr_keep   (egr_keep),
    .egr_data   (egr_data),
    .egr_ready  (egr_ready),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #0.4545 core_clk = ~core_clk;

  int errors      = 0;
  int ready_cycle = -1;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("reset4: FAIL at %0.3f ns: %s", $realtime, message);
  endtask

  // Outputs are judged at the falling edge, half a cycle after they change.
  initial begin
    repeat (RESET_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    if (ing_ready !== 1'b0 || egr_valid !== 1'b0)
      fail($sformatf("last reset cycle: ing_ready=%b egr_valid=%b, both must be 0",
                     ing_ready, egr_valid));
    core_rst_n = 1'b1;

    for (int cycle = 1; cycle <= RUN_CYCLES; cycle++) begin
      @(negedge core_clk);
      // Icarus gets $isunknown of a concatenation wrong, so the XOR reduction
      // stands in for it.
      if (^{ing_ready, egr_valid, egr_keep, scan_out} === 1'bx) begin
        fail($sformatf("cycle %0d: ing_ready=%b egr_valid=%b egr_keep=%b scan_out=%b",
                       cycle, ing_ready, egr_valid, egr_keep, scan_out));
      end else begin
        if (egr_valid || egr_keep != 2'b00)
          fail($sformatf("cycle %0d: egr_valid=%b egr_keep=%b with no traffic",
                         cycle, egr_valid, egr_keep));
        if (scan_out != 8'h00)
          fail($sformatf("cycle %0d: scan_out=%b while scan_en is 0", cycle, scan_out));
      end
      if (ready_cycle < 0 && ing_ready === 1'b1)
        ready_cycle = cycle;
    end

    if (ready_cycle < 0)
      fail($sformatf("ing_ready did not rise within %0d cycles", RUN_CYCLES));
    else if (ready_cycle > READY_LIMIT)
      fail($sformatf("ing_ready rose %0d cycles after reset, limit %0d", ready_cycle, READY_LIMIT));

    $display("reset4: reset held %0d cycles, ing_ready rose %0d cycles after core_rst_n",
             RESET_CYCLES, ready_cycle);
    if (errors == 0)
      $display("RESET4 PASS");
    else
      $display("RESET4 FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
