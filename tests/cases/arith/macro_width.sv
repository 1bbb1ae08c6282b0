// Squarer whose width comes from a macro

`define SAMPLE_WIDTH 16

module cfr_macro_square (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  sample,
  output logic [31:0]  power
);

  cfr_square #(
    .WIDTH(`SAMPLE_WIDTH),
    .SIGNED(1)
  ) u_square (
    .clk(clk),
    .product_clk(clk),
    .rst_n(rst_n),
    .a(sample),
    .p(power)
  );

endmodule
