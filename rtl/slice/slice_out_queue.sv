// Result queue of the slice, sent to the spine against its result credits.
module slice_out_queue (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        result_valid,
  input  logic [63:0] result_data,
  input  logic        res_credit_pulse,

  output logic        res_valid,
  output logic [63:0] res_data
);

  localparam int QUEUE_DEPTH = 8;
  localparam int CREDITS     = 4;

  // QUEUE
  logic [63:0] queue_entry [QUEUE_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  queue_count;
  logic        queue_empty;
  logic [2:0]  credits;
  logic        send;
  logic        push;
  logic        pop;
  logic [63:0] send_data;

  assign queue_empty = (queue_count == 4'd0);
  assign send        = (credits != 3'd0) & (result_valid | !queue_empty);
  assign send_data   = queue_empty ? result_data : queue_entry[read_pointer];
  assign push        = result_valid & !(queue_empty & send);
  assign pop         = send & !queue_empty;

  always_ff @(posedge clk) begin
    if (push) begin
      queue_entry[write_pointer] <= result_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      queue_count   <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      queue_count <= queue_count + 4'(push) - 4'(pop);
    end
  end

  // RESULT CREDITS
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= 3'(CREDITS);
    end else begin
      credits <= credits - 3'(send) + 3'(res_credit_pulse);
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_data  <= 64'd0;
    end else begin
      res_valid <= send;
      res_data  <= send ? send_data : 64'd0;
    end
  end

endmodule
