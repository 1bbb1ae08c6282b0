// Peak and overflow counters

module cfr_counters (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   evt_peak,
  input  logic [3:0]   evt_overflow,
  input  logic         snapshot,
  output logic [127:0] peak_snapshots,
  output logic [127:0] overflow_snapshots
);

  logic [3:0]   peak_station;
  logic [3:0]   overflow_station;
  logic [7:0]   event_bits;
  logic [255:0] counts;
  logic         snapshot_gated_clk;

  // Register each stage's events once, under the partition
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_station <= 4'd0;
      overflow_station <= 4'd0;
    end else begin
      peak_station <= evt_peak;
      overflow_station <= evt_overflow;
    end
  end

  assign event_bits = {overflow_station, peak_station};

  // Count each event, wrapping at 2^32
  for (genvar counter = 0; counter < 8; counter++) begin : gen_counter
    logic        count_gated_clk;
    logic [31:0] count;

    cfr_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (event_bits[counter] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (count_gated_clk)
    );

    always_ff @(posedge count_gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 32'd0;
      end else begin
        count <= count + 32'd1;
      end
    end

    assign counts[counter * 32 +: 32] = count;
  end

  // Copy all eight counters at once; an event in the snapshot cycle is in the next snapshot
  cfr_clock_gate u_snapshot_gate (
    .clk         (clk),
    .enable      (snapshot | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_gated_clk)
  );

  always_ff @(posedge snapshot_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_snapshots <= 128'd0;
      overflow_snapshots <= 128'd0;
    end else begin
      peak_snapshots <= counts[127:0];
      overflow_snapshots <= counts[255:128];
    end
  end

endmodule
