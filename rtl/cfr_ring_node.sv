// Register ring node

module cfr_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_in_valid,
  input  logic        ring_in_first,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic        ring_out_first,
  output logic [7:0]  ring_out_data,
  input  logic        scan_en,
  output logic        acc_valid,
  output logic        acc_write,
  output logic [15:0] acc_addr,
  output logic [31:0] acc_wdata,
  input  logic        acc_done,
  input  logic [1:0]  acc_status,
  input  logic [31:0] acc_rdata
);

  localparam logic [2:0] SLOT_FREE = 3'd0;
  localparam logic [2:0] SLOT_CAPTURE = 3'd1;
  localparam logic [2:0] SLOT_ARM = 3'd2;
  localparam logic [2:0] SLOT_REQUEST = 3'd3;
  localparam logic [2:0] SLOT_SEND = 3'd4;

  localparam logic [1:0] STATUS_DONE = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;
  localparam logic [1:0] STATUS_ERROR = 2'd3;

  localparam logic [3:0] LAST_BYTE = 4'd8;
  localparam logic [3:0] FIFO_DEPTH = 4'd9;
  localparam integer FIFO_ENTRIES = 9;

  // Ring side

  logic        in_valid;
  logic        in_first;
  logic [7:0]  in_data;

  logic        frame_open;
  logic [3:0]  frame_count;
  logic        frame_refused;

  logic [2:0]  slot_state;
  logic [1:0]  slot_status;
  logic [55:0] slot_word;
  logic        slot_gated_clk;
  logic        slot_load;
  logic [55:0] slot_next;

  logic        req;
  logic        ack_sync;
  logic        ready_sync;

  logic        byte_first;
  logic        byte_next;
  logic        byte_last;
  logic        own_packet;
  logic        slot_open;
  logic        take;
  logic        capture_shift;
  logic        op_valid;
  logic        response_read;

  logic        pass_valid;
  logic        pass_first;
  logic [7:0]  pass_data;
  logic        pass_open;

  logic        send_active;
  logic [3:0]  send_count;
  logic        own_start;
  logic        own_out;
  logic        own_first;
  logic [7:0]  own_data;
  logic        send_shift;

  logic [3:0]  fifo_wr_ptr;
  logic [3:0]  fifo_rd_ptr;
  logic [3:0]  fifo_count;
  logic [80:0] fifo_word;
  logic        fifo_empty;
  logic        fifo_push;
  logic        fifo_pop;
  logic [8:0]  fifo_head;

  logic        out_valid_next;
  logic        out_first_next;
  logic [7:0]  out_data_next;

  // Clk side

  logic        req_sync;
  logic        req_seen_low;
  logic        clk_ready;
  logic        ack;
  logic        ack_previous;
  logic        access_open;
  logic        start;
  logic        stale;
  logic        respond;
  logic        refuse_answer;
  logic        capture_gated_clk;
  logic        response_gated_clk;
  logic [1:0]  response_code;
  logic [31:0] response_data;

  // Register the ring input port
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_first <= 1'b0;
      in_data <= 8'h00;
    end else begin
      in_valid <= ring_in_valid;
      in_first <= ring_in_first;
      in_data <= ring_in_data;
    end
  end

  // Frame the input bytes
  assign byte_first = in_valid & in_first;
  assign byte_next = in_valid & ~in_first & frame_open;
  assign byte_last = byte_next & (frame_count == LAST_BYTE - 4'd1);

  // Take an own packet only into a free slot and only while the clk side is out of reset
  assign own_packet = in_data == 8'h00;
  assign slot_open = (slot_state == SLOT_FREE) | (slot_state == SLOT_CAPTURE);
  assign take = byte_first & own_packet & slot_open & ready_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame_open <= 1'b0;
      frame_count <= 4'd0;
      frame_refused <= 1'b0;
    end else if (byte_first) begin
      frame_open <= 1'b1;
      frame_count <= 4'd0;
      frame_refused <= own_packet & ~take;
    end else if (byte_next) begin
      frame_open <= ~byte_last;
      frame_count <= frame_count + 4'd1;
    end
  end

  // Pass on every byte that the slot does not take
  assign pass_open = frame_open & (slot_state != SLOT_CAPTURE);
  assign pass_valid = byte_first ? ~take : byte_next & (slot_state != SLOT_CAPTURE);
  assign pass_first = byte_first;

  always_comb begin
    pass_data = in_data;
    if (byte_first) begin
      pass_data = in_data - 8'd1;
    end else if (byte_last & frame_refused) begin
      pass_data = {6'd0, STATUS_REFUSED};
    end
  end

  // Run the slot
  assign capture_shift = (slot_state == SLOT_CAPTURE) & byte_next & ~byte_last;
  assign op_valid = slot_word[55:49] == 7'd0;
  assign response_read = ~slot_word[48];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      slot_state <= SLOT_FREE;
      slot_status <= STATUS_REFUSED;
      req <= 1'b0;
    end else begin
      case (slot_state)
        SLOT_FREE, SLOT_CAPTURE: begin
          if (byte_first) begin
            slot_state <= take ? SLOT_CAPTURE : SLOT_FREE;
          end else if (byte_last & (slot_state == SLOT_CAPTURE)) begin
            if (op_valid) begin
              slot_state <= SLOT_ARM;
            end else begin
              slot_state <= SLOT_SEND;
              slot_status <= STATUS_ERROR;
            end
          end
        end
        SLOT_ARM: begin
          if (!ready_sync) begin
            slot_state <= SLOT_SEND;
            slot_status <= STATUS_REFUSED;
          end else if (!ack_sync) begin
            slot_state <= SLOT_REQUEST;
            req <= 1'b1;
          end
        end
        SLOT_REQUEST: begin
          // Wait for the answer once the request is up, even across a clk reset. The clk side may already have
          // left that reset and be serving it, so only its answer tells whether the access took place.
          if (ack_sync) begin
            slot_state <= SLOT_SEND;
            req <= 1'b0;
            case (response_code)
              2'b01: slot_status <= STATUS_DONE;
              2'b10: slot_status <= STATUS_ERROR;
              default: slot_status <= STATUS_REFUSED;
            endcase
          end
        end
        SLOT_SEND: begin
          if (send_active & (send_count == LAST_BYTE)) begin
            slot_state <= SLOT_FREE;
          end
        end
        default: begin
          slot_state <= SLOT_FREE;
        end
      endcase
    end
  end

  // Load the held packet fields: bytes 1 to 7 in, the read answer, and bytes 1 to 7 out
  assign send_shift = send_active & (send_count != LAST_BYTE);
  assign slot_load = capture_shift | send_shift |
                     ((slot_state == SLOT_REQUEST) & ack_sync & (response_code == 2'b01) & response_read);

  always_comb begin
    if (capture_shift) begin
      slot_next = {slot_word[47:0], in_data};
    end else if (send_shift) begin
      slot_next = {slot_word[47:0], 8'h00};
    end else begin
      slot_next = {slot_word[55:32], response_data};
    end
  end

  cfr_clock_gate u_slot_gate (
    .clk         (ring_clk),
    .enable      (slot_load),
    .test_enable (scan_en),
    .gated_clk   (slot_gated_clk)
  );

  // Keep the held fields out of reset, so that a ring reset never changes them under the clk side
  always_ff @(posedge slot_gated_clk) begin
    slot_word <= slot_next;
  end

  // Send the own packet only between passing packets, once the forward buffer is empty. A passing packet whose
  // first byte arrives in that cycle waits in the buffer, so that back-to-back traffic cannot hold the answer
  // back for ever, and the buffer's nine bytes drain again in the gap that the next taken packet leaves.
  assign own_start = (slot_state == SLOT_SEND) & ~send_active & fifo_empty & ~pass_open;
  assign own_out = own_start | send_active;
  assign own_first = own_start;

  always_comb begin
    if (own_start) begin
      own_data = 8'hff;
    end else if (send_count == LAST_BYTE) begin
      own_data = {6'd0, slot_status};
    end else begin
      own_data = slot_word[55:48];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      send_active <= 1'b0;
      send_count <= 4'd0;
    end else if (own_start) begin
      send_active <= 1'b1;
      send_count <= 4'd1;
    end else if (send_active) begin
      send_active <= send_count != LAST_BYTE;
      send_count <= send_count + 4'd1;
    end
  end

  // Buffer passing bytes while the own packet goes out
  assign fifo_empty = fifo_count == 4'd0;
  assign fifo_push = pass_valid & (own_out | ~fifo_empty);
  assign fifo_pop = ~fifo_empty & ~own_out;
  assign fifo_head = fifo_word[fifo_rd_ptr * 9 +: 9];

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      fifo_wr_ptr <= 4'd0;
      fifo_rd_ptr <= 4'd0;
      fifo_count <= 4'd0;
    end else begin
      if (fifo_push) begin
        fifo_wr_ptr <= (fifo_wr_ptr == FIFO_DEPTH - 4'd1) ? 4'd0 : fifo_wr_ptr + 4'd1;
      end
      if (fifo_pop) begin
        fifo_rd_ptr <= (fifo_rd_ptr == FIFO_DEPTH - 4'd1) ? 4'd0 : fifo_rd_ptr + 4'd1;
      end
      if (fifo_push & ~fifo_pop) begin
        fifo_count <= fifo_count + 4'd1;
      end else if (fifo_pop & ~fifo_push) begin
        fifo_count <= fifo_count - 4'd1;
      end
    end
  end

  for (genvar entry = 0; entry < FIFO_ENTRIES; entry++) begin : gen_fifo
    logic       entry_load;
    logic       entry_gated_clk;
    logic [8:0] entry_word;

    assign entry_load = fifo_push & (fifo_wr_ptr == entry);

    cfr_clock_gate u_entry_gate (
      .clk         (ring_clk),
      .enable      (entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_gated_clk)
    );

    always_ff @(posedge entry_gated_clk) begin
      entry_word <= {pass_first, pass_data};
    end

    assign fifo_word[entry * 9 +: 9] = entry_word;
  end

  // Drive the ring output port
  always_comb begin
    out_valid_next = 1'b0;
    out_first_next = 1'b0;
    out_data_next = 8'h00;
    if (own_out) begin
      out_valid_next = 1'b1;
      out_first_next = own_first;
      out_data_next = own_data;
    end else if (!fifo_empty) begin
      out_valid_next = 1'b1;
      out_first_next = fifo_head[8];
      out_data_next = fifo_head[7:0];
    end else if (pass_valid) begin
      out_valid_next = 1'b1;
      out_first_next = pass_first;
      out_data_next = pass_data;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_first <= 1'b0;
      ring_out_data <= 8'h00;
    end else begin
      ring_out_valid <= out_valid_next;
      ring_out_first <= out_first_next;
      ring_out_data <= out_data_next;
    end
  end

  // Synchronise the clk side's answer and its reset state. These synchronisers have no reset, so that they show
  // the clk side as it stands in the first cycle after a ring reset.
  cfr_sync u_ack_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (ack),
    .q     (ack_sync)
  );

  cfr_sync u_ready_sync (
    .clk   (ring_clk),
    .rst_n (1'b1),
    .d     (clk_ready),
    .q     (ready_sync)
  );

  // Synchronise the request. Its synchroniser has no reset, so that a request already high when rst_n ends is
  // never taken for a new one.
  cfr_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (req),
    .q     (req_sync)
  );

  // Serve a request only after seeing it low since reset. A request seen during the reset, or still unanswered
  // when it ends, is stale and answered refused without an access.
  assign start = req_sync & req_seen_low & ~ack & ~access_open;
  assign stale = req_sync & ~req_seen_low & ~ack;
  assign respond = (access_open & acc_done) | stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clk_ready <= 1'b0;
      req_seen_low <= 1'b0;
      access_open <= 1'b0;
      acc_valid <= 1'b0;
    end else begin
      clk_ready <= 1'b1;
      req_seen_low <= req_seen_low | ~req_sync;
      access_open <= start | (access_open & ~acc_done);
      acc_valid <= start;
    end
  end

  // Keep the acknowledge and the answer out of rst_n, so that a transfer that the clk side answered before the last
  // edge completes with that answer across a clk reset. The acknowledge still falls with the request.
  always_ff @(posedge clk) begin
    ack <= req_sync & (ack | respond);
    ack_previous <= ack;
  end

  // Sample the held fields once the request is seen
  cfr_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (capture_gated_clk)
  );

  always_ff @(posedge capture_gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_write <= 1'b0;
      acc_addr <= 16'h0000;
      acc_wdata <= 32'h0000_0000;
    end else begin
      acc_write <= slot_word[48];
      acc_addr <= slot_word[47:32];
      acc_wdata <= slot_word[31:0];
    end
  end

  // Hold the answer for the ring side: done 01, error 10, refused 00
  cfr_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (response_gated_clk)
  );

  always_ff @(posedge response_gated_clk) begin
    response_data <= acc_rdata;
  end

  // Turn the answer given at the last edge into refused while rst_n is low. If rst_n falls inside that edge's setup
  // window, ack can rise while the code and data load a mix of the answer and of the state that rst_n clears, and
  // the access itself is cleared by the reset or never applied. The ring side samples the code at least two
  // ring_clk cycles after ack rises, long after this edge, and a code that loads here only turns bits to 0.
  assign refuse_answer = ~rst_n & ~ack_previous;

  always_ff @(posedge clk) begin
    if (respond | refuse_answer) begin
      response_code <= (respond & ~stale) ? {acc_status == STATUS_ERROR, acc_status == STATUS_DONE} : 2'b00;
    end
  end

`ifndef SYNTHESIS
  // Judge nothing until the cycle after the first reset, since a random start state need not be a reachable one
  bit ring_reset_seen = 1'b0;
  bit ring_checks_on = 1'b0;

  always @(posedge ring_clk) begin
    ring_checks_on <= ring_reset_seen;
    if (!ring_rst_n) begin
      ring_reset_seen <= 1'b1;
    end
  end

  bit reset_seen = 1'b0;
  bit checks_on = 1'b0;

  always @(posedge clk) begin
    checks_on <= reset_seen;
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Ring side
  held_fields_stable: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !ring_checks_on) !req || $stable(slot_word));
  request_after_ack_low: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !ring_checks_on) !$rose(req) || !$past(ack_sync));
  fifo_no_overflow: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !ring_checks_on) !fifo_push || fifo_pop || fifo_count < FIFO_DEPTH);
  fifo_no_underflow: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !ring_checks_on) !fifo_pop || fifo_count != 4'd0);
  own_between_packets: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !ring_checks_on) !own_start || (fifo_empty && !pass_open));
  request_low_while_sending: assert property (@(posedge ring_clk) disable iff (!ring_rst_n || !ring_checks_on) slot_state != SLOT_SEND || !req);

  // Clk side
  ack_only_with_request: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !$rose(ack) || $past(req_sync));
  access_one_cycle: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !$past(acc_valid) || !acc_valid);
  access_inside_open: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !acc_valid || access_open);
  done_inside_open: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !acc_done || access_open);
  access_fields_stable: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !access_open || !$past(access_open)
                                         || $stable({acc_write, acc_addr, acc_wdata}));
  stale_without_access: assert property (@(posedge clk) disable iff (!rst_n || !checks_on) !stale || (!start && !access_open));
`endif

endmodule
