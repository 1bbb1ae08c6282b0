// Hard clipper

module cfr_clipper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        clip_enable,
  input  logic [15:0] clip_thresh,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  localparam integer SAMPLE_STAGES = 13;
  localparam integer OVER_STAGES = 9;

  logic                        y_valid;
  logic [15:0]                 y_i;
  logic [15:0]                 y_q;
  logic                        square_i_unused;
  logic                        square_q_unused;
  logic [30:0]                 square_i;
  logic [30:0]                 square_q;
  logic [15:0]                 thresh_in;
  logic [15:0]                 square_base;
  logic [15:0]                 square_bits;
  logic [15:0]                 thresh_copy;
  logic [4:0]                  square_count;
  logic [29:0]                 thresh_square;
  logic                        square_restart;
  logic                        square_busy;
  logic                        base_gated_clk;
  logic                        square_gated_clk;
  logic [30:0]                 power;
  logic                        power_over;
  logic                        over;
  logic [OVER_STAGES-1:0]      over_pipe;
  logic [SAMPLE_STAGES*33-1:0] sample_pipe;
  logic                        late_valid;
  logic [15:0]                 late_i;
  logic [15:0]                 late_q;
  logic [15:0]                 error_i;
  logic [15:0]                 error_q;
  logic                        clip;
  logic                        diff_valid;
  logic [15:0]                 diff_i;
  logic [15:0]                 diff_q;

  // Register the input (t0)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      y_valid <= 1'b0;
      y_i <= 16'h0000;
      y_q <= 16'h0000;
    end else begin
      y_valid <= in_valid;
      y_i <= in_i;
      y_q <= in_q;
    end
  end

  // Square I and Q (t2)
  cfr_square #(
    .WIDTH  (16),
    .SIGNED (1)
  ) u_square_i (
    .clk         (clk),
    .product_clk (clk),
    .rst_n       (rst_n),
    .a           (y_i),
    .p           ({square_i_unused, square_i})
  );

  cfr_square #(
    .WIDTH  (16),
    .SIGNED (1)
  ) u_square_q (
    .clk         (clk),
    .product_clk (clk),
    .rst_n       (rst_n),
    .a           (y_q),
    .p           ({square_q_unused, square_q})
  );

  // Register Tc where it arrives from the register block across the die, so that the squarer's clock gates and
  // their enable loop stay inside the clipper
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_in <= 16'd0;
    end else begin
      thresh_in <= clip_thresh;
    end
  end

  // Square Tc serially, MSB first, whenever it changes. Tc is written only while the clipper is disabled, and the
  // ring cannot deliver the enable within the 18 cycles this takes (a node takes at most one packet in 14 ring_clk
  // cycles, 34 cycles of clk), so a full multiplier is not needed here. A reset of rst_n alone also restarts the
  // squarer, and a packet already in the node can then enable the clipper within those cycles, but no valid sample
  // reaches the clipper until the chain has refilled.
  assign square_restart = thresh_in != square_base;
  assign square_busy = square_count != 5'd0;

  cfr_clock_gate u_base_gate (
    .clk         (clk),
    .enable      (square_restart | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (base_gated_clk)
  );

  always_ff @(posedge base_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_base <= 16'd0;
    end else begin
      square_base <= thresh_in;
    end
  end

  cfr_clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_restart | square_busy | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (square_gated_clk)
  );

  always_ff @(posedge square_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      square_bits <= 16'd0;
      square_count <= 5'd0;
      thresh_square <= 30'd0;
    end else if (square_restart) begin
      square_bits <= thresh_in;
      square_count <= 5'd16;
      thresh_square <= 30'd0;
    end else begin
      square_bits <= {square_bits[14:0], 1'b0};
      square_count <= square_count - 5'd1;
      thresh_square <= {thresh_square[28:0], 1'b0} + (square_bits[15] ? {14'd0, square_base} : 30'd0);
    end
  end

  // Copy Tc beside the error former while the squarer runs, which ends with the copy equal to square_base. The
  // squarer's registers stand by Tc's entry register, away from the error former, and the copy keeps their wire out
  // of the error former's multiplier paths.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_copy <= 16'd0;
    end else if (square_busy) begin
      thresh_copy <= square_base;
    end
  end

  // Sum the power (t3) and compare it with Tc squared (t4). The comparison also loads the error former's path, so
  // the clip decision and the error always belong to the same slot, whatever Tc did in between.
  assign power_over = power > {1'b0, thresh_square};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= 31'd0;
      over <= 1'b0;
    end else begin
      power <= square_i + square_q;
      over <= power_over;
    end
  end

  // Form the error of every slot over Tc (t13)
  cfr_error_form #(
    .SAMPLE_GATED (0)
  ) u_error_form (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .load    (power_over),
    .thresh  (thresh_copy),
    .power   (power),
    .x_i     (y_i),
    .x_q     (y_q),
    .e_i     (error_i),
    .e_q     (error_q)
  );

  // Delay the sample and the comparison to t13
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_pipe <= '0;
      over_pipe <= '0;
    end else begin
      sample_pipe <= {sample_pipe[(SAMPLE_STAGES-1)*33-1:0], y_valid, y_i, y_q};
      over_pipe <= {over_pipe[OVER_STAGES-2:0], over};
    end
  end

  assign late_valid = sample_pipe[SAMPLE_STAGES*33-1];
  assign late_i = sample_pipe[SAMPLE_STAGES*33-2 -: 16];
  assign late_q = sample_pipe[SAMPLE_STAGES*33-18 -: 16];

  // Subtract the error where the clipper is on and the power is over Tc squared (t14)
  function automatic logic [15:0] subtract_saturate(input logic [15:0] sample, input logic [15:0] error);
    logic signed [16:0] difference;
    difference = {sample[15], sample};
    difference = difference - {error[15], error};
    if (difference > 17'sd32767) begin
      return 16'h7fff;
    end else if (difference < -17'sd32767) begin
      return 16'h8001;
    end else begin
      return difference[15:0];
    end
  endfunction

  assign clip = clip_enable & over_pipe[OVER_STAGES-1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      diff_i <= 16'h0000;
      diff_q <= 16'h0000;
    end else begin
      diff_valid <= late_valid;
      diff_i <= clip ? subtract_saturate(late_i, error_i) : late_i;
      diff_q <= clip ? subtract_saturate(late_q, error_q) : late_q;
    end
  end

  // Drive smp_out_* (t15)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i <= 16'h0000;
      out_q <= 16'h0000;
    end else begin
      out_valid <= diff_valid;
      out_i <= diff_i;
      out_q <= diff_q;
    end
  end

`ifndef SYNTHESIS
  // Judge nothing until the cycle after the first reset, since a random start state need not be a reachable one
  bit reset_seen = 1'b0;
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    checks_on <= reset_seen;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Check that no valid sample meets an enabled clipper while Tc squared is formed
  square_ready_for_valid_samples: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !clip_enable || !sample_pipe[2*33+32] || (!square_busy && !square_restart));
`endif

endmodule
