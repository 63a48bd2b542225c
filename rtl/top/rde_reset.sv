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
  // One flop per destination. Synthesis merges equal flops unless they are
  // kept, and the flow keeps only registers declared with a keep attribute,
  // one scalar each, since the bits of one kept vector are still merged.
  (* keep *) logic spine_q;

  always_ff @(posedge core_clk) begin
    spine_q <= synced_rst_n;
  end

  assign spine_rst_n = spine_q;

  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    (* keep *) logic slice_q;

    always_ff @(posedge core_clk) begin
      slice_q <= synced_rst_n;
    end

    assign slice_rst_n[slice] = slice_q;
  end

endmodule
