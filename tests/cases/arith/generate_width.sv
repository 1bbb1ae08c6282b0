// Multipliers of growing width from a generate loop

module cfr_tapered_gain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  sample,
  input  logic [17:0]  gain,
  output logic [33:0]  product_low,
  output logic [32:0]  product_high
);

  for (genvar index = 0; index < 2; index++) begin : g_mult
    cfr_mult #(
      .A_WIDTH(16),
      .B_WIDTH(17 - index),
      .A_SIGNED(1),
      .B_SIGNED(0)
    ) u_mult (
      .clk(clk),
      .product_clk(clk),
      .rst_n(rst_n),
      .a(sample),
      .b(gain[16-index:0]),
      .p()
    );
  end

  assign product_low = '0;
  assign product_high = '0;

endmodule
