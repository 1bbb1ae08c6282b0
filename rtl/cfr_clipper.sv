// Hard clipper

module cfr_clipper (
  input  logic        clk,
  input  logic        rst_n,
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
  logic [31:0]                 thresh_square;
  logic [30:0]                 power;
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

  // Square I and Q (t2) and the threshold
  cfr_mult #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .A_SIGNED (1),
    .B_SIGNED (1)
  ) u_square_i (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (y_i),
    .b     (y_i),
    .p     ({square_i_unused, square_i})
  );

  cfr_mult #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .A_SIGNED (1),
    .B_SIGNED (1)
  ) u_square_q (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (y_q),
    .b     (y_q),
    .p     ({square_q_unused, square_q})
  );

  cfr_mult #(
    .A_WIDTH  (16),
    .B_WIDTH  (16),
    .A_SIGNED (0),
    .B_SIGNED (0)
  ) u_square_thresh (
    .clk   (clk),
    .rst_n (rst_n),
    .a     (clip_thresh),
    .b     (clip_thresh),
    .p     (thresh_square)
  );

  // Sum the power (t3) and compare it with Tc squared (t4)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= 31'd0;
      over <= 1'b0;
    end else begin
      power <= square_i + square_q;
      over <= {1'b0, power} > thresh_square;
    end
  end

  // Form the error for every slot (t13)
  cfr_error_form u_error_form (
    .clk    (clk),
    .rst_n  (rst_n),
    .thresh (clip_thresh),
    .power  (power),
    .x_i    (y_i),
    .x_q    (y_q),
    .e_i    (error_i),
    .e_q    (error_q)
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

endmodule
