// A module already named as a renamed one

module cfr_hold (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) q <= d;

endmodule

module r20_cfr_hold (
  input  logic clk,
  input  logic d,
  output logic q
);

  always_ff @(posedge clk) q <= ~d;

endmodule
