// Aligns the block scale to the slice's fixed-point magnitude by the job exponent.
module slice_decoder (
  input  logic        clk,
  input  logic        take,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] head_data,  // scale sign bit 47 is ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        head_mode,
  input  logic [3:0]  head_expected,
  input  logic [7:0]  head_exponent,

  output logic [17:0] dec_magnitude,
  output logic [31:0] dec_sign,
  output logic [15:0] dec_tag,
  output logic        dec_mode,
  output logic [3:0]  dec_expected,
  output logic [7:0]  dec_exponent
);

  localparam logic [17:0] MAGNITUDE_MAX = 18'h3FFFF;

  // SCALE ALIGNMENT
  logic [7:0]  scale_exponent;
  logic [6:0]  scale_fraction;
  logic [8:0]  shift;
  logic [17:0] shifted;
  logic [17:0] magnitude;

  assign scale_exponent = head_data[46:39];
  assign scale_fraction = head_data[38:32];

  // The product (128 + m) 2^(e - X - 7) is the mantissa shifted by e - X and truncated by 7 bits.
  assign shift   = {1'b0, scale_exponent} - {1'b0, head_exponent};
  assign shifted = 18'(({17'd0, 1'b1, scale_fraction} << shift[4:0]) >> 7);

  always_comb begin
    if (scale_exponent == 8'd0) begin
      magnitude = 18'd0;
    end else if (scale_exponent == 8'hFF) begin
      magnitude = MAGNITUDE_MAX;
    end else if (shift[8]) begin
      magnitude = 18'd0;
    end else if (shift > 9'd17) begin
      magnitude = MAGNITUDE_MAX;
    end else begin
      magnitude = shifted;
    end
  end

  // DECODE REGISTER
  always_ff @(posedge clk) begin
    if (take) begin
      dec_magnitude <= magnitude;
      dec_sign      <= head_data[31:0];
      dec_tag       <= head_data[63:48];
      dec_mode      <= head_mode;
      dec_expected  <= head_expected;
      dec_exponent  <= head_exponent;
    end
  end

endmodule
