// Peak error former

module cfr_error_form #(
  parameter integer SAMPLE_GATED = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [15:0] thresh,
  input  logic [30:0] power,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  output logic [15:0] e_i,
  output logic [15:0] e_q
);

  logic [12:4]  load_pipe;
  logic [13:4]  stage_enable;
  logic [13:4]  stage_clk;
  logic [3:0]   shift;
  logic [15:0]  mantissa;
  logic [15:0]  y0;
  logic [16:0]  c3;
  logic [15:0]  thresh_held;
  logic [15:0]  b_high;
  logic [15:0]  b_low_unused;
  logic [31:0]  a_product;
  logic [32:0]  d_product;
  logic [32:0]  a_scaled;
  logic [19:0]  shift_source;
  logic [19:0]  shift_pipe;
  logic [3:0]   k_shift;
  logic [33:0]  k_difference;
  logic [32:0]  k;
  logic [32:0]  k_shifted;
  logic [15:0]  ratio;
  logic [16:0]  factor;
  logic [95:0]  sample_early;
  logic [223:0] sample_source;
  logic [223:0] sample_late;
  logic [15:0]  sample_i;
  logic [15:0]  sample_q;
  logic [32:0]  product_i;
  logic [32:0]  product_q;

  // Carry the load flag beside the slot from t4 to t12
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_pipe <= 9'd0;
    end else begin
      load_pipe <= {load_pipe[11:4], load};
    end
  end

  // Clock each stage from t4 to t13 only for a slot whose flag was set a stage earlier. A held stage keeps the last
  // loaded slot's values, so e of a slot that did not load is stale; the stage reads e only with its peak flag.
  assign stage_enable = {load_pipe, load};

  for (genvar stage = 4; stage <= 13; stage++) begin : gen_stage_gate
    cfr_clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[stage] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(stage_clk[stage])
    );
  end

  // Normalise the power (t4) and look up y0 (t5) and c3 (t6)
  cfr_rsqrt u_rsqrt (
    .clk(stage_clk[4]),
    .table_clk(stage_clk[5]),
    .cube_clk(stage_clk[6]),
    .rst_n(rst_n),
    .power(power),
    .shift(shift),
    .mantissa(mantissa),
    .y0(y0),
    .c3(c3)
  );

  // Form B = T m16 and A = T y0. A takes T from a register loaded beside Y0, so that B and A use T of t4 even when
  // T changes between them.
  always_ff @(posedge stage_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      thresh_held <= 16'd0;
    end else begin
      thresh_held <= thresh;
    end
  end

  cfr_mult #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .A_SIGNED(0),
    .B_SIGNED(0)
  ) u_mult_b (
    .clk(stage_clk[5]),
    .product_clk(stage_clk[6]),
    .rst_n(rst_n),
    .a(thresh),
    .b(mantissa),
    .p({b_high, b_low_unused})
  );

  cfr_mult #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .A_SIGNED(0),
    .B_SIGNED(0)
  ) u_mult_a (
    .clk(stage_clk[6]),
    .product_clk(stage_clk[7]),
    .rst_n(rst_n),
    .a(thresh_held),
    .b(y0),
    .p(a_product)
  );

  // Form D = (B >> 16) c3
  cfr_mult #(
    .A_WIDTH(16),
    .B_WIDTH(17),
    .A_SIGNED(0),
    .B_SIGNED(0)
  ) u_mult_d (
    .clk(stage_clk[7]),
    .product_clk(stage_clk[8]),
    .rst_n(rst_n),
    .a(b_high),
    .b(c3),
    .p(d_product)
  );

  // Delay the shift to meet its partner, and A as A + A / 2, which
  // takes the first addition of the Newton step out of the cycle of K
  always_ff @(posedge stage_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      a_scaled <= 33'd0;
    end else begin
      a_scaled <= {1'b0, a_product} + {2'b00, a_product[31:1]};
    end
  end

  assign shift_source = {shift_pipe[15:0], shift};

  for (genvar stage = 5; stage <= 9; stage++) begin : gen_shift
    logic [3:0] word;

    always_ff @(posedge stage_clk[stage] or negedge rst_n) begin
      if (!rst_n) begin
        word <= 4'd0;
      end else begin
        word <= shift_source[4*(stage-4)-1 -: 4];
      end
    end

    assign shift_pipe[4*(stage-4)-1 -: 4] = word;
  end

  assign k_shift = shift_pipe[19:16];

  // Apply the Newton step: K = A + A / 2 - D, clamped at zero
  assign k_difference = {1'b0, a_scaled} - {1'b0, d_product};

  always_ff @(posedge stage_clk[9] or negedge rst_n) begin
    if (!rst_n) begin
      k <= 33'd0;
    end else begin
      k <= k_difference[33] ? 33'd0 : k_difference[32:0];
    end
  end

  // Scale to the ratio T / |x| in Q0.16 and form f = 1 - ratio
  assign k_shifted = k >> (4'd15 - k_shift);
  assign ratio = (k_shifted[32:16] != 17'd0) ? 16'hFFFF : k_shifted[15:0];

  always_ff @(posedge stage_clk[10] or negedge rst_n) begin
    if (!rst_n) begin
      factor <= 17'd0;
    end else begin
      factor <= 17'h10000 - {1'b0, ratio};
    end
  end

  // Delay the sample by ten cycles to meet f, on clk up to t3 and then on each stage's own clock. An instance whose
  // parent delays the same sample on clk sets SAMPLE_GATED to 0, so that synthesis merges the two delays, which saves
  // the registers and their clock load.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_early <= 96'd0;
    end else begin
      sample_early <= {sample_early[63:0], x_i, x_q};
    end
  end

  assign sample_source = {sample_late[191:0], sample_early[95:64]};

  for (genvar stage = 4; stage <= 10; stage++) begin : gen_sample
    logic [31:0] word;

    if (SAMPLE_GATED != 0) begin : gen_gated
      always_ff @(posedge stage_clk[stage] or negedge rst_n) begin
        if (!rst_n) begin
          word <= 32'd0;
        end else begin
          word <= sample_source[32*(stage-3)-1 -: 32];
        end
      end
    end else begin : gen_free
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          word <= 32'd0;
        end else begin
          word <= sample_source[32*(stage-3)-1 -: 32];
        end
      end
    end

    assign sample_late[32*(stage-3)-1 -: 32] = word;
  end

  assign sample_i = sample_late[223:208];
  assign sample_q = sample_late[207:192];

  // Scale the sample by f
  cfr_mult #(
    .A_WIDTH(16),
    .B_WIDTH(17),
    .A_SIGNED(1),
    .B_SIGNED(0)
  ) u_mult_i (
    .clk(stage_clk[11]),
    .product_clk(stage_clk[12]),
    .rst_n(rst_n),
    .a(sample_i),
    .b(factor),
    .p(product_i)
  );

  cfr_mult #(
    .A_WIDTH(16),
    .B_WIDTH(17),
    .A_SIGNED(1),
    .B_SIGNED(0)
  ) u_mult_q (
    .clk(stage_clk[11]),
    .product_clk(stage_clk[12]),
    .rst_n(rst_n),
    .a(sample_q),
    .b(factor),
    .p(product_q)
  );

  // Round to the sample scale; |e| < |x|, so no saturation is needed
  always_ff @(posedge stage_clk[13] or negedge rst_n) begin
    if (!rst_n) begin
      e_i <= 16'd0;
      e_q <= 16'd0;
    end else begin
      e_i <= 16'((product_i + 33'h0_0000_8000) >> 16);
      e_q <= 16'((product_q + 33'h0_0000_8000) >> 16);
    end
  end

endmodule
