// Kava-RDE top level: the spine and four reduction slices.
module rde_top (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         ing_valid,
  input  logic [1:0]   ing_keep,
  input  logic [127:0] ing_data,
  output logic         ing_ready,

  output logic         egr_valid,
  output logic [1:0]   egr_keep,
  output logic [127:0] egr_data,
  input  logic         egr_ready,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,        // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic             spine_rst_n;
  logic [3:0]       slice_rst_n;

  logic             beat_accept;
  logic             beat_valid;
  logic             lower_present;
  logic             lower_config;
  logic [63:0]      lower_block;
  logic             upper_present;
  logic             upper_config;
  logic [63:0]      upper_block;

  logic [3:0]       lower_target;
  logic [76:0]      lower_request;
  logic [3:0]       upper_target;
  logic [76:0]      upper_request;

  logic [3:0]       blk_valid;
  logic [3:0][63:0] blk_data;
  logic [3:0]       blk_mode;
  logic [3:0][3:0]  blk_expected;
  logic [3:0][7:0]  blk_exponent;
  logic [3:0]       blk_flush;
  logic [3:0]       blk_credit;

  logic [3:0]       res_valid;
  logic [3:0][63:0] res_data;
  logic [3:0]       res_credit;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][7:0]  slice_scan_out;    // stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */

  // SCAN
  // Chains are stitched after synthesis, so the RTL leaves them open.
  assign scan_out = '0;

  // RESET
  rde_reset u_reset (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .spine_rst_n (spine_rst_n),
    .slice_rst_n (slice_rst_n)
  );

  // INGRESS
  rde_ingress u_ingress (
    .core_clk      (core_clk),
    .rst_n         (spine_rst_n),
    .ing_valid     (ing_valid),
    .ing_keep      (ing_keep),
    .ing_data      (ing_data),
    .ing_ready     (ing_ready),
    .beat_accept   (beat_accept),
    .beat_valid    (beat_valid),
    .lower_present (lower_present),
    .lower_config  (lower_config),
    .lower_block   (lower_block),
    .upper_present (upper_present),
    .upper_config  (upper_config),
    .upper_block   (upper_block)
  );

  // JOB TABLE
  rde_job_table u_job_table (
    .core_clk      (core_clk),
    .rst_n         (spine_rst_n),
    .scan_en       (scan_en),
    .beat_accept   (beat_accept),
    .beat_valid    (beat_valid),
    .lower_present (lower_present),
    .lower_config  (lower_config),
    .lower_block   (lower_block),
    .upper_present (upper_present),
    .upper_config  (upper_config),
    .upper_block   (upper_block),
    .lower_target  (lower_target),
    .lower_request (lower_request),
    .upper_target  (upper_target),
    .upper_request (upper_request)
  );

  // STEERING
  rde_steer u_steer (
    .core_clk              (core_clk),
    .rst_n                 (spine_rst_n),
    .scan_en               (scan_en),
    .beat_valid            (beat_valid),
    .lower_target          (lower_target),
    .lower_request         (lower_request),
    .upper_target          (upper_target),
    .upper_request         (upper_request),
    .ingress_lower_present (lower_present),
    .ingress_lower_config  (lower_config),
    .ingress_lower_slice   (lower_block[49:48]),
    .ingress_upper_present (upper_present),
    .ingress_upper_config  (upper_config),
    .ingress_upper_slice   (upper_block[49:48]),
    .ing_ready             (ing_ready),
    .blk_valid             (blk_valid),
    .blk_data              (blk_data),
    .blk_mode              (blk_mode),
    .blk_expected          (blk_expected),
    .blk_exponent          (blk_exponent),
    .blk_flush             (blk_flush),
    .blk_credit            (blk_credit)
  );

  // SLICES
  // Slice k serves slot[1:0] = k.
  rde_slice u_slice0 (
    .core_clk     (core_clk),
    .rst_n        (slice_rst_n[0]),
    .blk_valid    (blk_valid[0]),
    .blk_data     (blk_data[0]),
    .blk_mode     (blk_mode[0]),
    .blk_expected (blk_expected[0]),
    .blk_exponent (blk_exponent[0]),
    .blk_flush    (blk_flush[0]),
    .blk_credit   (blk_credit[0]),
    .res_valid    (res_valid[0]),
    .res_data     (res_data[0]),
    .res_credit   (res_credit[0]),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     (slice_scan_out[0])
  );

  rde_slice u_slice1 (
    .core_clk     (core_clk),
    .rst_n        (slice_rst_n[1]),
    .blk_valid    (blk_valid[1]),
    .blk_data     (blk_data[1]),
    .blk_mode     (blk_mode[1]),
    .blk_expected (blk_expected[1]),
    .blk_exponent (blk_exponent[1]),
    .blk_flush    (blk_flush[1]),
    .blk_credit   (blk_credit[1]),
    .res_valid    (res_valid[1]),
    .res_data     (res_data[1]),
    .res_credit   (res_credit[1]),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     (slice_scan_out[1])
  );

  rde_slice u_slice2 (
    .core_clk     (core_clk),
    .rst_n        (slice_rst_n[2]),
    .blk_valid    (blk_valid[2]),
    .blk_data     (blk_data[2]),
    .blk_mode     (blk_mode[2]),
    .blk_expected (blk_expected[2]),
    .blk_exponent (blk_exponent[2]),
    .blk_flush    (blk_flush[2]),
    .blk_credit   (blk_credit[2]),
    .res_valid    (res_valid[2]),
    .res_data     (res_data[2]),
    .res_credit   (res_credit[2]),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     (slice_scan_out[2])
  );

  rde_slice u_slice3 (
    .core_clk     (core_clk),
    .rst_n        (slice_rst_n[3]),
    .blk_valid    (blk_valid[3]),
    .blk_data     (blk_data[3]),
    .blk_mode     (blk_mode[3]),
    .blk_expected (blk_expected[3]),
    .blk_exponent (blk_exponent[3]),
    .blk_flush    (blk_flush[3]),
    .blk_credit   (blk_credit[3]),
    .res_valid    (res_valid[3]),
    .res_data     (res_data[3]),
    .res_credit   (res_credit[3]),
    .scan_en      (scan_en),
    .scan_in      (8'd0),
    .scan_out     (slice_scan_out[3])
  );

  // EGRESS
  rde_egress u_egress (
    .core_clk   (core_clk),
    .rst_n      (spine_rst_n),
    .scan_en    (scan_en),
    .res_valid  (res_valid),
    .res_data   (res_data),
    .res_credit (res_credit),
    .egr_valid  (egr_valid),
    .egr_keep   (egr_keep),
    .egr_data   (egr_data),
    .egr_ready  (egr_ready)
  );

endmodule
