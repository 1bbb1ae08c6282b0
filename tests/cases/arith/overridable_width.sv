// Gain multiply whose sample width an instance sets

module cfr_scaled_gain #(
  parameter integer WIDTH = 16
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [WIDTH-1:0]   sample,
  input  logic [15:0]        gain,
  output logic [WIDTH+15:0]  product
);

  cfr_mult #(
    .A_WIDTH(WIDTH),
    .B_WIDTH(16),
    .A_SIGNED(1),
    .B_SIGNED(0)
  ) u_mult (
    .clk(clk),
    .product_clk(clk),
    .rst_n(rst_n),
    .a(sample),
    .b(gain),
    .p(product)
  );

endmodule
