// Multiplier stand-in for the proof

module cfr_mult #(
  parameter integer A_WIDTH = 16,
  parameter integer B_WIDTH = 16,
  parameter integer A_SIGNED = 1,
  parameter integer B_SIGNED = 1
) (
  input  logic                       clk,
  input  logic                       product_clk,
  input  logic                       rst_n,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] p
);

  localparam integer P_WIDTH = A_WIDTH + B_WIDTH;

  logic [P_WIDTH-1:0] product;

  // Place a above b
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= {a, b};
    end
  end

  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      p <= '0;
    end else begin
      p <= product;
    end
  end

endmodule
