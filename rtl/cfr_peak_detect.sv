// Peak detector

module cfr_peak_detect (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] x_i,
  input  logic [15:0] x_q,
  input  logic [15:0] thresh,
  input  logic [2:0]  window,
  output logic [30:0] power,
  output logic        candidate,
  output logic        peak
);

  logic         square_i_unused;
  logic         square_q_unused;
  logic [30:0]  square_i;
  logic [30:0]  square_q;
  logic [31:0]  thresh_square;
  logic [123:0] power_pipe;
  logic [30:0]  power_now;
  logic [30:0]  power_next_1;
  logic [30:0]  power_next_2;
  logic [30:0]  power_next_3;
  logic [30:0]  power_next_4;
  logic         above_early;
  logic         above;
  logic [1:0]   after_1;
  logic [2:0]   after_2;
  logic [3:0]   after_3;
  logic [4:0]   after_4;
  logic         window_1;
  logic         window_2;
  logic         window_3;
  logic         window_4;

  // Square I and Q
  cfr_square #(
    .WIDTH(16),
    .SIGNED(1)
  ) u_square_i (
    .clk(clk),
    .product_clk(clk),
    .rst_n(rst_n),
    .a(x_i),
    .p({square_i_unused, square_i})
  );

  cfr_square #(
    .WIDTH(16),
    .SIGNED(1)
  ) u_square_q (
    .clk(clk),
    .product_clk(clk),
    .rst_n(rst_n),
    .a(x_q),
    .p({square_q_unused, square_q})
  );

  // Square the threshold
  cfr_square #(
    .WIDTH(16),
    .SIGNED(0)
  ) u_square_thresh (
    .clk(clk),
    .product_clk(clk),
    .rst_n(rst_n),
    .a(thresh),
    .p(thresh_square)
  );

  // Sum the power and keep the four powers after it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= 31'd0;
      power_pipe <= 124'd0;
    end else begin
      power <= square_i + square_q;
      power_pipe <= {power_pipe[92:0], power};
    end
  end

  // Flag a slot that can become a peak, against T squared of two cycles earlier
  assign candidate = {1'b0, power} > thresh_square;

  assign power_now = power_pipe[123:93];
  assign power_next_1 = power_pipe[92:62];
  assign power_next_2 = power_pipe[61:31];
  assign power_next_3 = power_pipe[30:0];
  assign power_next_4 = power;

  // Compare P with T squared of T at t4, the threshold that the error former reads. power_next_1 holds the slot's
  // own P at t6, when T squared of t4 stands, and the result waits one cycle for the window.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_early <= 1'b0;
      above <= 1'b0;
    end else begin
      above_early <= {1'b0, power_next_1} > thresh_square;
      above <= above_early;
    end
  end

  // Compare with the later samples. P[n] > P[n-k] is the
  // inverse of P[n-k] >= P[n], which was compared k cycles earlier, so the
  // earlier half of the window reuses those results.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      after_1 <= 2'd0;
      after_2 <= 3'd0;
      after_3 <= 4'd0;
      after_4 <= 5'd0;
    end else begin
      after_1 <= {after_1[0], power_now >= power_next_1};
      after_2 <= {after_2[1:0], power_now >= power_next_2};
      after_3 <= {after_3[2:0], power_now >= power_next_3};
      after_4 <= {after_4[3:0], power_now >= power_next_4};
    end
  end

  // Qualify the peak over the window
  assign window_1 = ~after_1[1] & after_1[0];
  assign window_2 = ~after_2[2] & after_2[0];
  assign window_3 = ~after_3[3] & after_3[0];
  assign window_4 = ~after_4[4] & after_4[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= 1'b0;
    end else begin
      peak <= above
            & (window_1 | (window == 3'd0))
            & (window_2 | (window < 3'd2))
            & (window_3 | (window < 3'd3))
            & (window_4 | (window < 3'd4));
    end
  end

endmodule
