// Two-stage synchronizer for a single asynchronous bit.
module sync_2ff (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage0_q;
  logic stage1_q;

  always_ff @(posedge clk) begin
    stage0_q <= async_in;
    stage1_q <= stage0_q;
  end

  assign sync_out = stage1_q;

endmodule
