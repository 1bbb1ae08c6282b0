// Sample chain hop station

module cfr_hop_station (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_i <= 16'h0000;
      out_q <= 16'h0000;
    end else begin
      out_valid <= in_valid;
      out_i <= in_i;
      out_q <= in_q;
    end
  end

endmodule
