// Pulse canceller

module cfr_canceller #(
  parameter integer ALLOCATORS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [16*ALLOCATORS-1:0] product_i,
  input  logic [16*ALLOCATORS-1:0] product_q,
  input  logic                     delayed_valid,
  input  logic [15:0]              delayed_i,
  input  logic [15:0]              delayed_q,
  output logic                     out_valid,
  output logic [15:0]              out_i,
  output logic [15:0]              out_q
);

  localparam integer SUM_WIDTH = (ALLOCATORS > 2) ? 18 : 17;

  logic [SUM_WIDTH-1:0] total_i;
  logic [SUM_WIDTH-1:0] total_q;
  logic [SUM_WIDTH-1:0] sum_i;
  logic [SUM_WIDTH-1:0] sum_q;
  logic [SUM_WIDTH:0]   difference_i;
  logic [SUM_WIDTH:0]   difference_q;

  // Add the allocators' products
  always_comb begin
    total_i = '0;
    total_q = '0;
    for (integer a = 0; a < ALLOCATORS; a = a + 1) begin
      total_i = total_i + {{(SUM_WIDTH - 16){product_i[16*a+15]}}, product_i[16*a +: 16]};
      total_q = total_q + {{(SUM_WIDTH - 16){product_q[16*a+15]}}, product_q[16*a +: 16]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= '0;
      sum_q <= '0;
    end else begin
      sum_i <= total_i;
      sum_q <= total_q;
    end
  end

  // Subtract from the delayed sample, saturate and clear empty slots
  assign difference_i = {{(SUM_WIDTH - 15){delayed_i[15]}}, delayed_i} - {sum_i[SUM_WIDTH-1], sum_i};
  assign difference_q = {{(SUM_WIDTH - 15){delayed_q[15]}}, delayed_q} - {sum_q[SUM_WIDTH-1], sum_q};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i <= 16'd0;
      out_q <= 16'd0;
    end else begin
      out_valid <= delayed_valid;
      out_i <= delayed_valid ? saturate(difference_i) : 16'd0;
      out_q <= delayed_valid ? saturate(difference_q) : 16'd0;
    end
  end

  function automatic logic [15:0] saturate(input logic [SUM_WIDTH:0] value);
    if (!value[SUM_WIDTH] && (value[SUM_WIDTH-1:15] != '0)) begin
      saturate = 16'h7FFF;
    end else if (value[SUM_WIDTH] && ((value[SUM_WIDTH-1:15] != '1) || (value[14:0] == 15'd0))) begin
      saturate = 16'h8001;
    end else begin
      saturate = value[15:0];
    end
  endfunction

endmodule
