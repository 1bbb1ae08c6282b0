// Observation bus station

module cfr_obs_station (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [71:0] obs_in,
  output logic [71:0] obs_out
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      obs_out <= 72'd0;
    end else begin
      obs_out <= obs_in;
    end
  end

endmodule
