// Pulse allocator

module cfr_allocator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  halflen,
  input  logic        grant,
  input  logic [15:0] e_i,
  input  logic [15:0] e_q,
  output logic        queue_full,
  output logic        busy,
  input  logic        tbl_we,
  input  logic        tbl_re,
  input  logic [8:0]  tbl_addr,
  input  logic [31:0] tbl_wdata,
  output logic [31:0] tbl_rdata,
  output logic [15:0] product_i,
  output logic [15:0] product_q
);

  logic [8:0]   now;
  logic [1:0]   write_slot;
  logic [1:0]   head_slot;
  logic [2:0]   valid;
  logic [2:0]   linger;
  logic [2:0]   occupied;
  logic [2:0]   load;
  logic [26:0]  stamps;
  logic [95:0]  errors;
  logic [8:0]   head_stamp;
  logic [31:0]  head_error;
  logic         head_valid;
  logic [8:0]   head_tap;
  logic [8:0]   first_tap;
  logic [8:0]   last_tap;
  logic         fire_head;
  logic         fire_grant;
  logic         fire;
  logic         retire;
  logic [1:0]   write_slot_next;
  logic [1:0]   head_slot_next;
  logic [8:0]   address;
  logic         mem_enable;
  logic         mem_write;
  logic         wdata_clk;
  logic [31:0]  wdata;
  logic [31:0]  rdata;
  logic [31:0]  tap;
  logic [2:0]   tap_valid;
  logic [95:0]  tap_error;
  logic [15:0]  tap_e_i;
  logic [15:0]  tap_e_q;
  logic [31:0]  product_ii;
  logic [31:0]  product_qq;
  logic [31:0]  product_iq;
  logic [31:0]  product_qi;
  logic [2:0]   product_valid;
  logic [32:0]  sum_i;
  logic [32:0]  sum_q;
  logic [17:0]  rounded_i;
  logic [17:0]  rounded_q;

  // Count cycles for the grant stamps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= 9'd0;
    end else begin
      now <= now + 9'd1;
    end
  end

  // Store each granted pulse's error and grant cycle in its own slot
  for (genvar s = 0; s < 3; s++) begin : gen_slot
    logic        slot_clk;
    logic [8:0]  stamp;
    logic [31:0] error;

    assign load[s] = grant & (write_slot == 2'(s));

    cfr_clock_gate u_gate (
      .clk(clk),
      .enable(load[s] | ~rst_n),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk or negedge rst_n) begin
      if (!rst_n) begin
        stamp <= 9'd0;
        error <= 32'd0;
      end else begin
        stamp <= now;
        error <= {e_i, e_q};
      end
    end

    assign stamps[9*s +: 9] = stamp;
    assign errors[32*s +: 32] = error;
  end

  // Select the oldest pulse that still has taps to issue
  always_comb begin
    case (head_slot)
      2'd0: begin
        head_stamp = stamps[8:0];
        head_error = errors[31:0];
        head_valid = valid[0];
      end
      2'd1: begin
        head_stamp = stamps[17:9];
        head_error = errors[63:32];
        head_valid = valid[1];
      end
      default: begin
        head_stamp = stamps[26:18];
        head_error = errors[95:64];
        head_valid = valid[2];
      end
    endcase
  end

  assign head_tap = now - head_stamp;

  // Issue tap j of a pulse granted in cycle g in cycle g + j, for j from 255 - C
  // to 255 + C. For C = 255 the first tap comes straight from the grant.
  assign first_tap = {1'b0, ~halflen};
  assign last_tap = 9'd255 + {1'b0, halflen};
  assign fire_head = head_valid & (head_tap >= first_tap);
  assign fire_grant = grant & (halflen == 8'd255);
  assign fire = fire_head | fire_grant;
  assign retire = fire_head & (head_tap == last_tap);

  // Advance the slot pointers
  assign write_slot_next = (write_slot == 2'd2) ? 2'd0 : write_slot + 2'd1;
  assign head_slot_next = (head_slot == 2'd2) ? 2'd0 : head_slot + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      head_slot <= 2'd0;
    end else begin
      write_slot <= grant ? write_slot_next : write_slot;
      head_slot <= retire ? head_slot_next : head_slot;
    end
  end

  // Keep a slot occupied until the address register holds its last tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 3'd0;
      linger <= 3'd0;
    end else begin
      for (integer s = 0; s < 3; s = s + 1) begin
        valid[s] <= load[s] | (valid[s] & ~(retire & (head_slot == 2'(s))));
        linger[s] <= retire & (head_slot == 2'(s));
      end
    end
  end

  assign occupied = valid | linger;
  assign queue_full = &occupied;
  assign busy = |occupied;

  // Register the SRAM address and controls. Taps and table accesses never meet,
  // because the table is accessed only while no slot is occupied.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address <= 9'd0;
      mem_enable <= 1'b0;
      mem_write <= 1'b0;
    end else begin
      address <= fire ? (fire_head ? head_tap : 9'd0) : tbl_addr;
      mem_enable <= fire | tbl_we | tbl_re;
      mem_write <= ~fire & tbl_we;
    end
  end

  cfr_clock_gate u_wdata_gate (
    .clk(clk),
    .enable(tbl_we | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      wdata <= 32'd0;
    end else begin
      wdata <= tbl_wdata;
    end
  end

  cfr_sram_sp512x32 u_sram (
    .clk(clk),
    .enable(mem_enable),
    .write(mem_write),
    .addr(address),
    .wdata(wdata),
    .rdata(rdata)
  );

  // Capture the tap at the macro's pins and carry each tap's error beside it.
  // Between pulses the head slot's error is carried, so the multipliers stay still.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap <= 32'd0;
      tap_valid <= 3'd0;
      tap_error <= 96'd0;
    end else begin
      tap <= rdata;
      tap_valid <= {tap_valid[1:0], fire};
      tap_error <= {tap_error[63:0], fire_grant ? {e_i, e_q} : head_error};
    end
  end

  assign tbl_rdata = tap;
  assign tap_e_i = tap_error[95:80];
  assign tap_e_q = tap_error[79:64];

  // Multiply the tap by its error
  cfr_mult #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .A_SIGNED(1),
    .B_SIGNED(1)
  ) u_mult_ii (
    .clk(clk),
    .rst_n(rst_n),
    .a(tap[31:16]),
    .b(tap_e_i),
    .p(product_ii)
  );

  cfr_mult #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .A_SIGNED(1),
    .B_SIGNED(1)
  ) u_mult_qq (
    .clk(clk),
    .rst_n(rst_n),
    .a(tap[15:0]),
    .b(tap_e_q),
    .p(product_qq)
  );

  cfr_mult #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .A_SIGNED(1),
    .B_SIGNED(1)
  ) u_mult_iq (
    .clk(clk),
    .rst_n(rst_n),
    .a(tap[31:16]),
    .b(tap_e_q),
    .p(product_iq)
  );

  cfr_mult #(
    .A_WIDTH(16),
    .B_WIDTH(16),
    .A_SIGNED(1),
    .B_SIGNED(1)
  ) u_mult_qi (
    .clk(clk),
    .rst_n(rst_n),
    .a(tap[15:0]),
    .b(tap_e_i),
    .p(product_qi)
  );

  // Sum the real and imaginary parts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 3'd0;
      sum_i <= 33'd0;
      sum_q <= 33'd0;
    end else begin
      product_valid <= {product_valid[1:0], tap_valid[2]};
      sum_i <= {product_ii[31], product_ii} - {product_qq[31], product_qq};
      sum_q <= {product_iq[31], product_iq} + {product_qi[31], product_qi};
    end
  end

  // Round, saturate and zero the cycles without a tap. The capture register
  // holds whatever the macro last read, so only the valid bit clears the product.
  assign rounded_i = 18'((sum_i + 33'd16384) >> 15);
  assign rounded_q = 18'((sum_q + 33'd16384) >> 15);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_i <= 16'd0;
      product_q <= 16'd0;
    end else begin
      product_i <= product_valid[2] ? saturate(rounded_i) : 16'd0;
      product_q <= product_valid[2] ? saturate(rounded_q) : 16'd0;
    end
  end

  function automatic logic [15:0] saturate(input logic [17:0] value);
    if (!value[17] && (value[16:15] != 2'b00)) begin
      saturate = 16'h7FFF;
    end else if (value[17] && ((value[16:15] != 2'b11) || (value[14:0] == 15'd0))) begin
      saturate = 16'h8001;
    end else begin
      saturate = value[15:0];
    end
  endfunction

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

  // Check that the error beside each tap is the error of the slot whose tap it is
  tap_error_of_slot: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !tap_valid[0]
    || (occupied[0] && (stamps[8:0] + address + 9'd1 == now) && (errors[31:0] == tap_error[31:0]))
    || (occupied[1] && (stamps[17:9] + address + 9'd1 == now) && (errors[63:32] == tap_error[31:0]))
    || (occupied[2] && (stamps[26:18] + address + 9'd1 == now) && (errors[95:64] == tap_error[31:0])));

  tap_error_carried: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !tap_valid[2] || ($past(tap_valid[0], 2) && (tap_error[95:64] == $past(tap_error[31:0], 2))));

  no_table_access_under_taps: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(fire && (tbl_we || tbl_re)));
`endif

endmodule
