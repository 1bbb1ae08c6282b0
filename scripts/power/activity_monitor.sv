// Workload activity monitor

`timescale 1ns/1ps

// Count a set of per-cycle events over the whole run and over the window that +activity_from_ns and
// +activity_to_ns give: every rising edge of clk at or after the start and before the end.
module activity_tally #(
  parameter int    COUNTERS = 1,
  parameter string NAMES = ""
) (
  input logic                clk,
  input logic [COUNTERS-1:0] hits
);

  string  names[$];
  real    from_ns = 0.0;
  real    to_ns = 0.0;
  bit     windowed = 1'b0;
  longint window_counts[COUNTERS];
  longint run_counts[COUNTERS];

  // Split the names and read the window
  initial begin
    int start;
    start = 0;
    for (int i = 0; i <= NAMES.len(); i++) begin
      if (i == NAMES.len() || NAMES[i] == " ") begin
        if (i > start) names.push_back(NAMES.substr(start, i - 1));
        start = i + 1;
      end
    end
    if (names.size() != COUNTERS) $fatal(1, "%m: %0d names for %0d counters", names.size(), COUNTERS);
    windowed = $value$plusargs("activity_from_ns=%f", from_ns) != 0;
    windowed = windowed && ($value$plusargs("activity_to_ns=%f", to_ns) != 0);
    for (int k = 0; k < COUNTERS; k++) begin
      window_counts[k] = 0;
      run_counts[k] = 0;
    end
  end

  // Count at every edge
  always @(posedge clk) begin
    bit counted;
    counted = windowed && ($realtime >= from_ns) && ($realtime < to_ns);
    for (int k = 0; k < COUNTERS; k++) begin
      run_counts[k] += longint'(hits[k]);
      if (counted) window_counts[k] += longint'(hits[k]);
    end
  end

  // Report once the bench has finished
  final begin
    for (int k = 0; k < COUNTERS; k++) begin
      $display("ACTIVITY %m %s %0d %0d", names[k], windowed ? window_counts[k] : -1, run_counts[k]);
    end
  end

endmodule

// Stage partition: detector, peak pipeline, arbiter, allocators and the three SRAMs
module activity_stage (
  input logic        clk,
  input logic        enable,
  input logic        in_valid,
  input logic [30:0] detect_power,
  input logic [31:0] thresh_square,
  input logic [30:0] error_power,
  input logic        peak,
  input logic [4:0]  peak_pipe,
  input logic [1:0]  grant,
  input logic        evt_peak,
  input logic        evt_overflow,
  input logic [1:0]  busy,
  input logic        delay_a_men,
  input logic        delay_a_wen,
  input logic        delay_a_ren,
  input logic        delay_b_men,
  input logic        delay_b_wen,
  input logic        delay_b_ren,
  input logic        alloc0_men,
  input logic        alloc0_wen,
  input logic        alloc0_ren,
  input logic        alloc1_men,
  input logic        alloc1_wen,
  input logic        alloc1_ren
);

  localparam int COUNTERS = 22;
  localparam string NAMES = {
    "cycles enable valid_in above_threshold error_former_candidate peak_qualified peak_nonzero_error ",
    "grant grant_0 grant_1 evt_peak evt_overflow busy_0 busy_1 ",
    "delay_a_write delay_a_read delay_b_read delay_b_write ",
    "alloc0_read alloc0_write alloc1_read alloc1_write"
  };

  logic [COUNTERS-1:0] hits;

  // Compare P with T squared as the detector does (its register above), and the error former's own input
  assign hits[0] = 1'b1;
  assign hits[1] = enable;
  assign hits[2] = in_valid;
  assign hits[3] = {1'b0, detect_power} > thresh_square;
  assign hits[4] = {1'b0, error_power} > thresh_square;
  assign hits[5] = peak;
  assign hits[6] = peak_pipe[4];
  assign hits[7] = |grant;
  assign hits[8] = grant[0];
  assign hits[9] = grant[1];
  assign hits[10] = evt_peak;
  assign hits[11] = evt_overflow;
  assign hits[12] = busy[0];
  assign hits[13] = busy[1];

  // Decode the macro pins as the kit's model does: a write wins over a read
  assign hits[14] = delay_a_men & delay_a_wen;
  assign hits[15] = delay_a_men & delay_a_ren & ~delay_a_wen;
  assign hits[16] = delay_b_men & delay_b_ren & ~delay_b_wen;
  assign hits[17] = delay_b_men & delay_b_wen;
  assign hits[18] = alloc0_men & alloc0_ren & ~alloc0_wen;
  assign hits[19] = alloc0_men & alloc0_wen;
  assign hits[20] = alloc1_men & alloc1_ren & ~alloc1_wen;
  assign hits[21] = alloc1_men & alloc1_wen;

  activity_tally #(
    .COUNTERS(COUNTERS),
    .NAMES(NAMES)
  ) u_tally (
    .clk(clk),
    .hits(hits)
  );

endmodule

// Top: the hard clipper
module activity_clipper (
  input logic        clk,
  input logic        clip_enable,
  input logic        y_valid,
  input logic [30:0] power,
  input logic [29:0] thresh_square,
  input logic        clip,
  input logic [15:0] error_i,
  input logic [15:0] error_q
);

  localparam int COUNTERS = 6;
  localparam string NAMES = "cycles clip_enable valid_in above_tc clipped clipped_changed";

  logic [COUNTERS-1:0] hits;

  // Compare with Tc squared as the register over does; a clip with a zero error leaves the sample as it is
  assign hits[0] = 1'b1;
  assign hits[1] = clip_enable;
  assign hits[2] = y_valid;
  assign hits[3] = power > {1'b0, thresh_square};
  assign hits[4] = clip;
  assign hits[5] = clip & (|{error_i, error_q});

  activity_tally #(
    .COUNTERS(COUNTERS),
    .NAMES(NAMES)
  ) u_tally (
    .clk(clk),
    .hits(hits)
  );

endmodule

// Every clock gate: its enable at each rising edge of its own clock
module activity_gate (
  input logic clk,
  input logic enable,
  input logic test_enable
);

  logic [2:0] hits;

  assign hits[0] = 1'b1;
  assign hits[1] = enable;
  assign hits[2] = test_enable;

  activity_tally #(
    .COUNTERS(3),
    .NAMES("edges enable test_enable")
  ) u_tally (
    .clk(clk),
    .hits(hits)
  );

endmodule

// Bind the probes. Each port names the RTL's own signal, so a renamed or missing one stops the build.
bind cfr_stage activity_stage u_activity (
  .clk(clk),
  .enable(enable),
  .in_valid(in_valid),
  .detect_power(u_detect.power_now),
  .thresh_square(u_detect.thresh_square),
  .error_power(power),
  .peak(peak),
  .peak_pipe(peak_pipe),
  .grant(grant),
  .evt_peak(evt_peak),
  .evt_overflow(evt_overflow),
  .busy(busy),
  .delay_a_men(u_delay.u_sram.u_macro.A_MEN),
  .delay_a_wen(u_delay.u_sram.u_macro.A_WEN),
  .delay_a_ren(u_delay.u_sram.u_macro.A_REN),
  .delay_b_men(u_delay.u_sram.u_macro.B_MEN),
  .delay_b_wen(u_delay.u_sram.u_macro.B_WEN),
  .delay_b_ren(u_delay.u_sram.u_macro.B_REN),
  .alloc0_men(gen_alloc[0].u_alloc.u_sram.u_macro.A_MEN),
  .alloc0_wen(gen_alloc[0].u_alloc.u_sram.u_macro.A_WEN),
  .alloc0_ren(gen_alloc[0].u_alloc.u_sram.u_macro.A_REN),
  .alloc1_men(gen_alloc[1].u_alloc.u_sram.u_macro.A_MEN),
  .alloc1_wen(gen_alloc[1].u_alloc.u_sram.u_macro.A_WEN),
  .alloc1_ren(gen_alloc[1].u_alloc.u_sram.u_macro.A_REN)
);

bind cfr_clipper activity_clipper u_activity (
  .clk(clk),
  .clip_enable(clip_enable),
  .y_valid(y_valid),
  .power(power),
  .thresh_square(thresh_square),
  .clip(clip),
  .error_i(error_i),
  .error_q(error_q)
);

bind cfr_clock_gate activity_gate u_activity (
  .clk(clk),
  .enable(enable),
  .test_enable(test_enable)
);
