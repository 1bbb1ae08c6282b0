// Cell with a master that the kit does not have

module size_case (clk, rst_n, d, q);
  input clk;
  input rst_n;
  input [1:0] d;
  output q;
  wire n1;
  wire n2;
  sg13g2_inv_1 \u_detect.u_inv  (.A(d[0]), .Y(n1));
  sg13g2_nand2_9 _101_ (.A(n1), .B(d[1]), .Y(n2));
  sg13g2_dfrbpq_1 \u_detect.flag$_DFF_PN0_  (.CLK(clk), .D(n2), .RESET_B(rst_n), .Q(q));
endmodule
