// Register with a floating clock pin

module size_case (clk, rst_n, enable, d, q);
  input clk;
  input rst_n;
  input enable;
  input [1:0] d;
  output [1:0] q;
  wire gated_clk;
  wire clk_float;
  wire clk_leaf;
  sg13g2_slgcp_1 \u_gate.u_cell  (.GATE(enable), .SCE(1'b0), .CLK(clk), .GCLK(gated_clk));
  sg13g2_dfrbpq_1 \q_a$_DFF_PN0_  (.CLK(gated_clk), .D(d[0]), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_buf_1 clkbuf_leaf_0 (.A(clk_float), .X(clk_leaf));
  sg13g2_dfrbpq_1 \q_b$_DFF_PN0_  (.CLK(clk_leaf), .D(d[1]), .RESET_B(rst_n), .Q(q[1]));
endmodule
