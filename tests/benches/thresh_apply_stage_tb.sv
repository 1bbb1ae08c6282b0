// Threshold apply bench of the stage partition
`timescale 1ns/1ps

module thresh_apply_stage_tb;

  localparam string LEVEL_NAME = "cfr_stage";
  localparam string STAGE_NAME = "stage";
  localparam int    CHAIN_LATENCY = 280;
  localparam int    STAGE_DELAY = 0;
  localparam int    STAGE_INDEX = 0;
  localparam int    RING_NODES = 1;
  localparam int    EVENT_DELAY = 16;
  localparam bit    EVENTS_VISIBLE = 1;
  localparam logic [7:0] STAGE_HOP = 8'd0;

  // A sample at w - 5 that T = 20,000 alone leaves as it is and T = 5,000 alone takes to (4,684, -1,752)
  localparam logic [15:0] MAIN_SAMPLE_I = 16'd9155;
  localparam logic [15:0] MAIN_SAMPLE_Q = 16'(-3424);

  // Design under test

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;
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
  logic        evt_peak;
  logic        evt_overflow;
  logic        event_peak;
  logic        event_overflow;

  cfr_stage dut (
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
    .ring_out_data  (ring_out_data),
    .evt_peak       (evt_peak),
    .evt_overflow   (evt_overflow)
  );

  assign event_peak = evt_peak;
  assign event_overflow = evt_overflow;

`include "thresh_apply_common.svh"

  initial run_bench();

endmodule
