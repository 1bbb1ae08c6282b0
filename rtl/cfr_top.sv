// Alloa-CFR top

module cfr_top (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  // Bits 16 and 17 are the top's own chains, which the flow stitches
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [17:0] scan_out,
  input  logic        smp_in_valid,
  input  logic [15:0] smp_in_i,
  input  logic [15:0] smp_in_q,
  output logic        smp_out_valid,
  output logic [15:0] smp_out_i,
  output logic [15:0] smp_out_q,
  input  logic [71:0] obs_in,
  output logic [71:0] obs_out,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [7:0]  ring_out_data
);

  // Reset destinations: bit 0 the top, bit k + 1 stage k
  logic [4:0]   clk_rst_n;
  logic [4:0]   ring_rst_n_dist;

  logic         gain_valid;
  logic [15:0]  gain_i;
  logic [15:0]  gain_q;

  // Sample chain between units: link k enters stage k, link 4 enters the clipper
  logic [4:0]   hop_valid;
  logic [79:0]  hop_i;
  logic [79:0]  hop_q;
  logic [3:0]   stage_valid;
  logic [63:0]  stage_i;
  logic [63:0]  stage_q;

  // Ring links: link 0 leaves node 0, link k + 1 leaves stage k
  logic [3:0]   link_valid;
  logic [3:0]   link_first;
  logic [31:0]  link_data;

  // Observation bus: link k leaves stage k
  logic [287:0] obs_link;

  logic [3:0]   evt_peak;
  logic [3:0]   evt_overflow;

  logic         acc_valid;
  logic         acc_write;
  logic [15:0]  acc_addr;
  logic [31:0]  acc_wdata;
  logic         acc_done;
  logic [1:0]   acc_status;
  logic [31:0]  acc_rdata;
  logic         clip_enable;
  logic [15:0]  gain;
  logic [15:0]  clip_thresh;
  logic         snapshot;
  logic [127:0] peak_snapshots;
  logic [127:0] overflow_snapshots;

  // Synchronise and distribute the resets
  cfr_reset_sync #(
    .DESTINATIONS (5)
  ) u_rst_sync (
    .clk       (clk),
    .pin_rst_n (rst_n),
    .scan_mode (scan_mode),
    .rst_n     (clk_rst_n)
  );

  cfr_reset_sync #(
    .DESTINATIONS (5)
  ) u_ring_rst_sync (
    .clk       (ring_clk),
    .pin_rst_n (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_n     (ring_rst_n_dist)
  );

  // Input gain
  cfr_input_gain u_input_gain (
    .clk          (clk),
    .rst_n        (clk_rst_n[0]),
    .smp_in_valid (smp_in_valid),
    .smp_in_i     (smp_in_i),
    .smp_in_q     (smp_in_q),
    .gain         (gain),
    .out_valid    (gain_valid),
    .out_i        (gain_i),
    .out_q        (gain_q)
  );

  // Hop stations
  cfr_hop_station u_hop0 (
    .clk       (clk),
    .rst_n     (clk_rst_n[0]),
    .in_valid  (gain_valid),
    .in_i      (gain_i),
    .in_q      (gain_q),
    .out_valid (hop_valid[0]),
    .out_i     (hop_i[15:0]),
    .out_q     (hop_q[15:0])
  );

  cfr_hop_station u_hop1 (
    .clk       (clk),
    .rst_n     (clk_rst_n[0]),
    .in_valid  (stage_valid[0]),
    .in_i      (stage_i[15:0]),
    .in_q      (stage_q[15:0]),
    .out_valid (hop_valid[1]),
    .out_i     (hop_i[31:16]),
    .out_q     (hop_q[31:16])
  );

  cfr_hop_station u_hop2 (
    .clk       (clk),
    .rst_n     (clk_rst_n[0]),
    .in_valid  (stage_valid[1]),
    .in_i      (stage_i[31:16]),
    .in_q      (stage_q[31:16]),
    .out_valid (hop_valid[2]),
    .out_i     (hop_i[47:32]),
    .out_q     (hop_q[47:32])
  );

  cfr_hop_station u_hop3 (
    .clk       (clk),
    .rst_n     (clk_rst_n[0]),
    .in_valid  (stage_valid[2]),
    .in_i      (stage_i[47:32]),
    .in_q      (stage_q[47:32]),
    .out_valid (hop_valid[3]),
    .out_i     (hop_i[63:48]),
    .out_q     (hop_q[63:48])
  );

  cfr_hop_station u_hop4 (
    .clk       (clk),
    .rst_n     (clk_rst_n[0]),
    .in_valid  (stage_valid[3]),
    .in_i      (stage_i[63:48]),
    .in_q      (stage_q[63:48]),
    .out_valid (hop_valid[4]),
    .out_i     (hop_i[79:64]),
    .out_q     (hop_q[79:64])
  );

  // Stage partitions
  cfr_stage u_stage0 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (clk_rst_n[1]),
    .ring_rst_n     (ring_rst_n_dist[1]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[3:0]),
    .scan_out       (scan_out[3:0]),
    .smp_in_valid   (hop_valid[0]),
    .smp_in_i       (hop_i[15:0]),
    .smp_in_q       (hop_q[15:0]),
    .smp_out_valid  (stage_valid[0]),
    .smp_out_i      (stage_i[15:0]),
    .smp_out_q      (stage_q[15:0]),
    .obs_in         (obs_link[143:72]),
    .obs_out        (obs_link[71:0]),
    .ring_in_valid  (link_valid[0]),
    .ring_in_first  (link_first[0]),
    .ring_in_data   (link_data[7:0]),
    .ring_out_valid (link_valid[1]),
    .ring_out_first (link_first[1]),
    .ring_out_data  (link_data[15:8]),
    .evt_peak       (evt_peak[0]),
    .evt_overflow   (evt_overflow[0])
  );

  cfr_stage u_stage1 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (clk_rst_n[2]),
    .ring_rst_n     (ring_rst_n_dist[2]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[7:4]),
    .scan_out       (scan_out[7:4]),
    .smp_in_valid   (hop_valid[1]),
    .smp_in_i       (hop_i[31:16]),
    .smp_in_q       (hop_q[31:16]),
    .smp_out_valid  (stage_valid[1]),
    .smp_out_i      (stage_i[31:16]),
    .smp_out_q      (stage_q[31:16]),
    .obs_in         (obs_link[215:144]),
    .obs_out        (obs_link[143:72]),
    .ring_in_valid  (link_valid[1]),
    .ring_in_first  (link_first[1]),
    .ring_in_data   (link_data[15:8]),
    .ring_out_valid (link_valid[2]),
    .ring_out_first (link_first[2]),
    .ring_out_data  (link_data[23:16]),
    .evt_peak       (evt_peak[1]),
    .evt_overflow   (evt_overflow[1])
  );

  cfr_stage u_stage2 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (clk_rst_n[3]),
    .ring_rst_n     (ring_rst_n_dist[3]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:8]),
    .scan_out       (scan_out[11:8]),
    .smp_in_valid   (hop_valid[2]),
    .smp_in_i       (hop_i[47:32]),
    .smp_in_q       (hop_q[47:32]),
    .smp_out_valid  (stage_valid[2]),
    .smp_out_i      (stage_i[47:32]),
    .smp_out_q      (stage_q[47:32]),
    .obs_in         (obs_link[287:216]),
    .obs_out        (obs_link[215:144]),
    .ring_in_valid  (link_valid[2]),
    .ring_in_first  (link_first[2]),
    .ring_in_data   (link_data[23:16]),
    .ring_out_valid (link_valid[3]),
    .ring_out_first (link_first[3]),
    .ring_out_data  (link_data[31:24]),
    .evt_peak       (evt_peak[2]),
    .evt_overflow   (evt_overflow[2])
  );

  cfr_stage u_stage3 (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (clk_rst_n[4]),
    .ring_rst_n     (ring_rst_n_dist[4]),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[15:12]),
    .scan_out       (scan_out[15:12]),
    .smp_in_valid   (hop_valid[3]),
    .smp_in_i       (hop_i[63:48]),
    .smp_in_q       (hop_q[63:48]),
    .smp_out_valid  (stage_valid[3]),
    .smp_out_i      (stage_i[63:48]),
    .smp_out_q      (stage_q[63:48]),
    .obs_in         (obs_in),
    .obs_out        (obs_link[287:216]),
    .ring_in_valid  (link_valid[3]),
    .ring_in_first  (link_first[3]),
    .ring_in_data   (link_data[31:24]),
    .ring_out_valid (ring_out_valid),
    .ring_out_first (ring_out_first),
    .ring_out_data  (ring_out_data),
    .evt_peak       (evt_peak[3]),
    .evt_overflow   (evt_overflow[3])
  );

  // The observation bus has no register of the top
  assign obs_out = obs_link[71:0];

  // The top's own chains are stitched by the flow
  assign scan_out[17:16] = 2'b00;

  // Hard clipper, whose output register drives smp_out_*
  cfr_clipper u_clipper (
    .clk         (clk),
    .rst_n       (clk_rst_n[0]),
    .scan_en     (scan_en),
    .in_valid    (hop_valid[4]),
    .in_i        (hop_i[79:64]),
    .in_q        (hop_q[79:64]),
    .clip_enable (clip_enable),
    .clip_thresh (clip_thresh),
    .out_valid   (smp_out_valid),
    .out_i       (smp_out_i),
    .out_q       (smp_out_q)
  );

  // Ring node 0 and the top registers
  cfr_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n_dist[0]),
    .clk            (clk),
    .rst_n          (clk_rst_n[0]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_first  (ring_in_first),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (link_valid[0]),
    .ring_out_first (link_first[0]),
    .ring_out_data  (link_data[7:0]),
    .scan_en        (scan_en),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_status     (acc_status),
    .acc_rdata      (acc_rdata)
  );

  cfr_top_regs u_top_regs (
    .clk                (clk),
    .rst_n              (clk_rst_n[0]),
    .scan_en            (scan_en),
    .acc_valid          (acc_valid),
    .acc_write          (acc_write),
    .acc_addr           (acc_addr),
    .acc_wdata          (acc_wdata),
    .acc_done           (acc_done),
    .acc_status         (acc_status),
    .acc_rdata          (acc_rdata),
    .clip_enable        (clip_enable),
    .gain               (gain),
    .clip_thresh        (clip_thresh),
    .snapshot           (snapshot),
    .peak_snapshots     (peak_snapshots),
    .overflow_snapshots (overflow_snapshots)
  );

  // Event stations and counters
  cfr_counters u_counters (
    .clk                (clk),
    .rst_n              (clk_rst_n[0]),
    .scan_en            (scan_en),
    .evt_peak           (evt_peak),
    .evt_overflow       (evt_overflow),
    .snapshot           (snapshot),
    .peak_snapshots     (peak_snapshots),
    .overflow_snapshots (overflow_snapshots)
  );

endmodule
