// One accumulate-and-vote lane: saturating sum, vote count and first-contribution forwarding.
module slice_lane (
  input  logic [18:0] sum_in,
  input  logic [4:0]  vote_in,
  input  logic [18:0] addend,
  input  logic        negative,
  input  logic        first,
  output logic [18:0] sum_out,
  output logic [4:0]  vote_out
);

  localparam logic [18:0] SUM_MAX = 19'h3FFFF;
  localparam logic [18:0] SUM_MIN = 19'h40001;

  logic [19:0] total;
  logic        above;
  logic        below;
  logic [18:0] saturated;
  logic [4:0]  vote_step;

  // The clamp is symmetric, so -2^18 itself must also be caught.
  assign total = {sum_in[18], sum_in} + {addend[18], addend};
  assign above = !total[19] & total[18];
  assign below = total[19] & (!total[18] | (total[17:0] == 18'd0));

  always_comb begin
    if (above) begin
      saturated = SUM_MAX;
    end else if (below) begin
      saturated = SUM_MIN;
    end else begin
      saturated = total[18:0];
    end
  end

  assign vote_step = negative ? 5'h1F : 5'h01;

  // Forwarding after the adders so the metadata compare stays off the add path
  assign sum_out  = first ? addend : saturated;
  assign vote_out = first ? vote_step : vote_in + vote_step;

endmodule
