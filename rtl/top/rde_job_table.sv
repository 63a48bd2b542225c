// Job table written by configuration words and looked up for every block.
module rde_job_table (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        beat_accept,
  input  logic        beat_valid,
  input  logic        lower_present,
  input  logic        lower_config,
  input  logic [63:0] lower_block,
  input  logic        upper_present,
  input  logic        upper_config,
  input  logic [63:0] upper_block,

  output logic [3:0]  lower_target,    // slices that take the lower request
  output logic [76:0] lower_request,   // {exponent, expected, mode, block}
  output logic [3:0]  upper_target,
  output logic [76:0] upper_request
);

  logic        enable_q;
  logic        table_clk;
  logic [12:0] job_entry [16];          // {exponent, expected, mode}

  logic [3:0]  lower_job;
  logic [3:0]  upper_job;
  logic [12:0] lower_fields;
  logic [12:0] upper_fields;
  logic [12:0] lower_setting;
  logic [12:0] upper_setting;
  logic        lower_flush;
  logic        upper_flush;
  logic        forward;
  logic        lower_pass;
  logic        upper_pass;
  logic [3:0]  lower_slices;
  logic [3:0]  upper_slices;

  // CLOCK GATE
  // The enable covers the edge after a beat is taken and the edge that clears the lookup register.
  always_ff @(posedge core_clk) begin
    enable_q <= !rst_n || beat_accept || beat_valid;
  end

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  // CONFIGURATION FIELDS
  assign lower_job     = lower_block[62:59];
  assign upper_job     = upper_block[62:59];
  assign lower_setting = {lower_block[15:8], lower_block[7:4], lower_block[0]};
  assign upper_setting = {upper_block[15:8], upper_block[7:4], upper_block[0]};
  assign lower_flush   = lower_block[16];
  assign upper_flush   = upper_block[16];

  // TABLE WRITE
  // The upper word is later in stream order and wins when both name the same job.
  always_ff @(posedge table_clk) begin
    for (int job = 0; job < 16; job++) begin
      if (!rst_n) begin
        job_entry[job] <= '0;
      end else if (upper_config && upper_job == job[3:0]) begin
        job_entry[job] <= upper_setting;
      end else if (lower_config && lower_job == job[3:0]) begin
        job_entry[job] <= lower_setting;
      end
    end
  end

  // LOOKUP
  // A configuration word in the lower half applies to the upper block of the same beat.
  assign forward = lower_config && lower_job == upper_job;

  always_comb begin
    if (lower_config) begin
      lower_fields = lower_setting;
    end else begin
      lower_fields = job_entry[lower_job];
    end
  end

  always_comb begin
    if (upper_config) begin
      upper_fields = upper_setting;
    end else if (forward) begin
      upper_fields = lower_setting;
    end else begin
      upper_fields = job_entry[upper_job];
    end
  end

  // LOOKUP REGISTER
  // A configuration word goes on only as a flush marker, to every slice. Blocks of a disabled job
  // are dropped. The slice decode is registered here to keep it off the queue write path.
  assign lower_pass   = lower_present && (lower_config ? lower_flush : lower_fields[4:1] != 4'd0);
  assign upper_pass   = upper_present && (upper_config ? upper_flush : upper_fields[4:1] != 4'd0);
  assign lower_slices = lower_config ? 4'b1111 : 4'b0001 << lower_block[49:48];
  assign upper_slices = upper_config ? 4'b1111 : 4'b0001 << upper_block[49:48];

  always_ff @(posedge table_clk) begin
    if (!rst_n) begin
      lower_target <= '0;
      upper_target <= '0;
    end else begin
      lower_target <= {4{lower_pass}} & lower_slices;
      upper_target <= {4{upper_pass}} & upper_slices;
    end
  end

  always_ff @(posedge table_clk) begin
    lower_request <= {lower_fields, lower_block};
    upper_request <= {upper_fields, upper_block};
  end

endmodule
