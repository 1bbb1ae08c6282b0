// Side-by-side bench of the top
`timescale 1ns/1ps

module sidebyside_top_tb;

  localparam string LEVEL_NAME = "cfr_top";
  localparam bit    TOP_LEVEL = 1;
  localparam int    STAGES = 4;
  localparam int    NODES = 5;
  localparam int    HOP_BASE = 1;
  localparam int    SCAN_WIDTH = 18;
  localparam int    CHAIN_LATENCY = 1145;
  localparam int    STAGE_INPUT_DELAY = 5;

  // Inputs, shared by both designs

  logic        rst_n;
  logic        ring_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [17:0] scan_in;
  logic        smp_in_valid;
  logic [15:0] smp_in_i;
  logic [15:0] smp_in_q;
  logic [71:0] obs_in;
  logic        ring_in_valid;
  logic        ring_in_first;
  logic [7:0]  ring_in_data;

  // Outputs of the revised RTL and of release 2.0

  logic [17:0] scan_out;
  logic        smp_out_valid;
  logic [15:0] smp_out_i;
  logic [15:0] smp_out_q;
  logic [71:0] obs_out;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [7:0]  ring_out_data;

  logic [17:0] release_scan_out;
  logic        release_smp_out_valid;
  logic [15:0] release_smp_out_i;
  logic [15:0] release_smp_out_q;
  logic [71:0] release_obs_out;
  logic        release_ring_out_valid;
  logic        release_ring_out_first;
  logic [7:0]  release_ring_out_data;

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

  r20_cfr_top release_dut (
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
    .ring_out_data  (release_ring_out_data)
  );

  // Probes of release 2.0's stage and top registers, which are frozen

  logic [15:0]       probe_thresh[0:STAGES-1];
  logic [15:0]       probe_clip_thresh;
  logic [STAGES-1:0] probe_apply;
  logic [STAGES-1:0] probe_thresh_apply;
  logic [STAGES-1:0] probe_enable_request;
  logic [STAGES-1:0] probe_enable;
  logic [STAGES-1:0] probe_peak;
  logic [STAGES-1:0] probe_overflow;
  logic [30:0]       probe_power[0:STAGES-1];

  assign probe_clip_thresh = release_dut.u_top_regs.clip_thresh;
  assign probe_peak = release_dut.evt_peak;
  assign probe_overflow = release_dut.evt_overflow;

`define SIDEBYSIDE_STAGE_PROBES(index, stage) \
  assign probe_thresh[index] = release_dut.stage.u_regs.thresh; \
  assign probe_apply[index] = release_dut.stage.u_regs.post_apply; \
  assign probe_thresh_apply[index] = release_dut.stage.u_regs.post_apply & (release_dut.stage.u_regs.post_target == 2'd0); \
  assign probe_enable_request[index] = release_dut.stage.u_regs.acc_valid & release_dut.stage.u_regs.acc_write & \
                                       (release_dut.stage.u_regs.acc_addr == 16'h0000) & release_dut.stage.u_regs.acc_wdata[0]; \
  assign probe_enable[index] = release_dut.stage.u_regs.enable; \
  assign probe_power[index] = release_dut.stage.u_detect.power;

  `SIDEBYSIDE_STAGE_PROBES(0, u_stage0)
  `SIDEBYSIDE_STAGE_PROBES(1, u_stage1)
  `SIDEBYSIDE_STAGE_PROBES(2, u_stage2)
  `SIDEBYSIDE_STAGE_PROBES(3, u_stage3)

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
  endfunction

  // Top registers: the clipper, the gain, the counters and their snapshot
  function automatic packet_t random_top_packet();
    logic [7:0]  op;
    logic [15:0] addr;
    logic [31:0] data;
    op = chance(45) ? OP_READ : OP_WRITE;
    if (chance(3)) op = 8'(draw_range(2, 255));
    data = draw();
    case (draw_range(0, 19))
      0, 1, 2, 3: begin
        addr = 16'h0001;
        data = {data[31:1], chance(70)};
        if (chance(50)) data[31:1] = '0;
      end
      4, 5, 6, 7: begin
        addr = 16'h0002;
        case (draw_range(0, 9))
          0, 1, 2, 3, 4, 5: data = 32'h4000;
          6, 7, 8: data = 32'(draw_range(16'h2000, 16'h6000));
          default: data = draw();
        endcase
      end
      8, 9, 10, 11: begin
        addr = 16'h0003;
        case (draw_range(0, 9))
          0: data = 32'd0;
          1: data = 32'd32768;
          2: data = 32'd32767;
          3: data = 32'd1;
          default: data = 32'(draw_range(8000, 30000));
        endcase
      end
      12, 13: addr = 16'h0004;
      14, 15, 16: addr = 16'h0010 + 16'(draw_range(0, 3)) + (chance(50) ? 16'h0008 : 16'h0000);
      17: addr = 16'h0000;
      default: addr = 16'(draw_range(5, 64));
    endcase
    return make_packet(8'd0, op, addr, data);
  endfunction

  // Ring traffic: the top's node, every stage, and packets that pass every node
  function automatic packet_t random_packet();
    int pick;
    pick = draw_range(0, 99);
    if (pick < 25) return random_top_packet();
    if (pick < 95) return random_stage_packet(8'(draw_range(1, 4)));
    return random_stage_packet(8'(draw_range(5, 255)));
  endfunction

  // Unity gain, a clipper threshold, and the clipper on or off
  function automatic void add_top_configuration(inout packet_t requests[$]);
    requests.push_back(make_packet(8'd0, OP_WRITE, 16'h0002, 32'h4000));
    requests.push_back(make_packet(8'd0, OP_WRITE, 16'h0001, 32'h0));
    requests.push_back(make_packet(8'd0, OP_WRITE, 16'h0003, 32'(draw_range(12000, 25000))));
    requests.push_back(make_packet(8'd0, OP_WRITE, 16'h0001, chance(70) ? 32'h1 : 32'h0));
  endfunction

  // Give both designs the same random SRAM contents, since the SRAMs have no reset
  logic [31:0] start_words[0:STAGES-1][0:2][0:511];
  logic [31:0] start_outputs[0:STAGES-1][0:2];

  task automatic equalize_memories();
    for (int s = 0; s < STAGES; s++) begin
      for (int address = 0; address < 512; address++) begin
        for (int m = 0; m < 3; m++) start_words[s][m][address] = draw();
      end
      for (int m = 0; m < 3; m++) start_outputs[s][m] = draw();
    end
    load_memories();
  endtask

`define SIDEBYSIDE_SRAM_2P(stage) stage.u_delay.u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist
`define SIDEBYSIDE_SRAM_1P(stage, index) stage.gen_alloc[index].u_alloc.u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist
`define SIDEBYSIDE_LOAD(stage, index) \
    for (int address = 0; address < 512; address++) begin \
      dut.`SIDEBYSIDE_SRAM_2P(stage).mem_arr[address] = start_words[index][0][address]; \
      release_dut.`SIDEBYSIDE_SRAM_2P(stage).mem_arr[address] = start_words[index][0][address]; \
      dut.`SIDEBYSIDE_SRAM_1P(stage, 0).memory[address] = start_words[index][1][address]; \
      release_dut.`SIDEBYSIDE_SRAM_1P(stage, 0).memory[address] = start_words[index][1][address]; \
      dut.`SIDEBYSIDE_SRAM_1P(stage, 1).memory[address] = start_words[index][2][address]; \
      release_dut.`SIDEBYSIDE_SRAM_1P(stage, 1).memory[address] = start_words[index][2][address]; \
    end \
    dut.`SIDEBYSIDE_SRAM_2P(stage).dr_b_r = start_outputs[index][0]; \
    release_dut.`SIDEBYSIDE_SRAM_2P(stage).dr_b_r = start_outputs[index][0]; \
    dut.`SIDEBYSIDE_SRAM_1P(stage, 0).dr_r = start_outputs[index][1]; \
    release_dut.`SIDEBYSIDE_SRAM_1P(stage, 0).dr_r = start_outputs[index][1]; \
    dut.`SIDEBYSIDE_SRAM_1P(stage, 1).dr_r = start_outputs[index][2]; \
    release_dut.`SIDEBYSIDE_SRAM_1P(stage, 1).dr_r = start_outputs[index][2];

  // Load the drawn contents into both designs
  task automatic load_memories();
    `SIDEBYSIDE_LOAD(u_stage0, 0)
    `SIDEBYSIDE_LOAD(u_stage1, 1)
    `SIDEBYSIDE_LOAD(u_stage2, 2)
    `SIDEBYSIDE_LOAD(u_stage3, 3)
  endtask

  initial run_bench();

endmodule
