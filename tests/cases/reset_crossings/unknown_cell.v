// Reset crossing case with a cell that the Liberty files do not hold

module reset_case(clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire clk;
  wire rst_n;
  wire d;
  wire q;

  sg13g2_dfrbpq_9 \state$_DFF_PN0_ (
    .CLK(clk),
    .D(d),
    .Q(q),
    .RESET_B(rst_n)
  );
endmodule
