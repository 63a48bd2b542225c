// Ingress register and split of a beat into its lower and upper blocks.
module rde_ingress (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         ing_valid,
  input  logic [1:0]   ing_keep,
  input  logic [127:0] ing_data,
  input  logic         ing_ready,

  output logic         beat_accept,    // beat taken at this edge
  output logic         beat_valid,     // beat held in the ingress register
  output logic         lower_present,
  output logic         lower_config,
  output logic [63:0]  lower_block,
  output logic         upper_present,
  output logic         upper_config,
  output logic [63:0]  upper_block
);

  logic [1:0]   keep_q;
  logic [127:0] data_q;

  // INGRESS REGISTER
  // Ports go straight into flops because the input budget leaves no room for logic.
  assign beat_accept = ing_valid & ing_ready;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_accept;
    end
  end

  always_ff @(posedge core_clk) begin
    keep_q <= ing_keep;
    data_q <= ing_data;
  end

  // BLOCK SPLIT
  assign lower_block   = data_q[63:0];
  assign upper_block   = data_q[127:64];
  assign lower_present = beat_valid & keep_q[0];
  assign upper_present = beat_valid & keep_q[1];
  assign lower_config  = lower_present & lower_block[63];
  assign upper_config  = upper_present & upper_block[63];

endmodule
