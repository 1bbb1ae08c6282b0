// Top registers

module cfr_top_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         acc_valid,
  input  logic         acc_write,
  input  logic [15:0]  acc_addr,
  input  logic [31:0]  acc_wdata,
  output logic         acc_done,
  output logic [1:0]   acc_status,
  output logic [31:0]  acc_rdata,
  output logic         clip_enable,
  output logic [15:0]  gain,
  output logic [15:0]  clip_thresh,
  output logic         snapshot,
  input  logic [127:0] peak_snapshots,
  input  logic [127:0] overflow_snapshots
);

  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  localparam logic [31:0] ID_VALUE = 32'h4346_5231;

  logic        hit_id;
  logic        hit_clip_ctrl;
  logic        hit_gain;
  logic        hit_clip_thresh;
  logic        hit_snapshot;
  logic        hit_peak;
  logic        hit_overflow;
  logic        thresh_ok;

  logic        clip_enable_write;
  logic        gain_write;
  logic        clip_thresh_write;
  logic        snapshot_write;
  logic        gain_gated_clk;
  logic        clip_thresh_gated_clk;

  // Decode the address
  assign hit_id = acc_addr == 16'h0000;
  assign hit_clip_ctrl = acc_addr == 16'h0001;
  assign hit_gain = acc_addr == 16'h0002;
  assign hit_clip_thresh = acc_addr == 16'h0003;
  assign hit_snapshot = acc_addr == 16'h0004;
  assign hit_peak = acc_addr[15:2] == 14'h0004;
  assign hit_overflow = acc_addr[15:2] == 14'h0006;
  assign thresh_ok = (acc_wdata[31:15] == 17'd0) & (acc_wdata[14:0] != 15'd0);

  // Decide the outcome: an error before a refusal, as in the stages
  always_comb begin
    acc_status = STATUS_ERROR;
    acc_rdata = 32'h0000_0000;
    clip_enable_write = 1'b0;
    gain_write = 1'b0;
    clip_thresh_write = 1'b0;
    snapshot_write = 1'b0;
    if (acc_write) begin
      if (hit_clip_ctrl) begin
        acc_status = STATUS_DONE;
        clip_enable_write = acc_valid;
      end else if (hit_gain) begin
        acc_status = STATUS_DONE;
        gain_write = acc_valid;
      end else if (hit_clip_thresh) begin
        if (!thresh_ok) begin
          acc_status = STATUS_ERROR;
        end else if (clip_enable) begin
          acc_status = STATUS_REFUSED;
        end else begin
          acc_status = STATUS_DONE;
          clip_thresh_write = acc_valid;
        end
      end else if (hit_snapshot) begin
        acc_status = STATUS_DONE;
        snapshot_write = acc_valid;
      end
    end else begin
      if (hit_id) begin
        acc_status = STATUS_DONE;
        acc_rdata = ID_VALUE;
      end else if (hit_clip_ctrl) begin
        acc_status = STATUS_DONE;
        acc_rdata = {31'd0, clip_enable};
      end else if (hit_gain) begin
        acc_status = STATUS_DONE;
        acc_rdata = {16'd0, gain};
      end else if (hit_clip_thresh) begin
        acc_status = STATUS_DONE;
        acc_rdata = {16'd0, clip_thresh};
      end else if (hit_snapshot) begin
        acc_status = STATUS_DONE;
      end else if (hit_peak) begin
        acc_status = STATUS_DONE;
        acc_rdata = peak_snapshots[acc_addr[1:0] * 32 +: 32];
      end else if (hit_overflow) begin
        acc_status = STATUS_DONE;
        acc_rdata = overflow_snapshots[acc_addr[1:0] * 32 +: 32];
      end
    end
  end

  assign acc_done = acc_valid;

  // Control bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_enable <= 1'b0;
      snapshot <= 1'b0;
    end else begin
      clip_enable <= clip_enable_write ? acc_wdata[0] : clip_enable;
      snapshot <= snapshot_write;
    end
  end

  // Gain. This gate and the threshold's also open during reset, so that simulators that start with the reset
  // already low still load the non-zero reset values through a clock edge.
  cfr_clock_gate u_gain_gate (
    .clk         (clk),
    .enable      (gain_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gain_gated_clk)
  );

  always_ff @(posedge gain_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      gain <= 16'h4000;
    end else begin
      gain <= acc_wdata[15:0];
    end
  end

  // Clipper threshold
  cfr_clock_gate u_clip_thresh_gate (
    .clk         (clk),
    .enable      (clip_thresh_write | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (clip_thresh_gated_clk)
  );

  always_ff @(posedge clip_thresh_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      clip_thresh <= 16'd32767;
    end else begin
      clip_thresh <= acc_wdata[15:0];
    end
  end

`ifndef SYNTHESIS
  // Judge nothing until the cycle after the first reset, since a random start state need not be a reachable one
  bit reset_seen = 1'b0;
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    checks_on <= reset_seen;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  no_effect_unless_done: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !acc_valid || acc_status == STATUS_DONE ||
    (!clip_enable_write && !gain_write && !clip_thresh_write && !snapshot_write));
  threshold_only_while_disabled: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !clip_thresh_write || !clip_enable);
`endif

endmodule
