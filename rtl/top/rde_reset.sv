// Reset synchronizer and registered reset distribution for the spine and slices.
module rde_reset (
  input  logic       core_clk,
  input  logic       core_rst_n,
  output logic       spine_rst_n,
  output logic [3:0] slice_rst_n
);

  logic synced_rst_n;

  // SYNCHRONIZER
  sync_2ff u_sync (
    .clk      (core_clk),
    .async_in (core_rst_n),
    .sync_out (synced_rst_n)
  );

  // DISTRIBUTION
  // One flop per destination. Synthesis merges equal flops unless they are kept.
  always_ff @(posedge core_clk) begin
    spine_rst_n <= synced_rst_n;
    slice_rst_n <= {4{synced_rst_n}};
  end

endmodule
