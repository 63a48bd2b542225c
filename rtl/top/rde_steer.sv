// Per-slice block queues, block credits and the ingress ready.
module rde_steer (
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             beat_valid,
  input  logic [3:0]       lower_target,
  input  logic [76:0]      lower_request,   // {exponent, expected, mode, block}
  input  logic [3:0]       upper_target,
  input  logic [76:0]      upper_request,

  input  logic             ingress_lower_present,
  input  logic             ingress_lower_config,
  input  logic [1:0]       ingress_lower_slice,
  input  logic             ingress_upper_present,
  input  logic             ingress_upper_config,
  input  logic [1:0]       ingress_upper_slice,

  output logic             ing_ready,

  output logic [3:0]       blk_valid,
  output logic [3:0][63:0] blk_data,
  output logic [3:0]       blk_mode,
  output logic [3:0][3:0]  blk_expected,
  output logic [3:0][7:0]  blk_exponent,
  output logic [3:0]       blk_flush,
  input  logic [3:0]       blk_credit
);

  localparam int Depth = 6;

  logic       enable_q;
  logic       steer_clk;
  logic [3:0] queue_busy;
  logic [3:0] room;
  logic [3:0] credits_returned;

  // CLOCK GATE
  // The enable is set one edge ahead of the queue write, so it looks back to the ingress register.
  always_ff @(posedge core_clk) begin
    enable_q <= !rst_n || beat_valid || (|lower_target) || (|upper_target) || (|queue_busy);
  end

  clock_gate u_clock_gate (
    .clk         (core_clk),
    .enable      (enable_q),
    .test_enable (scan_en),
    .gated_clk   (steer_clk)
  );

  // SLICE QUEUES
  for (genvar slice = 0; slice < 4; slice++) begin : g_queue
    logic [76:0] entry [Depth];
    logic [2:0]  head;
    logic [2:0]  tail;
    logic [2:0]  tail_plus_one;
    logic [2:0]  tail_plus_two;
    logic [2:0]  count;
    logic [2:0]  credit;
    logic        lower_here;
    logic        upper_here;
    logic [1:0]  writes;
    logic [76:0] first;
    logic        pop;
    logic [1:0]  ingress_writes;
    logic [3:0]  reserved;

    // Requests for this slice
    assign lower_here = lower_target[slice];
    assign upper_here = upper_target[slice];
    assign writes     = {1'b0, lower_here} + {1'b0, upper_here};
    assign first      = lower_here ? lower_request : upper_request;
    assign pop        = count != 3'd0 && credit != 3'd0;

    // Queue write and read
    assign tail_plus_one = tail == 3'(Depth - 1) ? 3'd0 : tail + 3'd1;
    assign tail_plus_two = tail_plus_one == 3'(Depth - 1) ? 3'd0 : tail_plus_one + 3'd1;

    always_ff @(posedge steer_clk) begin
      for (int index = 0; index < Depth; index++) begin
        if ((lower_here || upper_here) && tail == index[2:0]) begin
          entry[index] <= first;
        end else if (lower_here && upper_here && tail_plus_one == index[2:0]) begin
          entry[index] <= upper_request;
        end
      end
    end

    always_ff @(posedge steer_clk) begin
      if (!rst_n) begin
        head  <= '0;
        tail  <= '0;
        count <= '0;
      end else begin
        if (pop) begin
          head <= head == 3'(Depth - 1) ? 3'd0 : head + 3'd1;
        end
        if (lower_here && upper_here) begin
          tail <= tail_plus_two;
        end else if (lower_here || upper_here) begin
          tail <= tail_plus_one;
        end
        count <= count + {1'b0, writes} - {2'b0, pop};
      end
    end

    assign queue_busy[slice] = count != 3'd0;

    // Block register toward the slice
    always_ff @(posedge steer_clk) begin
      if (!rst_n) begin
        blk_valid[slice] <= 1'b0;
      end else begin
        blk_valid[slice] <= pop;
      end
    end

    always_ff @(posedge steer_clk) begin
      if (pop) begin
        {blk_exponent[slice], blk_expected[slice], blk_mode[slice], blk_data[slice]} <= entry[head];
      end
    end

    assign blk_flush[slice] = blk_data[slice][63];

    // Block credits
    // The counter is on the free-running clock because a credit pulse can arrive while the queues are idle.
    always_ff @(posedge core_clk) begin
      if (!rst_n) begin
        credit                  <= '0;
        credits_returned[slice] <= 1'b0;
      end else begin
        credit                  <= credit + {2'b0, blk_credit[slice]} - {2'b0, pop};
        credits_returned[slice] <= credits_returned[slice] || credit[2];
      end
    end

    // Queue room
    // The ready register is one edge behind the queues, so room is kept for the lookup register,
    // the ingress register, the beat taken at this edge and the beat taken at the next.
    // A configuration word is counted against every queue.
    assign ingress_writes = {1'b0, ingress_lower_present && (ingress_lower_config || ingress_lower_slice == slice[1:0])}
                          + {1'b0, ingress_upper_present && (ingress_upper_config || ingress_upper_slice == slice[1:0])};
    assign reserved       = {1'b0, count} + {2'b0, writes} + {2'b0, ingress_writes} + {2'b0, ing_ready, 1'b0};
    assign room[slice]    = reserved <= 4'(Depth - 2);
  end

  // INGRESS READY
  // Held low after reset until every slice has returned all of its block credits.
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ing_ready <= 1'b0;
    end else begin
      ing_ready <= (&credits_returned) && (&room);
    end
  end

endmodule
