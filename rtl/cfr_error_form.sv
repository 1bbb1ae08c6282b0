// Peak error former

module cfr_error_form (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] thresh,
  input  logic [30:0] power,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  output logic [15:0] e_i,
  output logic [15:0] e_q
);

  logic [3:0]   shift;
  logic [15:0]  mantissa;
  logic [15:0]  y0;
  logic [16:0]  c3;
  logic [15:0]  b_high;
  logic [15:0]  b_low_unused;
  logic [31:0]  a_product;
  logic [16:0]  c3_delayed;
  logic [32:0]  d_product;
  logic [32:0]  a_scaled;
  logic [19:0]  shift_pipe;
  logic [3:0]   k_shift;
  logic [33:0]  k_difference;
  logic [32:0]  k;
  logic [32:0]  k_shifted;
  logic [15:0]  ratio;
  logic [16:0]  factor;
  logic [319:0] sample_pipe;
  logic [15:0]  sample_i;
  logic [15:0]  sample_q;
  logic [32:0]  product_i;
  logic [32:0]  product_q;

  // Normalise the power and look up y0 and c3
  cfr_rsqrt u_rsqrt (
    .clk(clk),
    .rst_n(rst_n),
    .power(power),
    .shift(shift),
    .mantissa(mantissa),
    .y0(y0),
    .c3(c3)
  );

  // Form B = T m16 and A = T y0
  cfr_mult #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .A_SIGNED(0),
    .B_SIGNED(0)
  ) u_mult_b (
    .clk(clk),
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
    .clk(clk),
    .rst_n(rst_n),
    .a(thresh),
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
    .clk(clk),
    .rst_n(rst_n),
    .a(b_high),
    .b(c3_delayed),
    .p(d_product)
  );

  // Delay c3 and the shift to meet their partners, and A as A + A / 2, which
  // takes the first addition of the Newton step out of the cycle of K
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_delayed <= 17'd0;
      a_scaled <= 33'd0;
      shift_pipe <= 20'd0;
    end else begin
      c3_delayed <= c3;
      a_scaled <= {1'b0, a_product} + {2'b00, a_product[31:1]};
      shift_pipe <= {shift_pipe[15:0], shift};
    end
  end

  assign k_shift = shift_pipe[19:16];

  // Apply the Newton step: K = A + A / 2 - D, clamped at zero
  assign k_difference = {1'b0, a_scaled} - {1'b0, d_product};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      k <= 33'd0;
    end else begin
      k <= k_difference[33] ? 33'd0 : k_difference[32:0];
    end
  end

  // Scale to the ratio T / |x| in Q0.16 and form f = 1 - ratio
  assign k_shifted = k >> (4'd15 - k_shift);
  assign ratio = (k_shifted[32:16] != 17'd0) ? 16'hFFFF : k_shifted[15:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      factor <= 17'd0;
    end else begin
      factor <= 17'h10000 - {1'b0, ratio};
    end
  end

  // Delay the sample by ten cycles to meet f
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pipe <= 320'd0;
    end else begin
      sample_pipe <= {sample_pipe[287:0], x_i, x_q};
    end
  end

  assign sample_i = sample_pipe[319:304];
  assign sample_q = sample_pipe[303:288];

  // Scale the sample by f
  cfr_mult #(
    .A_WIDTH(16),
    .B_WIDTH(17),
    .A_SIGNED(1),
    .B_SIGNED(0)
  ) u_mult_i (
    .clk(clk),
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
    .clk(clk),
    .rst_n(rst_n),
    .a(sample_q),
    .b(factor),
    .p(product_q)
  );

  // Round to the sample scale; |e| < |x|, so no saturation is needed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      e_i <= 16'd0;
      e_q <= 16'd0;
    end else begin
      e_i <= 16'((product_i + 33'h0_0000_8000) >> 16);
      e_q <= 16'((product_q + 33'h0_0000_8000) >> 16);
    end
  end

endmodule
