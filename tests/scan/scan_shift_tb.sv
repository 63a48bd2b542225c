// Scan shift through all eight chains of a final netlist at the shift clock.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS       = 8;
  localparam int EXTRA_BITS   = 96;
  localparam int REPORT_LIMIT = 10;

  logic             core_clk = 1'b0;
  logic             scan_en  = 1'b1;
  logic [CHAINS-1:0] scan_in = 'x;    // the edge before the first bit must not fill a flop
  wire  [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  rde_top dut (
    .core_clk   (core_clk),
    .core_rst_n (1'b1),
    .ing_valid  (1'b0),
    .ing_keep   (2'b00),
    .ing_data   (128'd0),
    .ing_ready  (),
    .egr_valid  (),
    .egr_keep   (),
    .egr_data   (),
    .egr_ready  (1'b1),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  rde_slice dut (
    .core_clk     (core_clk),
    .rst_n        (1'b1),
    .blk_valid    (1'b0),
    .blk_data     (64'd0),
    .blk_mode     (1'b0),
    .blk_expected (4'd0),
    .blk_exponent (8'd0),
    .blk_flush    (1'b0),
    .blk_credit   (),
    .res_valid    (),
    .res_data     (),
    .res_credit   (1'b0),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );
`endif

  always #5 core_clk = ~core_clk;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("scan_shift: FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  // Bit k of a chain's pattern enters at rising edge k and must leave at
  // scan_out after rising edge k + length - 1, the same or inverted for the
  // whole pattern. Before that the output is X, because every flop starts
  // at X, so a chain shorter than its length shows early.
  int                length[CHAINS];
  logic [CHAINS-1:0] pattern[$];      // bits entered at each edge, all chains
  int                polarity[CHAINS];
  int                compared[CHAINS];
  int                longest = 0;
  int                given;
  string             sense;
  int                bit_index;
  logic [CHAINS-1:0] entered;
  logic              observed;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      given = 0;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), given) || given < 1) begin
        fail($sformatf("no +length%0d", chain));
        given = 1;
      end
      length[chain] = given;
      polarity[chain] = -1;
      if (length[chain] > longest)
        longest = length[chain];
    end

    @(negedge core_clk);
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      pattern.push_back(CHAINS'($urandom));
      scan_in = pattern[cycle];

      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        bit_index = cycle - length[chain] + 1;
        observed  = scan_out[chain];
        if (bit_index < 0) begin
          if (observed !== 1'bx)
            fail($sformatf("chain %0d: scan_out is %b after %0d edges, before it can be filled",
                           chain, observed, cycle + 1));
        end else if (observed === 1'bx || observed === 1'bz) begin
          fail($sformatf("chain %0d: scan_out is %b at bit %0d", chain, observed, bit_index));
        end else begin
          entered = pattern[bit_index];
          if (polarity[chain] < 0)
            polarity[chain] = observed ^ entered[chain];
          if (observed !== (entered[chain] ^ polarity[chain][0]))
            fail($sformatf("chain %0d: bit %0d left as %b, entered as %b",
                           chain, bit_index, observed, entered[chain]));
          compared[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      sense = polarity[chain] == 1 ? "inverted" : polarity[chain] == 0 ? "not inverted" : "no output";
      $display("scan_shift: chain %0d, %0d flops, %0d bits compared, %s",
               chain, length[chain], compared[chain], sense);
    end

    if (errors == 0)
      $display("SCAN_SHIFT PASS");
    else
      $display("SCAN_SHIFT FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
