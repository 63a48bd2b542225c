// Slice input register, block FIFO, credit return and root clock-gate control.
module slice_input (
  input  logic        core_clk,
  input  logic        gated_clk,
  input  logic        rst_n,

  input  logic        blk_valid,
  input  logic [63:0] blk_data,
  input  logic        blk_mode,
  input  logic [3:0]  blk_expected,
  input  logic [7:0]  blk_exponent,
  input  logic        blk_flush,
  output logic        blk_credit,
  input  logic        res_credit,

  output logic        reset_n,
  output logic        res_credit_pulse,

  output logic [63:0] head_data,
  output logic        head_mode,
  output logic [3:0]  head_expected,
  output logic [7:0]  head_exponent,
  output logic        head_flush,
  input  logic        start_ok,
  output logic        take,

  input  logic        block_retired,
  input  logic        result_sent,
  input  logic        clear_done,
  output logic        gate_enable
);

  localparam int FIFO_DEPTH  = 4;
  localparam int QUEUE_DEPTH = 8;
  localparam int ENTRY_WIDTH = 78;

  // PORT REGISTERS (UNGATED)
  logic                   reset_n_q;
  logic                   in_valid_q;
  logic [ENTRY_WIDTH-1:0] in_entry_q;
  logic                   res_credit_q;
  logic                   blk_credit_q;

  always_ff @(posedge core_clk) begin
    reset_n_q <= rst_n;
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      in_valid_q   <= 1'b0;
      res_credit_q <= 1'b0;
    end else begin
      in_valid_q   <= blk_valid;
      res_credit_q <= res_credit;
    end
  end

  always_ff @(posedge core_clk) begin
    in_entry_q <= {blk_flush, blk_exponent, blk_expected, blk_mode, blk_data};
  end

  assign reset_n          = reset_n_q;
  assign res_credit_pulse = res_credit_q;

  // BLOCK FIFO
  logic [ENTRY_WIDTH-1:0] fifo_entry [FIFO_DEPTH];
  logic [1:0]             write_pointer;
  logic [1:0]             read_pointer;
  logic [2:0]             fifo_count;
  logic                   fifo_empty;
  logic                   head_valid;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic                   push;
  logic                   pop;
  logic [3:0]             outstanding;
  logic                   queue_room;

  assign fifo_empty = (fifo_count == 3'd0);
  assign head_valid = in_valid_q | !fifo_empty;
  assign head_entry = fifo_empty ? in_entry_q : fifo_entry[read_pointer];

  assign head_data     = head_entry[63:0];
  assign head_mode     = head_entry[64];
  assign head_expected = head_entry[68:65];
  assign head_exponent = head_entry[76:69];
  assign head_flush    = head_entry[77];

  // A block is taken only if its result and every result still owed fit the output queue.
  assign queue_room = (outstanding < 4'(QUEUE_DEPTH));
  assign take       = head_valid & start_ok & (head_flush | queue_room);
  assign push       = in_valid_q & !(fifo_empty & take);
  assign pop        = take & !fifo_empty;

  always_ff @(posedge gated_clk) begin
    if (push) begin
      fifo_entry[write_pointer] <= in_entry_q;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      fifo_count    <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
    end
  end

  // RESULTS OWED
  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      outstanding <= 4'd0;
    end else begin
      outstanding <= outstanding + 4'(take & !head_flush) - 4'(block_retired) - 4'(result_sent);
    end
  end

  // CLEAR AND CREDIT RETURN
  logic       clear_busy;
  logic [2:0] credits_owed;
  logic       owed_credit_sent;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      clear_busy <= 1'b1;
    end else if (take & head_flush) begin
      clear_busy <= 1'b1;
    end else if (clear_done) begin
      clear_busy <= 1'b0;
    end
  end

  // The credits of the clear after reset give way to a FIFO credit on the same cycle.
  assign owed_credit_sent = (credits_owed != 3'd0) & !clear_busy & !take;

  always_ff @(posedge core_clk) begin
    if (!reset_n_q) begin
      credits_owed <= 3'(FIFO_DEPTH);
      blk_credit_q <= 1'b0;
    end else begin
      credits_owed <= credits_owed - 3'(owed_credit_sent);
      blk_credit_q <= take | owed_credit_sent;
    end
  end

  assign blk_credit = blk_credit_q;

  // ROOT GATE ENABLE
  assign gate_enable = !reset_n_q
                     | clear_busy
                     | in_valid_q
                     | !fifo_empty
                     | (outstanding != 4'd0)
                     | res_credit_q;

endmodule
