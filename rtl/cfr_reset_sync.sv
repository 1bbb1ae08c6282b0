// Reset synchroniser and distribution

module cfr_reset_sync #(
  parameter integer DESTINATIONS = 5
) (
  input  logic                    clk,
  input  logic                    pin_rst_n,
  input  logic                    scan_mode,
  output logic [DESTINATIONS-1:0] rst_n
);

  logic                    synced_n;
  logic [DESTINATIONS-1:0] retimed_n;

  // Synchronise the release
  cfr_sync u_sync (
    .clk   (clk),
    .rst_n (pin_rst_n),
    .d     (1'b1),
    .q     (synced_n)
  );

  // Retime once for each destination. The keep attribute stops synthesis from merging the identical registers.
  for (genvar destination = 0; destination < DESTINATIONS; destination++) begin : gen_retime
    (* keep *)
    always_ff @(posedge clk or negedge pin_rst_n) begin
      if (!pin_rst_n) begin
        retimed_n[destination] <= 1'b0;
      end else begin
        retimed_n[destination] <= synced_n;
      end
    end
  end

  // Take the pin directly in scan mode, after the retiming registers, so that shifted data never resets a destination
  assign rst_n = scan_mode ? {DESTINATIONS{pin_rst_n}} : retimed_n;

`ifndef SYNTHESIS
  // Judge nothing until the cycle after the first reset, since a random start state need not be a reachable one
  bit reset_seen = 1'b0;
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    checks_on <= reset_seen;
    if (!pin_rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (scan_mode) begin
      scan_follows_pin: assert (rst_n === {DESTINATIONS{pin_rst_n}});
    end
  end

  // Check the release only while the pin is high, since the destinations start unrelated before the first reset
  release_together: assert property (@(posedge clk) disable iff (!pin_rst_n || !checks_on)
    scan_mode || (rst_n == {DESTINATIONS{rst_n[0]}}));
`endif

endmodule
