// Stage registers

module cfr_stage_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [15:0] acc_addr,
  input  logic [31:0] acc_wdata,
  output logic        acc_done,
  output logic [1:0]  acc_status,
  output logic [31:0] acc_rdata,
  output logic        enable,
  output logic [15:0] thresh,
  output logic [2:0]  window,
  output logic [7:0]  halflen,
  output logic        tbl_we,
  output logic        tbl_re,
  output logic [8:0]  tbl_addr,
  output logic [31:0] tbl_wdata,
  input  logic [31:0] tbl_rdata,
  input  logic        alloc_busy
);

  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  localparam logic [1:0] TARGET_THRESH = 2'd0;
  localparam logic [1:0] TARGET_WINDOW = 2'd1;
  localparam logic [1:0] TARGET_HALFLEN = 2'd2;
  localparam logic [1:0] TARGET_TABLE = 2'd3;

  logic        hit_ctrl;
  logic        hit_thresh;
  logic        hit_window;
  logic        hit_halflen;
  logic        hit_table;
  logic        hit_posted;
  logic        value_ok;
  logic [1:0]  target;

  logic        post_pending;
  logic [1:0]  post_target;
  logic        post_apply;
  logic        accept_post;
  logic        enable_write;
  logic        read_start;
  logic        post_load;
  logic        post_gated_clk;

  logic        thresh_gated_clk;
  logic        window_gated_clk;
  logic        halflen_gated_clk;

  logic [2:0]  read_wait;
  logic        read_done;

  logic [1:0]  decode_status;
  logic [31:0] decode_rdata;

  // Decode the address
  assign hit_ctrl = acc_addr == 16'h0000;
  assign hit_thresh = acc_addr == 16'h0001;
  assign hit_window = acc_addr == 16'h0002;
  assign hit_halflen = acc_addr == 16'h0003;
  assign hit_table = acc_addr[15:9] == 7'b0001_000;
  assign hit_posted = hit_thresh | hit_window | hit_halflen | hit_table;

  always_comb begin
    target = TARGET_TABLE;
    if (hit_thresh) begin
      target = TARGET_THRESH;
    end else if (hit_window) begin
      target = TARGET_WINDOW;
    end else if (hit_halflen) begin
      target = TARGET_HALFLEN;
    end
  end

  // Check the whole written word against the field's range
  always_comb begin
    value_ok = 1'b1;
    if (hit_thresh) begin
      value_ok = (acc_wdata[31:15] == 17'd0) & (acc_wdata[14:0] != 15'd0);
    end else if (hit_window) begin
      value_ok = (acc_wdata[31:3] == 29'd0) & (acc_wdata[2:0] != 3'd0) & (acc_wdata[2:0] <= 3'd4);
    end else if (hit_halflen) begin
      value_ok = (acc_wdata[31:8] == 24'd0) & (acc_wdata[7:0] >= 8'd51);
    end
  end

  // Decide the outcome: an error before a refusal, since a resent packet would fail again
  always_comb begin
    decode_status = STATUS_ERROR;
    decode_rdata = 32'h0000_0000;
    accept_post = 1'b0;
    enable_write = 1'b0;
    read_start = 1'b0;
    if (acc_write) begin
      if (hit_ctrl) begin
        if (acc_wdata[0] & post_pending) begin
          decode_status = STATUS_REFUSED;
        end else begin
          decode_status = STATUS_DONE;
          enable_write = acc_valid;
        end
      end else if (hit_posted) begin
        if (!value_ok) begin
          decode_status = STATUS_ERROR;
        end else if (enable | post_pending) begin
          decode_status = STATUS_REFUSED;
        end else begin
          decode_status = STATUS_DONE;
          accept_post = acc_valid;
        end
      end
    end else begin
      if (hit_ctrl) begin
        decode_status = STATUS_DONE;
        decode_rdata = {29'd0, alloc_busy, post_pending, enable};
      end else if (hit_thresh) begin
        decode_status = STATUS_DONE;
        decode_rdata = {16'd0, thresh};
      end else if (hit_window) begin
        decode_status = STATUS_DONE;
        decode_rdata = {29'd0, window};
      end else if (hit_halflen) begin
        decode_status = STATUS_DONE;
        decode_rdata = {24'd0, halflen};
      end else if (hit_table) begin
        if (enable | alloc_busy | post_pending) begin
          decode_status = STATUS_REFUSED;
        end else begin
          decode_status = STATUS_DONE;
          read_start = acc_valid;
        end
      end
    end
  end

  // Answer at once, or when the table word arrives
  assign acc_done = (acc_valid & ~read_start) | read_done;
  assign acc_status = read_done ? STATUS_DONE : decode_status;
  assign acc_rdata = read_done ? tbl_rdata : decode_rdata;

  // Control bits
  assign post_apply = post_pending & ~alloc_busy & ~enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      post_pending <= 1'b0;
      tbl_we <= 1'b0;
      tbl_re <= 1'b0;
      read_wait <= 3'd0;
    end else begin
      enable <= enable_write ? acc_wdata[0] : enable;
      post_pending <= accept_post | (post_pending & ~post_apply);
      tbl_we <= post_apply & (post_target == TARGET_TABLE);
      tbl_re <= read_start;
      read_wait <= {read_wait[1:0], tbl_re};
    end
  end

  assign read_done = read_wait[2];

  // Hold the posted write; a table read borrows its address register. These fields have no reset, because the
  // allocators' SRAM pins take a table write's address and data from them, and rst_n must not move them under a
  // write that it meets. They are used only while post_pending or tbl_re is set, which rst_n clears, and they load
  // again in the edge that sets either.
  assign post_load = accept_post | read_start;

  cfr_clock_gate u_post_gate (
    .clk         (clk),
    .enable      (post_load),
    .test_enable (scan_en),
    .gated_clk   (post_gated_clk)
  );

  always_ff @(posedge post_gated_clk) begin
    post_target <= target;
    tbl_addr <= acc_addr[8:0];
    tbl_wdata <= acc_wdata;
  end

  // Apply the posted write to the register in force. These gates also open during reset, so that simulators that
  // start with the reset already low still load the non-zero reset values through a clock edge.
  cfr_clock_gate u_thresh_gate (
    .clk         (clk),
    .enable      ((post_apply & (post_target == TARGET_THRESH)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (thresh_gated_clk)
  );

  always_ff @(posedge thresh_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh <= 16'd32767;
    end else begin
      thresh <= tbl_wdata[15:0];
    end
  end

  cfr_clock_gate u_window_gate (
    .clk         (clk),
    .enable      ((post_apply & (post_target == TARGET_WINDOW)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (window_gated_clk)
  );

  always_ff @(posedge window_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      window <= 3'd4;
    end else begin
      window <= tbl_wdata[2:0];
    end
  end

  cfr_clock_gate u_halflen_gate (
    .clk         (clk),
    .enable      ((post_apply & (post_target == TARGET_HALFLEN)) | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (halflen_gated_clk)
  );

  always_ff @(posedge halflen_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      halflen <= 8'd255;
    end else begin
      halflen <= tbl_wdata[7:0];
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

  never_enabled_while_pending: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !(enable && post_pending));
  no_effect_unless_done: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !acc_valid || acc_status == STATUS_DONE || (!accept_post && !enable_write && !read_start));
  table_write_when_idle: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !tbl_we || (!alloc_busy && !enable));
  table_read_when_idle: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !tbl_re || (!alloc_busy && !enable));
  one_access_at_a_time: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !acc_valid || (read_wait == 3'd0 && !tbl_re));
`endif

endmodule
