// Write-back latency of one rde_slice, from its block port to both row writes.
`timescale 1ns/1ps

`define WATCH_WRITES(BANK, MACRO, INST)                                      \
  always @(posedge dut.INST.clk)                                             \
    if (dut.INST.ce === 1'b1) begin                                          \
      if (^{dut.INST.we, dut.INST.addr} === 1'bx)                            \
        fail($sformatf("%s: enabled with we=%b addr=%h",                     \
                       `"INST`", dut.INST.we, dut.INST.addr));                \
      else if (dut.INST.we === 1'b1) begin                                   \
        write_edge[BANK][MACRO][dut.INST.addr] = edge_index;                 \
        write_data[BANK][MACRO][dut.INST.addr] = dut.INST.wdata;             \
      end                                                                    \
    end

module wb_latency_tb;

  localparam int RESET_CYCLES  = 16;
  localparam int CLEAR_LIMIT   = 400;
  localparam int WRITE_LIMIT   = 20;
  localparam int LATENCY_LIMIT = 8;
  localparam int CREDITS       = 4;
  localparam int REPORT_LIMIT  = 10;

  logic        core_clk     = 1'b0;
  logic        rst_n        = 1'b0;
  logic        blk_valid    = 1'b0;
  logic [63:0] blk_data     = '0;
  logic        blk_mode     = 1'b0;
  logic [3:0]  blk_expected = '0;
  logic [7:0]  blk_exponent = '0;
  logic        blk_flush    = 1'b0;
  logic        res_credit   = 1'b0;
  logic        scan_en      = 1'b0;
  logic [7:0]  scan_in      = '0;

  wire         blk_credit;
  wire         res_valid;
  wire  [63:0] res_data;
  wire  [7:0]  scan_out;

  rde_slice dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .blk_valid    (blk_valid),
    .blk_data     (blk_data),
    .blk_mode     (blk_mode),
    .blk_expected (blk_expected),
    .blk_exponent (blk_exponent),
    .blk_flush    (blk_flush),
    .blk_credit   (blk_credit),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_credit   (res_credit),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #0.4545 core_clk = ~core_clk;

  int errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $display("wb_latency: FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // EDGE COUNT
  // Rising edge n is the one after n falling edges. Counting on the falling
  // edge keeps the count still while the rising-edge monitors read it.
  int edge_index = 0;
  always @(negedge core_clk) edge_index++;

  // CREDITS AND RESULTS
  int          credits = 0;
  int          capture_edge = -1;
  logic [15:0] expected_tags[$];

  always @(posedge core_clk) begin
    if (blk_valid === 1'b1)
      capture_edge = edge_index;
    if (rst_n === 1'b1 && blk_credit === 1'b1)
      credits++;
    if (rst_n === 1'b1 && res_valid === 1'b1) begin
      if (expected_tags.size() == 0)
        fail($sformatf("result %h with none expected", res_data));
      else if (res_data[63:48] !== expected_tags[0])
        fail($sformatf("result tag %h, expected %h", res_data[63:48], expected_tags[0]));
      if (expected_tags.size() != 0)
        void'(expected_tags.pop_front());
    end
  end

  // The bench drains its result buffer at once, so every result returns its
  // credit one cycle later.
  always @(negedge core_clk) res_credit <= (rst_n === 1'b1 && res_valid === 1'b1);

  // SRAM WRITES
  int           write_edge[2][3][256];
  logic [127:0] write_data[2][3][256];

  initial
    foreach (write_edge[bank, macro, row])
      write_edge[bank][macro][row] = -1;

  `WATCH_WRITES(0, 0, u_bank0_ram0)
  `WATCH_WRITES(0, 1, u_bank0_ram1)
  `WATCH_WRITES(0, 2, u_bank0_ram2)
  `WATCH_WRITES(1, 0, u_bank1_ram0)
  `WATCH_WRITES(1, 1, u_bank1_ram1)
  `WATCH_WRITES(1, 2, u_bank1_ram2)

  // ROW CONTENTS
  // Each scale is 1.0 at exponent 127, so A = 1 and every open slot holds
  // S[i] = V[i] = the sum of its contributions' signs. The rows are read by
  // the specification's bit map, so a half stored in the other row of its
  // pair fails even where the slice's ports cannot show it.
  int expected_count[256][32];
  bit slot_open[256];

  task automatic apply_block(input logic [7:0] local_slot, input logic [31:0] signs);
    for (int element = 0; element < 32; element++) begin
      int contribution = signs[element] ? -1 : 1;
      if (slot_open[local_slot])
        expected_count[local_slot][element] += contribution;
      else
        expected_count[local_slot][element] = contribution;
    end
  endtask

  task automatic check_rows(input logic [7:0] local_slot);
    int bank = local_slot[0];

    for (int half = 0; half < 2; half++) begin
      logic [7:0]   row;
      logic [383:0] word;
      logic [79:0]  votes;

      row   = {local_slot[7:1], half[0]};
      word  = {write_data[bank][2][row], write_data[bank][1][row], write_data[bank][0][row]};
      votes = {word[383:351], word[255:223], word[127:114]};

      for (int lane = 0; lane < 16; lane++) begin
        int          element = 16 * half + lane;
        int          offset;
        logic [18:0] sum_bits;
        logic [4:0]  vote_bits;

        if (lane < 6)
          offset = 19 * lane;
        else if (lane < 11)
          offset = 128 + 19 * (lane - 6);
        else
          offset = 256 + 19 * (lane - 11);
        sum_bits  = word[offset +: 19];
        vote_bits = votes[5 * lane +: 5];

        if ($signed(sum_bits) != expected_count[local_slot][element]
            || $signed(vote_bits) != expected_count[local_slot][element])
          fail($sformatf("slot %h: row %h element %0d holds sum %0d and vote %0d, expected %0d",
                         local_slot, row, element, $signed(sum_bits), $signed(vote_bits),
                         expected_count[local_slot][element]));
      end
    end
  endtask

  // ONE BLOCK
  // Sends a gradient block for a local slot, then finds the edge, counted
  // from the port's capture edge, at which the later half of its row pair is
  // written in all three macros of its bank.
  int worst_latency = -1;

  task automatic send_block(input logic [7:0] local_slot, input logic [3:0] expected,
                            input logic completes, input logic [31:0] signs);
    logic [15:0] tag;
    int          bank;
    int          half_edge[2];
    int          latency;
    bit          written;

    tag = {1'b0, 4'd3, 1'b0, local_slot, 2'b00};
    bank = local_slot[0];
    if (completes)
      expected_tags.push_back(tag);

    wait (credits > 0);
    @(negedge core_clk);
    blk_valid    = 1'b1;
    blk_data     = {tag, 16'h3F80, signs};
    blk_mode     = 1'b1;
    blk_expected = expected;
    blk_exponent = 8'd127;
    blk_flush    = 1'b0;
    credits--;
    @(negedge core_clk);
    blk_valid = 1'b0;
    blk_data  = '0;

    repeat (WRITE_LIMIT) @(negedge core_clk);

    written = 1'b1;
    for (int half = 0; half < 2; half++) begin
      half_edge[half] = -1;
      for (int macro = 0; macro < 3; macro++) begin
        int row_edge = write_edge[bank][macro][{local_slot[7:1], half[0]}];
        if (row_edge < capture_edge) begin
          fail($sformatf("slot %h: bank %0d macro %0d half %0d not written within %0d cycles",
                         local_slot, bank, macro, half, WRITE_LIMIT));
          written = 1'b0;
        end else if (row_edge > half_edge[half]) begin
          half_edge[half] = row_edge;
        end
      end
    end

    apply_block(local_slot, signs);
    slot_open[local_slot] = !completes;
    if (written && !completes)
      check_rows(local_slot);

    if (written) begin
      latency = (half_edge[0] > half_edge[1] ? half_edge[0] : half_edge[1]) - capture_edge;
      $display("wb_latency: slot %h bank %0d: half 0 written at edge %0d, half 1 at edge %0d",
               local_slot, bank, half_edge[0] - capture_edge, half_edge[1] - capture_edge);
      if (latency > worst_latency)
        worst_latency = latency;
    end
  endtask

  // SEQUENCE
  // Isolated blocks to both banks, as a first and as a later contribution,
  // with the open slots' rows read back after each write-back.
  initial begin
    repeat (RESET_CYCLES) @(negedge core_clk);
    rst_n = 1'b1;

    fork
      wait (credits == CREDITS);
      repeat (CLEAR_LIMIT) @(negedge core_clk);
    join_any
    disable fork;

    if (credits != CREDITS) begin
      fail($sformatf("%0d of %0d block credits %0d cycles after reset", credits, CREDITS, CLEAR_LIMIT));
    end else begin
      send_block(8'h10, 4'd1, 1'b1, 32'h0000_0000);
      send_block(8'h23, 4'd1, 1'b1, 32'hFFFF_FFFF);
      send_block(8'h44, 4'd2, 1'b0, 32'hA5A5_5A5A);
      send_block(8'h44, 4'd2, 1'b1, 32'h0F0F_F0F0);
      send_block(8'h91, 4'd2, 1'b0, 32'h1234_5678);
      send_block(8'h91, 4'd2, 1'b1, 32'h8765_4321);
      send_block(8'h6A, 4'd3, 1'b0, 32'hFF00_00FF);
      send_block(8'h6A, 4'd3, 1'b0, 32'h0F0F_3C3C);
      send_block(8'h6A, 4'd3, 1'b1, 32'h1111_EEEE);
      send_block(8'hC7, 4'd3, 1'b0, 32'h0000_FFFF);
      send_block(8'hC7, 4'd3, 1'b0, 32'h0000_FFFF);
      send_block(8'hC7, 4'd3, 1'b1, 32'h0000_FFFF);

      repeat (WRITE_LIMIT) @(negedge core_clk);
      if (expected_tags.size() != 0)
        fail($sformatf("%0d results missing", expected_tags.size()));
      if (credits != CREDITS)
        fail($sformatf("%0d of %0d block credits back after the last block", credits, CREDITS));
    end

    if (worst_latency >= 0)
      $display("FIGURE wb_latency_cycles %0d", worst_latency);
    if (worst_latency > LATENCY_LIMIT)
      fail($sformatf("write-back latency %0d cycles, limit %0d", worst_latency, LATENCY_LIMIT));

    if (errors == 0)
      $display("WB_LATENCY PASS");
    else
      $display("WB_LATENCY FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
