// Side-by-side bench of the stage partition
`timescale 1ns/1ps

module sidebyside_stage_tb;

  localparam string LEVEL_NAME = "cfr_stage";
  localparam bit    TOP_LEVEL = 0;
  localparam int    STAGES = 1;
  localparam int    NODES = 1;
  localparam int    HOP_BASE = 0;
  localparam int    SCAN_WIDTH = 4;
  localparam int    CHAIN_LATENCY = 280;
  localparam int    STAGE_INPUT_DELAY = 0;

  // Inputs, shared by both designs

  logic        rst_n;
  logic        ring_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [3:0]  scan_in;
  logic        smp_in_valid;
  logic [15:0] smp_in_i;
  logic [15:0] smp_in_q;
  logic [71:0] obs_in;
  logic        ring_in_valid;
  logic        ring_in_first;
  logic [7:0]  ring_in_data;

  // Outputs of the revised RTL and of release 2.0

  logic [3:0]  scan_out;
  logic        smp_out_valid;
  logic [15:0] smp_out_i;
  logic [15:0] smp_out_q;
  logic [71:0] obs_out;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [7:0]  ring_out_data;
  logic        evt_peak;
  logic        evt_overflow;

  logic [3:0]  release_scan_out;
  logic        release_smp_out_valid;
  logic [15:0] release_smp_out_i;
  logic [15:0] release_smp_out_q;
  logic [71:0] release_obs_out;
  logic        release_ring_out_valid;
  logic        release_ring_out_first;
  logic [7:0]  release_ring_out_data;
  logic        release_evt_peak;
  logic        release_evt_overflow;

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

  r20_cfr_stage release_dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (release_scan_out),
    .smp_in_valid   (smp_in_valid),
    .smp_in_i       (smp_in_i),
    .smp_in_q       (smp_in_q),
    .smp_out_valid  (release_smp_out_valid),
    .smp_out_i      (release_smp_out_i),
    .smp_out_q      (release_smp_out_q),
    .obs_in         (obs_in),
    .obs_out        (release_obs_out),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (release_ring_out_valid),
    .ring_out_first (release_ring_out_first),
    .ring_out_data  (release_ring_out_data),
    .evt_peak       (release_evt_peak),
    .evt_overflow   (release_evt_overflow)
  );

  // Probes of release 2.0's stage registers, which are frozen

  logic [15:0]       probe_thresh[0:STAGES-1];
  logic [15:0]       probe_clip_thresh;
  logic [STAGES-1:0] probe_apply;
  logic [STAGES-1:0] probe_thresh_apply;
  logic [STAGES-1:0] probe_enable_request;
  logic [STAGES-1:0] probe_enable;
  logic [STAGES-1:0] probe_peak;
  logic [STAGES-1:0] probe_overflow;
  logic [30:0]       probe_power[0:STAGES-1];

  assign probe_thresh[0] = release_dut.u_regs.thresh;
  assign probe_clip_thresh = 16'd32767;
  assign probe_apply[0] = release_dut.u_regs.post_apply;
  assign probe_thresh_apply[0] = release_dut.u_regs.post_apply & (release_dut.u_regs.post_target == 2'd0);
  assign probe_enable_request[0] = release_dut.u_regs.acc_valid & release_dut.u_regs.acc_write &
                                   (release_dut.u_regs.acc_addr == 16'h0000) & release_dut.u_regs.acc_wdata[0];
  assign probe_enable[0] = release_dut.u_regs.enable;
  assign probe_power[0] = release_dut.u_detect.power;
  assign probe_peak[0] = release_evt_peak;
  assign probe_overflow[0] = release_evt_overflow;

`include "sidebyside_common.svh"

  // Every output port of both designs

`define SIDEBYSIDE_COMPARE(port) \
    if (port !== release_``port) mismatch(domain, cycle, `"port`", 72'(port), 72'(release_``port));

  function automatic void compare_outputs(input string domain, input longint cycle);
    `SIDEBYSIDE_COMPARE(scan_out)
    `SIDEBYSIDE_COMPARE(smp_out_valid)
    `SIDEBYSIDE_COMPARE(smp_out_i)
    `SIDEBYSIDE_COMPARE(smp_out_q)
    `SIDEBYSIDE_COMPARE(obs_out)
    `SIDEBYSIDE_COMPARE(ring_out_valid)
    `SIDEBYSIDE_COMPARE(ring_out_first)
    `SIDEBYSIDE_COMPARE(ring_out_data)
    `SIDEBYSIDE_COMPARE(evt_peak)
    `SIDEBYSIDE_COMPARE(evt_overflow)
  endfunction

  // Ring traffic: mostly the stage's own node, some packets that pass it
  function automatic packet_t random_packet();
    if (chance(5)) return random_stage_packet(8'(draw_range(1, 255)));
    return random_stage_packet(8'd0);
  endfunction

  function automatic void add_top_configuration(inout packet_t requests[$]);
  endfunction

  // Give both designs the same random SRAM contents, since the SRAMs have no reset
  logic [31:0] start_words[0:2][0:511];
  logic [31:0] start_outputs[0:2];

  task automatic equalize_memories();
    for (int address = 0; address < 512; address++) begin
      for (int m = 0; m < 3; m++) start_words[m][address] = draw();
    end
    for (int m = 0; m < 3; m++) start_outputs[m] = draw();
    load_memories();
  endtask

  // Load the drawn contents into both designs
  task automatic load_memories();
    for (int address = 0; address < 512; address++) begin
      dut.u_delay.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = start_words[0][address];
      release_dut.u_delay.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = start_words[0][address];
      dut.gen_alloc[0].u_alloc.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = start_words[1][address];
      release_dut.gen_alloc[0].u_alloc.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = start_words[1][address];
      dut.gen_alloc[1].u_alloc.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = start_words[2][address];
      release_dut.gen_alloc[1].u_alloc.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[address] = start_words[2][address];
    end
    dut.u_delay.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r = start_outputs[0];
    release_dut.u_delay.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r = start_outputs[0];
    dut.gen_alloc[0].u_alloc.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = start_outputs[1];
    release_dut.gen_alloc[0].u_alloc.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = start_outputs[1];
    dut.gen_alloc[1].u_alloc.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = start_outputs[2];
    release_dut.gen_alloc[1].u_alloc.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r = start_outputs[2];
  endtask

  initial run_bench();

endmodule
