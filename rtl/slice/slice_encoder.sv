// Encodes a completed slot into its sign word and BF16 scale.
module slice_encoder (
  input  logic              clk,
  input  logic              reset_n,

  input  logic [15:0][18:0] row_sums,
  input  logic [15:0][4:0]  row_votes,
  input  logic              row_mode,

  input  logic [15:0]       dec_tag,
  input  logic              dec_mode,
  input  logic [7:0]        dec_exponent,

  input  logic              completing,
  input  logic [21:0]       scale_sum,
  input  logic [3:0]        arrivals,

  output logic              result_valid,
  output logic [63:0]       result_data
);

  // CONTROL PIPELINE
  typedef struct packed {
    logic        mode;
    logic [7:0]  exponent;
    logic [15:0] tag;
  } control_t;

  control_t   control_3;
  control_t   control_4;
  control_t   control_5;
  control_t   control_6;
  control_t   control_7;
  logic [15:0] tag_8;
  logic [9:4]  valid;

  always_ff @(posedge clk) begin
    control_3 <= '{mode: dec_mode, exponent: dec_exponent, tag: dec_tag};
    control_4 <= control_3;
    control_5 <= control_4;
    control_6 <= control_5;
    control_7 <= control_6;
    tag_8     <= control_7.tag;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[8:4], completing};
    end
  end

  // HALF REDUCTION
  // |S| is taken as the ones' complement plus a count of the negative sums, and the
  // seventeen terms are compressed to a save and carry pair before any carry propagates.
  logic [15:0]      half_negative;
  logic [15:0]      half_sign;
  logic [21:0]      terms_0 [17];
  logic [21:0]      terms_1 [12];
  logic [21:0]      terms_2 [8];
  logic [21:0]      terms_3 [6];
  logic [21:0]      terms_4 [4];
  logic [21:0]      terms_5 [3];
  logic [21:0]      half_save;
  logic [21:0]      half_carry;
  logic [4:0]       negative_count;

  function automatic logic [43:0] compress(input logic [21:0] a, input logic [21:0] b, input logic [21:0] c);
    logic [21:0] save;
    logic [21:0] carry;
    save  = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, save};
  endfunction

  always_comb begin
    negative_count = 5'd0;
    for (int element = 0; element < 16; element++) begin
      negative_count = negative_count + 5'(half_negative[element]);
    end
  end

  always_comb begin
    for (int element = 0; element < 16; element++) begin
      half_negative[element] = row_sums[element][18];
      half_sign[element]     = row_mode ? row_sums[element][18] : row_votes[element][4];
      terms_0[element]       = {4'd0, row_sums[element][17:0] ^ {18{row_sums[element][18]}}};
    end
    terms_0[16] = {17'd0, negative_count};

    for (int group = 0; group < 5; group++) begin
      {terms_1[2*group+1], terms_1[2*group]} = compress(terms_0[3*group], terms_0[3*group+1], terms_0[3*group+2]);
    end
    terms_1[10] = terms_0[15];
    terms_1[11] = terms_0[16];

    for (int group = 0; group < 4; group++) begin
      {terms_2[2*group+1], terms_2[2*group]} = compress(terms_1[3*group], terms_1[3*group+1], terms_1[3*group+2]);
    end

    for (int group = 0; group < 2; group++) begin
      {terms_3[2*group+1], terms_3[2*group]} = compress(terms_2[3*group], terms_2[3*group+1], terms_2[3*group+2]);
    end
    terms_3[4] = terms_2[6];
    terms_3[5] = terms_2[7];

    for (int group = 0; group < 2; group++) begin
      {terms_4[2*group+1], terms_4[2*group]} = compress(terms_3[3*group], terms_3[3*group+1], terms_3[3*group+2]);
    end

    {terms_5[1], terms_5[0]} = compress(terms_4[0], terms_4[1], terms_4[2]);
    terms_5[2] = terms_4[3];

    {half_carry, half_save} = compress(terms_5[0], terms_5[1], terms_5[2]);
  end

  // SUM PATH
  // Half 0 reaches the reduction register one edge before half 1.
  logic [15:0] reduced_sign;
  logic [21:0] reduced_save;
  logic [21:0] reduced_carry;
  logic [15:0] low_sign;
  logic [21:0] low_total;
  logic [31:0] sign_word_6;
  logic [22:0] magnitude_sum_6;
  logic [31:0] sign_word_7;
  logic [22:0] magnitude_sum_7;

  always_ff @(posedge clk) begin
    reduced_sign    <= half_sign;
    reduced_save    <= half_save;
    reduced_carry   <= half_carry;
    low_sign        <= reduced_sign;
    low_total       <= reduced_save + reduced_carry;
    sign_word_6     <= {reduced_sign, low_sign};
    magnitude_sum_6 <= {1'b0, low_total} + {1'b0, reduced_save} + {1'b0, reduced_carry};
    sign_word_7     <= sign_word_6;
    magnitude_sum_7 <= magnitude_sum_6;
  end

  // SCALE SUM DIVIDER
  // Restoring division of the scale sum by the arrival count, 22 quotient bits over five
  // stages. The quotient bits shift in as the dividend bits shift out.
  typedef struct packed {
    logic [3:0]  remainder;
    logic [21:0] bits;
    logic [3:0]  divisor;
  } division_t;

  function automatic division_t divide_steps(input division_t state, input int steps);
    division_t   next;
    logic [4:0]  trial;
    next = state;
    for (int step = 0; step < 5; step++) begin
      if (step < steps) begin
        trial = {next.remainder, next.bits[21]};
        next.bits = {next.bits[20:0], 1'b0};
        if (trial >= {1'b0, next.divisor}) begin
          next.remainder = 4'(trial - {1'b0, next.divisor});
          next.bits[0]   = 1'b1;
        end else begin
          next.remainder = trial[3:0];
        end
      end
    end
    return next;
  endfunction

  division_t division_4;
  division_t division_5;
  division_t division_6;
  division_t division_7;
  logic [21:0] quotient;

  always_ff @(posedge clk) begin
    division_4 <= divide_steps('{remainder: 4'd0, bits: scale_sum, divisor: arrivals}, 5);
    division_5 <= divide_steps(division_4, 5);
    division_6 <= divide_steps(division_5, 4);
    division_7 <= divide_steps(division_6, 4);
  end

  /* verilator lint_off UNUSEDSIGNAL */
  division_t division_8;  // only the quotient is used
  /* verilator lint_on UNUSEDSIGNAL */

  assign division_8 = divide_steps(division_7, 4);
  assign quotient   = division_8.bits;

  // MODE SELECT
  // Vote mode converts the quotient directly, because W = 32 Q moves E by exactly 5.
  logic [22:0] weight;
  logic [9:0]  exponent_offset;
  logic [31:0] sign_word_8;

  always_ff @(posedge clk) begin
    if (control_7.mode) begin
      weight          <= magnitude_sum_7;
      exponent_offset <= {2'b00, control_7.exponent} - 10'd5;
    end else begin
      weight          <= {1'b0, quotient};
      exponent_offset <= {2'b00, control_7.exponent};
    end
    sign_word_8 <= sign_word_7;
  end

  // BF16 CONVERSION
  logic [4:0]  leading;
  logic [6:0]  fraction;
  logic [9:0]  biased;
  logic [15:0] scale;

  always_comb begin
    leading = 5'd0;
    for (int position = 0; position < 23; position++) begin
      if (weight[position]) begin
        leading = 5'(position);
      end
    end
  end

  assign fraction = 7'((weight << (5'd22 - leading)) >> 15);
  assign biased     = {5'd0, leading} + exponent_offset;

  always_comb begin
    if (weight == 23'd0 || biased[9] || biased == 10'd0) begin
      scale = 16'h0000;
    end else if (biased >= 10'd255) begin
      scale = 16'h7F7F;
    end else begin
      scale = {1'b0, biased[7:0], fraction};
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    result_data <= {tag_8, scale, sign_word_8};
  end

  assign result_valid = valid[9];

endmodule
