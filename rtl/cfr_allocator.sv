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

  logic         active;
  logic         control_clk;
  logic         read_last;
  logic         tap_clk;
  logic         entry_clk;
  logic         read_clk;
  logic         capture_clk;
  logic         partial_clk;
  logic         product_clk;
  logic         sum_clk;
  logic         output_clk;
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
  logic [31:0]  entry_error;
  logic [31:0]  read_error;
  logic [49:0]  capture_error;
  logic [15:0]  tap_e_i;
  logic [16:0]  tap_e_difference;
  logic [16:0]  tap_e_sum;
  logic [16:0]  tap_sum;
  logic [32:0]  product_k1;
  logic [32:0]  product_k2;
  logic [32:0]  product_k3;
  logic [2:0]   product_valid;
  logic         product_last;
  logic [32:0]  sum_i;
  logic [32:0]  sum_q;
  logic [17:0]  rounded_i;
  logic [17:0]  rounded_q;

  // Clock the counter, slot pointers and read_last only while a grant, a pulse or a table access is in progress,
  // and in the cycle after an access, so that read_last returns to 0. The counter then stands still between pulses,
  // which the stamps do not see, since a tap's index is the count since its own grant.
  assign active = grant | busy | tbl_we | tbl_re | mem_enable | read_last;

  cfr_clock_gate u_control_gate (
    .clk(clk),
    .enable(active | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(control_clk)
  );

  // Count cycles for the grant stamps
  always_ff @(posedge control_clk or negedge rst_n) begin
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

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 2'd0;
      head_slot <= 2'd0;
    end else begin
      write_slot <= grant ? write_slot_next : write_slot;
      head_slot <= retire ? head_slot_next : head_slot;
    end
  end

  // Keep a slot occupied until the address register holds its last tap
  always_ff @(posedge control_clk or negedge rst_n) begin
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

  // Mark the cycle after a macro read
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= mem_enable & ~mem_write;
    end
  end

  // Register the SRAM address and controls. Taps and table accesses never meet, because the table is accessed only
  // while no slot is occupied. These registers have no reset and load at every edge, so the macro's pins move only
  // at an edge. rst_n reaches them only through the tap, table read or table write that it clears, which can
  // withdraw an access but not move it: a table write takes its address and data from the posted write's fields,
  // which rst_n does not clear, so a write that meets the reset changes no word but its own.
  always_ff @(posedge clk) begin
    address <= fire ? (fire_head ? head_tap : 9'd0) : tbl_addr;
    mem_enable <= fire | tbl_we | tbl_re;
    mem_write <= ~fire & tbl_we;
  end

  cfr_clock_gate u_wdata_gate (
    .clk(clk),
    .enable(tbl_we),
    .test_enable(scan_en),
    .gated_clk(wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    wdata <= tbl_wdata;
  end

  cfr_sram_sp512x32 u_sram (
    .clk(clk),
    .enable(mem_enable),
    .write(mem_write),
    .addr(address),
    .wdata(wdata),
    .rdata(rdata)
  );

  // Capture the tap at the macro's pins in the cycle after a read, table reads included. The macro's DOUT changes
  // only after a read, so the capture register holds what it would have loaded in any other cycle.
  cfr_clock_gate u_tap_gate (
    .clk(clk),
    .enable(read_last | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(tap_clk)
  );

  always_ff @(posedge tap_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap <= 32'd0;
    end else begin
      tap <= rdata;
    end
  end

  // Carry each tap's error beside it, loading each stage only for a valid tap
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_valid <= 3'd0;
    end else begin
      tap_valid <= {tap_valid[1:0], fire};
    end
  end

  cfr_clock_gate u_entry_gate (
    .clk(clk),
    .enable(fire | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(entry_clk)
  );

  cfr_clock_gate u_read_gate (
    .clk(clk),
    .enable(tap_valid[0] | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  cfr_clock_gate u_capture_gate (
    .clk(clk),
    .enable(tap_valid[1] | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(capture_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_error <= 32'd0;
    end else begin
      entry_error <= fire_grant ? {e_i, e_q} : head_error;
    end
  end

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_error <= 32'd0;
    end else begin
      read_error <= entry_error;
    end
  end

  // Form e's difference and sum on the error side, off the tap path
  always_ff @(posedge capture_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_error <= 50'd0;
    end else begin
      capture_error <= error_terms(read_error);
    end
  end

  assign tbl_rdata = tap;
  assign tap_e_i = capture_error[49:34];
  assign tap_e_difference = capture_error[33:17];
  assign tap_e_sum = capture_error[16:0];

  // Add the tap's I and Q
  assign tap_sum = {tap[31], tap[31:16]} + {tap[15], tap[15:0]};

  // Multiply the tap by its error, clocking each stage only while its own valid bit is set
  cfr_clock_gate u_partial_gate (
    .clk(clk),
    .enable(tap_valid[2] | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(partial_clk)
  );

  cfr_clock_gate u_product_gate (
    .clk(clk),
    .enable(product_valid[0] | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(product_clk)
  );

  // Form k1 = ei (ti + tq), k2 = (eq - ei) ti and k3 = (ei + eq) tq
  cfr_mult #(
    .A_WIDTH(17),
    .B_WIDTH(16),
    .A_SIGNED(1),
    .B_SIGNED(1)
  ) u_mult_k1 (
    .clk(partial_clk),
    .product_clk(product_clk),
    .rst_n(rst_n),
    .a(tap_sum),
    .b(tap_e_i),
    .p(product_k1)
  );

  cfr_mult #(
    .A_WIDTH(17),
    .B_WIDTH(16),
    .A_SIGNED(1),
    .B_SIGNED(1)
  ) u_mult_k2 (
    .clk(partial_clk),
    .product_clk(product_clk),
    .rst_n(rst_n),
    .a(tap_e_difference),
    .b(tap[31:16]),
    .p(product_k2)
  );

  cfr_mult #(
    .A_WIDTH(17),
    .B_WIDTH(16),
    .A_SIGNED(1),
    .B_SIGNED(1)
  ) u_mult_k3 (
    .clk(partial_clk),
    .product_clk(product_clk),
    .rst_n(rst_n),
    .a(tap_e_sum),
    .b(tap[15:0]),
    .p(product_k3)
  );

  // Sum the real and imaginary parts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 3'd0;
      product_last <= 1'b0;
    end else begin
      product_valid <= {product_valid[1:0], tap_valid[2]};
      product_last <= product_valid[2];
    end
  end

  cfr_clock_gate u_sum_gate (
    .clk(clk),
    .enable(product_valid[1] | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  // The sums need no guard bit, because k1 - k3 and k1 + k2 are the parts of h e, which lie within 2^31 in
  // magnitude.
  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_i <= 33'd0;
      sum_q <= 33'd0;
    end else begin
      sum_i <= product_k1 - product_k3;
      sum_q <= product_k1 + product_k2;
    end
  end

  // Round, saturate and zero the cycles without a tap. The capture register
  // holds whatever the macro last read, so only the valid bit clears the product.
  // The output register loads one cycle past the last tap to return to zero, and then holds that zero.
  assign rounded_i = 18'((sum_i + 33'd16384) >> 15);
  assign rounded_q = 18'((sum_q + 33'd16384) >> 15);

  cfr_clock_gate u_output_gate (
    .clk(clk),
    .enable(product_valid[2] | product_last | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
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

  function automatic logic [49:0] error_terms(input logic [31:0] error);
    error_terms = {error[31:16],
                   {error[15], error[15:0]} - {error[31], error[31:16]},
                   {error[31], error[31:16]} + {error[15], error[15:0]}};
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
    || (occupied[0] && (stamps[8:0] + address + 9'd1 == now) && (errors[31:0] == entry_error))
    || (occupied[1] && (stamps[17:9] + address + 9'd1 == now) && (errors[63:32] == entry_error))
    || (occupied[2] && (stamps[26:18] + address + 9'd1 == now) && (errors[95:64] == entry_error)));

  tap_error_carried: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !tap_valid[2] || ($past(tap_valid[0], 2) && (capture_error == error_terms($past(entry_error, 2)))));

  no_table_access_under_taps: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(fire && (tbl_we || tbl_re)));

  // Check the gated stages: each tap was captured, and the product is zero in every cycle after one without a tap
  tap_captured: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !tap_valid[2] || $past(read_last));

  // Check each sum against the four-product form of the tap and error that it was formed from
  function automatic logic [65:0] four_products(input logic [31:0] tap_word, input logic [31:0] error);
    logic signed [32:0] tap_i, tap_q, error_i, error_q;
    tap_i = 33'($signed(tap_word[31:16]));
    tap_q = 33'($signed(tap_word[15:0]));
    error_i = 33'($signed(error[31:16]));
    error_q = 33'($signed(error[15:0]));
    four_products = {33'(tap_i * error_i - tap_q * error_q), 33'(tap_i * error_q + tap_q * error_i)};
  endfunction

  sum_of_four_products: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !product_valid[2]
    || ($past(tap_valid[1], 4) && ({sum_i, sum_q} == four_products($past(tap, 3), $past(read_error, 4)))));

  product_zero_between_taps: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    $past(product_valid[2]) || ((product_i == 16'd0) && (product_q == 16'd0)));

  memory_idle_when_inactive: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    $past(active) || !mem_enable);
`endif

endmodule
