// Squarer stand-in for the proof

module cfr_square #(
  parameter integer WIDTH = 16,
  parameter integer SIGNED = 1,
  parameter integer FREE_PRODUCT = 0
) (
  input  logic               clk,
  input  logic               product_clk,
  input  logic               rst_n,
  input  logic [WIDTH-1:0]   a,
  output logic [2*WIDTH-1:0] p
);

  (* anyseq *) logic [2*WIDTH-1:0] any_product;
  logic [2*WIDTH-1:0] product;

  // Place a above itself, which is injective and increases with a. Take any value in every cycle instead where the
  // harness sets FREE_PRODUCT.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
    end else begin
      product <= (FREE_PRODUCT != 0) ? any_product : {a, a};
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
