// Reset crossing case with a behavioural line

module reset_case(clk, rst_n, d, q);
  input clk;
  input rst_n;
  input d;
  output q;
  wire clk;
  wire rst_n;
  wire d;
  reg q;

  always @(posedge clk) q <= d;
endmodule
