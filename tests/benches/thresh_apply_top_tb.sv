// Threshold apply bench of the top, at stage 2
`timescale 1ns/1ps

module thresh_apply_top_tb;

  localparam string LEVEL_NAME = "cfr_top";
  localparam string STAGE_NAME = "stage 2";
  localparam int    CHAIN_LATENCY = 1145;
  localparam int    STAGE_INDEX = 2;
  localparam int    RING_NODES = 5;
  localparam int    EVENT_DELAY = 16;
  localparam bit    EVENTS_VISIBLE = 0;
  localparam logic [7:0] STAGE_HOP = 8'd3;

  // Pins to stage 2's input register: input gain, hop, stage 0, hop, stage 1, hop
  localparam int    STAGE_DELAY = 4 + 1 + 280 + 1 + 280 + 1;

  // A sample at w - 5 that T = 20,000 alone leaves as it is and T = 5,000 alone takes to (4,440, -2,300)
  localparam logic [15:0] MAIN_SAMPLE_I = 16'd12808;
  localparam logic [15:0] MAIN_SAMPLE_Q = 16'(-6634);

  // Design under test

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [17:0] scan_in = '0;
  logic [17:0] scan_out;
  logic        smp_in_valid;
  logic [15:0] smp_in_i;
  logic [15:0] smp_in_q;
  logic        smp_out_valid;
  logic [15:0] smp_out_i;
  logic [15:0] smp_out_q;
  logic [71:0] obs_in = '0;
  logic [71:0] obs_out;
  logic        ring_in_valid;
  logic        ring_in_first;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [7:0]  ring_out_data;
  logic        event_peak = 1'b0;
  logic        event_overflow = 1'b0;

  cfr_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_in_valid   (smp_in_valid),
    .smp_in_i       (smp_in_i),
    .smp_in_q       (smp_in_q),
    .smp_out_valid  (smp_out_valid),
    .smp_out_i      (smp_out_i),
    .smp_out_q      (smp_out_q),
    .obs_in         (obs_in),
    .obs_out        (obs_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data)
  );

`include "thresh_apply_common.svh"

  initial run_bench();

endmodule
