// cfr_top testbench
`timescale 1ns/1ps

module cfr_top_tb;

  localparam int CHAIN_LATENCY = 1145;
  localparam int OBS_LATENCY = 4;
  localparam int EXPECT_DEPTH = 2048;
  localparam int STAGE0_INPUT_DELAY = 5;
  localparam int STAGE_PITCH = 281;
  localparam int GRANT_DELAY = 14;
  localparam int MAX_SLOTS = 262144;
  localparam int MAX_CFG = 16384;

  localparam logic [7:0] OP_READ = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;

  localparam logic [7:0] ST_NOT_EXECUTED = 8'h00;
  localparam logic [7:0] ST_DONE = 8'h01;
  localparam logic [7:0] ST_REFUSED = 8'h02;
  localparam logic [7:0] ST_ERROR = 8'h03;
  localparam logic [7:0] ST_LOST = 8'hff;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_CLIP_CTRL = 16'h0001;
  localparam logic [15:0] REG_GAIN = 16'h0002;
  localparam logic [15:0] REG_CLIP_T = 16'h0003;
  localparam logic [15:0] REG_SNAPSHOT = 16'h0004;
  localparam logic [15:0] REG_PEAK_COUNT = 16'h0010;
  localparam logic [15:0] REG_OVERFLOW_COUNT = 16'h0018;
  localparam logic [31:0] ID_VALUE = 32'h43465231;

  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_THRESH = 16'h0001;
  localparam logic [15:0] REG_WINDOW = 16'h0002;
  localparam logic [15:0] REG_HALFLEN = 16'h0003;
  localparam logic [15:0] REG_TABLE = 16'h1000;

  localparam logic [33:0] EMPTY_SLOT = {1'b1, 33'd0};

  typedef struct packed {
    logic [7:0]  hop;
    logic [7:0]  op;
    logic [15:0] addr;
    logic [31:0] data;
    logic [7:0]  status;
  } packet_t;

  // Design under test

  logic        clk;
  logic        ring_clk;
  logic        rst_n;
  logic        ring_rst_n;
  logic        scan_en;
  logic        scan_mode;
  logic [17:0] scan_in;
  logic [17:0] scan_out;
  logic        smp_in_valid;
  logic [15:0] smp_in_i;
  logic [15:0] smp_in_q;
  logic        smp_out_valid;
  logic [15:0] smp_out_i;
  logic [15:0] smp_out_q;
  logic [71:0] obs_in;
  logic [71:0] obs_out;
  logic        ring_in_valid;
  logic        ring_in_first;
  logic [7:0]  ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [7:0]  ring_out_data;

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

  // Run state and reporting

  string   test_name = "";
  string   cases_dir = "tests/cases";
  int      error_count = 0;
  int      fail_calls = 0;
  int      case_fail_base = 0;
  bit      run_complete = 0;
  longint  chain_latency = -1;
  longint  obs_latency = -1;
  realtime watchdog_ns = 2.0e6;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    fail_calls = fail_calls + 1;
    if (fail_calls - case_fail_base <= 40) begin
      $display("BENCH FAIL: %s: %s (at %0.3f ns)", test_name, message, $realtime);
    end else if (fail_calls - case_fail_base == 41) begin
      $display("BENCH FAIL: %s: further failures are counted but not printed", test_name);
    end
  endfunction

  function automatic void note(input string message);
    $display("[%9.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endfunction

  // Clocks

  real     clk_period_ns = 8.138;
  real     ring_period_ns = 20.0;
  longint  clk_cycle = 0;
  longint  ring_cycle = 0;
  realtime clk_rise_ns = 0.0;
  realtime ring_rise_ns = 0.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    void'($value$plusargs("ring_period_ns=%f", ring_period_ns));
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Start the ring clock off the main clock's edges; the two then drift apart.
  // A test can lock it to exactly 2.5 clk periods (49.15 MHz at the nominal clk), with its rising
  // edges an eighth of a clk period after a clk edge. Trials started an even number of ring cycles
  // apart then meet the same clk edges, so a crossing takes the same clk cycle in each.
  bit     ring_lock_request = 0;
  bit     ring_locked = 0;
  longint ring_lock_cycle = 0;
  real    ring_free_period_ns = 20.0;

  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever begin
      if (!ring_clk && ring_lock_request != ring_locked) begin
        #(ring_free_period_ns / 2.0);
        if (ring_lock_request) begin
          @(posedge clk);
          #(clk_period_ns / 8.0);
        end
        ring_locked = ring_lock_request;
      end else if (ring_locked) begin
        // Split 2.5 clk periods into whole picoseconds, so that the lock never drifts
        #((ring_clk ? $floor(clk_period_ns * 1250.0) : $ceil(clk_period_ns * 1250.0)) / 1000.0);
      end else begin
        #(ring_period_ns / 2.0);
      end
      ring_clk = ~ring_clk;
    end
  end

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
    #0.5;
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
    #0.5;
  endtask

  // Reset pins
  // A pin edge is kept at least 0.3 ns away from its own clock's rising edge so that the
  // synchroniser's outcome, and with it the first live edge, is defined in a zero-delay simulation.

  int clk_live_edges = 0;
  int ring_live_edges = 0;
  int ring_reset_edges = 0;

  function automatic bit near_rise(input realtime last_rise, input real period);
    realtime since;
    since = $realtime - last_rise;
    return (since < 0.3) || (since > period - 0.3);
  endfunction

  task automatic set_rst_n(input logic value);
    while (near_rise(clk_rise_ns, clk_period_ns)) #0.25;
    rst_n = value;
  endtask

  task automatic set_ring_rst_n(input logic value);
    while (near_rise(ring_rise_ns, ring_period_ns)) #0.25;
    ring_rst_n = value;
  endtask

  // The first live edge is the fourth with the pin high, or the first in scan mode, where the
  // resets come straight from the pins
  function automatic int first_live_edge();
    return scan_mode ? 1 : 4;
  endfunction

  task automatic wait_clk_live();
    while (clk_live_edges < first_live_edge()) wait_clk(1);
  endtask

  task automatic wait_ring_live();
    while (ring_live_edges < first_live_edge()) wait_ring(1);
  endtask

  // Pulse rst_n low for a length in ns, starting now
  task automatic pulse_rst_n(input real length_ns);
    set_rst_n(1'b0);
    #(length_ns);
    set_rst_n(1'b1);
  endtask

  task automatic pulse_ring_rst_n(input real length_ns);
    set_ring_rst_n(1'b0);
    #(length_ns);
    set_ring_rst_n(1'b1);
  endtask

  // Sample stimulus
  // Every slot is driven after a falling edge of clk and captured at the next rising edge.
  // A queued slot carries its own expected output, a background slot gets the pass-through one.

  logic [32:0] smp_queue[$];
  logic [33:0] smp_expect_queue[$];
  int          background_valid_pct = 0;
  int          background_amplitude = 8000;
  logic [15:0] model_gain = 16'h4000;
  bit          model_gain_known = 1;
  logic [33:0] pending_expect = EMPTY_SLOT;
  longint      slots_driven = 0;

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767) return 16'sd32767;
    if (value < -32767) return -16'sd32767;
    return value[15:0];
  endfunction

  function automatic logic [15:0] scale(input logic [15:0] x, input logic [15:0] gain);
    longint product;
    product = longint'($signed(x)) * longint'(gain) + 64'sd8192;
    return saturate(product >>> 14);
  endfunction

  function automatic logic [33:0] passthrough(input logic [32:0] value);
    if (!value[32]) return EMPTY_SLOT;
    if (!model_gain_known) return {1'b0, 33'd0};
    return {2'b11, scale(value[31:16], model_gain), scale(value[15:0], model_gain)};
  endfunction

  function automatic logic [15:0] random_component(input int amplitude);
    int value;
    value = int'($urandom_range(2 * amplitude)) - amplitude;
    return value[15:0];
  endfunction

  function automatic logic [32:0] background_slot();
    if (int'($urandom_range(99)) < background_valid_pct) begin
      return {1'b1, random_component(background_amplitude), random_component(background_amplitude)};
    end
    return {1'b0, 16'($urandom), 16'($urandom)};
  endfunction

  function automatic void push_slot(input logic [32:0] value, input logic [33:0] expected);
    smp_queue.push_back(value);
    smp_expect_queue.push_back(expected);
  endfunction

  function automatic void push_passthrough(input logic [32:0] value);
    push_slot(value, passthrough(value));
  endfunction

  // Latency marker, recorded at the edge that drives it
  logic [32:0] marker_value = '0;
  logic [32:0] marker_output = '0;
  bit          marker_armed = 0;
  longint      marker_drive_cycle = -1;

  always @(negedge clk) begin : drive_sample
    logic [32:0] value;
    logic [33:0] expected;
    if (smp_queue.size() > 0) begin
      value = smp_queue.pop_front();
      expected = smp_expect_queue.pop_front();
    end else begin
      value = background_slot();
      expected = passthrough(value);
    end
    smp_in_valid = value[32];
    smp_in_i = value[31:16];
    smp_in_q = value[15:0];
    pending_expect = expected;
    slots_driven = slots_driven + 1;
    if (marker_armed && marker_drive_cycle < 0 && value == marker_value) begin
      marker_drive_cycle = clk_cycle;
    end
  end

  task automatic wait_queue_empty();
    while (smp_queue.size() > 0) wait_clk(1);
  endtask

  // Observation bus stimulus: a 64-bit LFSR and the cycle count, so every value differs
  logic [63:0] obs_lfsr = 64'h9e37_79b9_7f4a_7c15;
  logic [71:0] obs_history[0:15];

  initial begin
    for (int i = 0; i < 16; i++) obs_history[i] = '0;
  end

  always @(negedge clk) begin : drive_obs
    obs_lfsr = {obs_lfsr[62:0], obs_lfsr[63] ^ obs_lfsr[62] ^ obs_lfsr[60] ^ obs_lfsr[59]};
    obs_in = {clk_cycle[7:0], obs_lfsr};
    obs_history[clk_cycle[3:0]] = obs_in;
  end

  // Reference model of the reset, the chain and the observation stations
  // The input register captures at the fourth rising edge with rst_n high; every entry of
  // expect_memory is the slot that smp_out_* must show at the falling edge of that cycle.

  logic [33:0] expect_memory[0:EXPECT_DEPTH-1];
  logic [71:0] obs_model[0:3];
  bit          checks_on = 0;
  longint      tolerate_cycle = -1;
  logic [33:0] tolerate_slot = EMPTY_SLOT;
  logic [71:0] tolerate_obs = '0;

  initial begin
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_memory[i] = EMPTY_SLOT;
    for (int i = 0; i < 4; i++) obs_model[i] = '0;
  end

  always @(posedge clk) begin : model_clk
    clk_cycle = clk_cycle + 1;
    clk_rise_ns = $realtime;
    if (rst_n) begin
      if (clk_live_edges < 1000000) clk_live_edges = clk_live_edges + 1;
    end else begin
      clk_live_edges = 0;
    end
    if (clk_live_edges >= first_live_edge()) begin
      expect_memory[(clk_cycle + CHAIN_LATENCY - 1) % EXPECT_DEPTH] = pending_expect;
      obs_model[3] = obs_model[2];
      obs_model[2] = obs_model[1];
      obs_model[1] = obs_model[0];
      obs_model[0] = obs_in;
    end else begin
      for (int i = 0; i < 4; i++) obs_model[i] = '0;
    end
  end

  // A reset that falls while clk is high may clear the outputs at once or at the next rising
  // edge, so the falling edge in between accepts either.
  always @(negedge rst_n) begin : model_reset
    clk_live_edges = 0;
    if (clk) begin
      tolerate_cycle = clk_cycle;
      tolerate_slot = expect_memory[clk_cycle % EXPECT_DEPTH];
      tolerate_obs = obs_model[3];
    end else begin
      tolerate_cycle = -1;
    end
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_memory[i] = EMPTY_SLOT;
    for (int i = 0; i < 4; i++) obs_model[i] = '0;
    model_gain = 16'h4000;
    model_gain_known = 1;
  end

  // Output checks at every falling edge of clk

  int          chain_mismatches = 0;
  int          case_mismatch_base = 0;
  longint      window_start = -1;
  longint      window_end = -1;
  longint      window_valid = 0;
  logic [32:0] watch_value[0:3];
  int          watch_count[0:3];
  longint      watch_cycle[0:3];

  initial begin
    for (int i = 0; i < 4; i++) begin
      watch_value[i] = '0;
      watch_count[i] = 0;
      watch_cycle[i] = -1;
    end
  end

  function automatic string slot_text(input logic [32:0] slot);
    return $sformatf("{valid %0d, I %0d, Q %0d}", slot[32], $signed(slot[31:16]), $signed(slot[15:0]));
  endfunction

  always @(negedge clk) begin : check_outputs
    logic [33:0] expected;
    logic [32:0] got;
    bit          tolerated;
    if (checks_on) begin
      expected = expect_memory[clk_cycle % EXPECT_DEPTH];
      expect_memory[clk_cycle % EXPECT_DEPTH] = EMPTY_SLOT;
      got = {smp_out_valid, smp_out_i, smp_out_q};
      tolerated = (clk_cycle == tolerate_cycle);
      if ($isunknown({smp_out_valid, smp_out_i, smp_out_q, obs_out, ring_out_valid, ring_out_first, ring_out_data})) begin
        fail("an output is unknown");
      end
      if (!smp_out_valid && (smp_out_i != 16'h0 || smp_out_q != 16'h0)) begin
        fail($sformatf("empty output slot with I %0d, Q %0d", $signed(smp_out_i), $signed(smp_out_q)));
      end
      if (smp_out_valid && smp_out_i == 16'h8000) begin
        fail("valid output slot with I = 0x8000");
      end
      if (expected[33] && got != expected[32:0] && !(tolerated && got == tolerate_slot[32:0])) begin
        chain_mismatches = chain_mismatches + 1;
        if (chain_mismatches - case_mismatch_base <= 12) begin
          fail($sformatf("smp_out at cycle %0d: expected %s, got %s", clk_cycle, slot_text(expected[32:0]), slot_text(got)));
        end else begin
          error_count = error_count + 1;
        end
      end
      if (obs_out != obs_model[3] && !(tolerated && obs_out == tolerate_obs)) begin
        fail($sformatf("obs_out at cycle %0d: expected %h, got %h", clk_cycle, obs_model[3], obs_out));
      end
      if (obs_latency < 0 && obs_out != '0) begin
        for (int delay = 1; delay < 16; delay++) begin
          if (obs_latency < 0 && obs_history[4'(clk_cycle - delay)] == obs_out) obs_latency = delay;
        end
      end
      if (marker_armed && marker_drive_cycle >= 0 && got == marker_output) begin
        chain_latency = clk_cycle - marker_drive_cycle;
        marker_armed = 0;
      end
      if (clk_cycle >= window_start && clk_cycle < window_end && smp_out_valid) begin
        window_valid = window_valid + 1;
      end
      for (int i = 0; i < 4; i++) begin
        if (smp_out_valid && got == watch_value[i]) begin
          watch_count[i] = watch_count[i] + 1;
          watch_cycle[i] = clk_cycle;
        end
      end
    end
  end

  // Register ring: byte driver
  // Bytes are queued as {valid, first, data} and driven after a falling edge of ring_clk.

  logic [9:0] ring_tx_queue[$];

  always @(negedge ring_clk) begin : drive_ring
    logic [9:0] byte_entry;
    if (ring_tx_queue.size() > 0) begin
      byte_entry = ring_tx_queue.pop_front();
      ring_in_valid = byte_entry[9];
      ring_in_first = byte_entry[8];
      ring_in_data = byte_entry[7:0];
    end else begin
      ring_in_valid = 1'b0;
      ring_in_first = 1'($urandom);
      ring_in_data = 8'($urandom);
    end
  end

  function automatic void push_idle(input int cycles);
    for (int i = 0; i < cycles; i++) ring_tx_queue.push_back({2'b00, 8'($urandom)});
  endfunction

  function automatic void push_packet(input packet_t packet, input int gap);
    logic [71:0] bytes;
    bytes = {packet.hop, packet.op, packet.addr, packet.data, 8'h00};
    for (int i = 8; i >= 0; i--) begin
      ring_tx_queue.push_back({1'b1, (i == 8), bytes[i*8 +: 8]});
    end
    push_idle(gap);
  endfunction

  task automatic lock_ring_clk();
    while (ring_tx_queue.size() > 0) wait_ring(1);
    ring_free_period_ns = ring_period_ns;
    ring_lock_request = 1;
    while (!ring_locked) wait_ring(1);
    wait_ring(1);
    ring_period_ns = 2.5 * clk_period_ns;
    ring_lock_cycle = ring_cycle;
    note($sformatf("ring_clk locked to 2.5 clk periods at ring cycle %0d", ring_lock_cycle));
  endtask

  task automatic unlock_ring_clk();
    while (ring_tx_queue.size() > 0) wait_ring(1);
    ring_lock_request = 0;
    while (ring_locked) wait_ring(1);
    ring_period_ns = ring_free_period_ns;
    wait_ring(1);
    note("ring_clk free again");
  endtask

  // Wait for a falling edge of the locked ring_clk an even number of cycles after the lock
  task automatic wait_ring_even();
    wait_ring(1);
    if ((ring_cycle - ring_lock_cycle) % 2 != 0) wait_ring(1);
  endtask

  // Register ring: monitor at ring_out_*

  packet_t ring_rx_queue[$];
  longint  ring_rx_cycle[$];
  bit      ring_monitor_on = 0;
  bit      ring_frame_check = 1;
  int      rx_count = 0;
  bit      rx_in_packet = 0;
  logic [7:0] rx_bytes[0:8];

  always @(posedge ring_clk) begin : model_ring_clk
    ring_cycle = ring_cycle + 1;
    ring_rise_ns = $realtime;
    if (ring_rst_n) begin
      if (ring_live_edges < 1000000) ring_live_edges = ring_live_edges + 1;
      ring_reset_edges = 0;
    end else begin
      ring_live_edges = 0;
      ring_reset_edges = ring_reset_edges + 1;
    end
  end

  // A packet cut by the ring reset is not a framing fault
  always @(negedge ring_rst_n) begin : model_ring_reset
    ring_live_edges = 0;
    ring_reset_edges = 0;
    rx_in_packet = 0;
  end

  always @(negedge ring_clk) begin : monitor_ring
    packet_t packet;
    if (ring_monitor_on) begin
      if ($isunknown({ring_out_valid, ring_out_first})) fail("ring_out_valid or ring_out_first unknown");
      if (ring_reset_edges >= 1 && ring_out_valid) fail("ring_out_valid high while ring_rst_n is low");
      if (ring_out_valid) begin
        if (ring_out_first) begin
          if (rx_in_packet && ring_frame_check) fail($sformatf("ring_out: packet cut after %0d bytes", rx_count));
          rx_in_packet = 1;
          rx_count = 0;
        end else if (!rx_in_packet && ring_frame_check) begin
          fail("ring_out: byte outside a packet");
        end
        if (rx_in_packet) begin
          rx_bytes[rx_count] = ring_out_data;
          rx_count = rx_count + 1;
          if (rx_count == 9) begin
            packet.hop = rx_bytes[0];
            packet.op = rx_bytes[1];
            packet.addr = {rx_bytes[2], rx_bytes[3]};
            packet.data = {rx_bytes[4], rx_bytes[5], rx_bytes[6], rx_bytes[7]};
            packet.status = rx_bytes[8];
            ring_rx_queue.push_back(packet);
            ring_rx_cycle.push_back(ring_cycle);
            rx_in_packet = 0;
          end
        end
      end
    end else begin
      rx_in_packet = 0;
    end
  end

  function automatic string packet_text(input packet_t packet);
    return $sformatf("{hop %0d, op %0h, addr %04h, data %08h, status %0h}", packet.hop, packet.op, packet.addr,
                     packet.data, packet.status);
  endfunction

  function automatic packet_t make_packet(input logic [7:0] hop, input logic [7:0] op, input logic [15:0] addr,
                                          input logic [31:0] data);
    packet_t packet;
    packet.hop = hop;
    packet.op = op;
    packet.addr = addr;
    packet.data = data;
    packet.status = 8'h00;
    return packet;
  endfunction

  // Register ring: batch engine
  // Packets to one node keep their order across a control write or a repeated address; other
  // packets to the node may overlap. A refused packet is sent again when resend is on.

  packet_t batch_request[$];
  packet_t batch_reply[$];
  int      batch_state[$];
  longint  batch_sent[$];
  int      batch_tries[$];
  int      batch_refusals = 0;
  int      batch_low = 0;
  int      batch_spacing = 40;
  int      batch_gap = 9;
  int      batch_retry_spacing = 40;
  int      batch_retry_gap = 9;
  int      batch_max_on_ring = 8;
  bit      batch_resend = 1;
  bit      batch_ordered = 1;
  int      batch_lost_after = 4000;
  int      batch_refusal_limit = 400;

  function automatic void batch_defaults();
    batch_spacing = 40;
    batch_gap = 9;
    batch_retry_spacing = 40;
    batch_retry_gap = 9;
    batch_max_on_ring = 8;
    batch_resend = 1;
    batch_ordered = 1;
    batch_lost_after = 4000;
    batch_refusal_limit = 400;
  endfunction

  function automatic void batch_clear();
    batch_request.delete();
    batch_reply.delete();
    batch_state.delete();
    batch_sent.delete();
    batch_tries.delete();
    batch_refusals = 0;
    batch_low = 0;
  endfunction

  function automatic int batch_add(input logic [7:0] hop, input logic [7:0] op, input logic [15:0] addr,
                                   input logic [31:0] data);
    batch_request.push_back(make_packet(hop, op, addr, data));
    batch_reply.push_back(make_packet(hop, op, addr, data));
    batch_state.push_back(0);
    batch_sent.push_back(-1);
    batch_tries.push_back(0);
    return batch_request.size() - 1;
  endfunction

  function automatic int node_of(input packet_t packet);
    return (packet.hop < 5) ? int'(packet.hop) : 5;
  endfunction

  function automatic bit is_barrier(input packet_t packet);
    if (packet.op == OP_READ) return 0;
    if (packet.op != OP_WRITE) return 1;
    if (packet.hop == 0) return (packet.addr == REG_CLIP_CTRL) || (packet.addr == REG_SNAPSHOT);
    if (packet.hop < 5) return (packet.addr == REG_CTRL);
    return 0;
  endfunction

  function automatic bit reply_matches(input packet_t request, input packet_t reply);
    if (reply.hop != request.hop - 8'd5) return 0;
    if (reply.op != request.op || reply.addr != request.addr) return 0;
    if (request.op == OP_READ && reply.status == ST_DONE) return 1;
    return reply.data == request.data;
  endfunction

  // Choose the next packet to send in one pass: the first one never sent that may go, else the
  // first refused one. A packet may not overlap an earlier unfinished packet, or one on the ring,
  // of its node that is a control write or has the same address.
  function automatic int choose_packet(input longint last_issue[0:5]);
    int  on_ring[0:5];
    bit  ring_barrier[0:5];
    bit  earlier_barrier[0:5];
    int  earlier_count[0:5];
    bit  busy_address[longint];
    bit  node_blocked[0:5];
    int  node;
    int  fresh;
    int  retry;
    bit  may_go;
    longint key;
    packet_t request;
    fresh = -1;
    retry = -1;
    if (!batch_ordered) begin
      for (int i = 0; i < batch_request.size(); i++) begin
        if (batch_state[i] == 0) begin
          if (ring_cycle - last_issue[node_of(batch_request[i])] >= batch_spacing) return i;
          return -1;
        end
      end
      return -1;
    end
    for (int n = 0; n < 6; n++) begin
      on_ring[n] = 0;
      ring_barrier[n] = 0;
      earlier_barrier[n] = 0;
      earlier_count[n] = 0;
    end
    for (int i = batch_low; i < batch_request.size(); i++) begin
      if (batch_state[i] == 1) begin
        node = node_of(batch_request[i]);
        on_ring[node] = on_ring[node] + 1;
        if (is_barrier(batch_request[i])) ring_barrier[node] = 1;
        busy_address[longint'(node) * 65536 + longint'(batch_request[i].addr)] = 1;
      end
    end
    for (int n = 0; n < 6; n++) begin
      node_blocked[n] = (ring_cycle - last_issue[n] < longint'((batch_spacing < batch_retry_spacing) ? batch_spacing
                                                                                                : batch_retry_spacing));
      if (n < 5) node_blocked[n] = node_blocked[n] || on_ring[n] >= batch_max_on_ring || ring_barrier[n];
    end
    for (int i = batch_low; i < batch_request.size() && fresh < 0; i++) begin
      if (batch_state[i] == 2) continue;
      request = batch_request[i];
      node = node_of(request);

      // Nothing more of a node can go once it is held by spacing, a full ring or a control write
      if (node_blocked[node]) continue;
      key = longint'(node) * 65536 + longint'(request.addr);
      if (batch_state[i] == 0) begin
        may_go = (ring_cycle - last_issue[node] >= ((batch_tries[i] == 0) ? batch_spacing : batch_retry_spacing));
        if (node < 5) begin
          may_go = may_go && on_ring[node] < batch_max_on_ring && !ring_barrier[node] && !earlier_barrier[node];
          may_go = may_go && !busy_address.exists(key);
          if (is_barrier(request)) may_go = may_go && on_ring[node] == 0 && earlier_count[node] == 0;
        end
        if (may_go && batch_tries[i] == 0) fresh = i;
        if (may_go && batch_tries[i] > 0 && retry < 0) retry = i;
      end
      earlier_count[node] = earlier_count[node] + 1;
      if (is_barrier(request)) earlier_barrier[node] = 1;
      if (earlier_barrier[node] && node < 5) node_blocked[node] = 1;
      busy_address[key] = 1;
    end
    return (fresh >= 0) ? fresh : retry;
  endfunction

  task automatic ring_run_batch(input string what);
    longint last_issue[0:5];
    longint started;
    int     finished;
    int     total;
    int     chosen;
    packet_t reply;
    longint reply_cycle;
    int     match;
    total = batch_request.size();
    finished = 0;
    foreach (batch_state[i]) if (batch_state[i] == 2) finished = finished + 1;
    started = ring_cycle;
    for (int n = 0; n < 6; n++) last_issue[n] = -1000000;
    while (finished < total) begin
      wait_ring(1);

      // Match replies to packets on the ring
      while (ring_rx_queue.size() > 0) begin
        reply = ring_rx_queue.pop_front();
        reply_cycle = ring_rx_cycle.pop_front();
        match = -1;
        for (int i = batch_low; i < total; i++) begin
          if (batch_state[i] == 1 && reply_matches(batch_request[i], reply)) begin
            if (match < 0 || batch_sent[i] < batch_sent[match]) match = i;
          end
        end
        if (match < 0) begin
          fail($sformatf("%s: unexpected packet at ring_out %s", what, packet_text(reply)));
        end else if (reply.status == ST_REFUSED && batch_resend) begin
          batch_refusals = batch_refusals + 1;
          batch_tries[match] = batch_tries[match] + 1;
          batch_reply[match] = reply;
          if (batch_tries[match] > batch_refusal_limit) begin
            fail($sformatf("%s: %s refused %0d times", what, packet_text(batch_request[match]), batch_tries[match]));
            batch_state[match] = 2;
            finished = finished + 1;
          end else begin
            batch_state[match] = 0;
          end
        end else begin
          if (reply.status == ST_REFUSED) batch_refusals = batch_refusals + 1;
          batch_reply[match] = reply;
          batch_state[match] = 2;
          finished = finished + 1;
        end
      end

      // Give up on lost packets
      for (int i = batch_low; i < total && ring_cycle % 16 == 0; i++) begin
        if (batch_state[i] == 1 && ring_cycle - batch_sent[i] > batch_lost_after) begin
          fail($sformatf("%s: no reply at ring_out for %s", what, packet_text(batch_request[i])));
          batch_reply[i].status = ST_LOST;
          batch_state[i] = 2;
          finished = finished + 1;
        end
      end
      while (batch_low < total && batch_state[batch_low] == 2) batch_low = batch_low + 1;

      // Send the next packet: first those never sent, then those refused
      if (ring_tx_queue.size() == 0 && finished < total) begin
        chosen = choose_packet(last_issue);
        if (chosen >= 0) begin
          push_packet(batch_request[chosen], (batch_tries[chosen] == 0) ? batch_gap : batch_retry_gap);
          batch_state[chosen] = 1;
          batch_sent[chosen] = ring_cycle;
          last_issue[node_of(batch_request[chosen])] = ring_cycle;
        end
      end

      if (ring_cycle - started > 200000 + 2000 * longint'(total)) begin
        fail($sformatf("%s: batch of %0d packets did not finish", what, total));
        break;
      end
    end
  endtask

  // Register ring: single accesses

  task automatic ring_access(input logic [7:0] hop, input logic [7:0] op, input logic [15:0] addr,
                             input logic [31:0] data, input bit resend, output packet_t reply);
    int index;
    batch_clear();
    batch_defaults();
    batch_resend = resend;
    index = batch_add(hop, op, addr, data);
    ring_run_batch($sformatf("hop %0d addr %04h", hop, addr));
    reply = batch_reply[index];
  endtask

  // Read with resend on refusal; the reply must be done with the expected data
  task automatic expect_read(input logic [7:0] hop, input logic [15:0] addr, input logic [31:0] expected,
                             input string what);
    packet_t reply;
    ring_access(hop, OP_READ, addr, 32'h0, 1, reply);
    if (reply.status != ST_DONE) begin
      fail($sformatf("%s: read of hop %0d addr %04h answered status %0h", what, hop, addr, reply.status));
    end else if (reply.data != expected) begin
      fail($sformatf("%s: read of hop %0d addr %04h returned %08h, expected %08h", what, hop, addr, reply.data, expected));
    end
  endtask

  task automatic read_value(input logic [7:0] hop, input logic [15:0] addr, output logic [31:0] value,
                            input string what);
    packet_t reply;
    ring_access(hop, OP_READ, addr, 32'h0, 1, reply);
    if (reply.status != ST_DONE) begin
      fail($sformatf("%s: read of hop %0d addr %04h answered status %0h", what, hop, addr, reply.status));
    end
    value = reply.data;
  endtask

  // Single packet without resend; the status must be the expected one
  task automatic expect_status(input logic [7:0] hop, input logic [7:0] op, input logic [15:0] addr,
                               input logic [31:0] data, input logic [7:0] expected, input string what);
    packet_t reply;
    ring_access(hop, op, addr, data, 0, reply);
    if (reply.status != expected) begin
      fail($sformatf("%s: %s answered status %0h, expected %0h", what, packet_text(make_packet(hop, op, addr, data)),
                     reply.status, expected));
    end
    if (!(op == OP_READ && reply.status == ST_DONE) && reply.data != data) begin
      fail($sformatf("%s: data bytes changed from %08h to %08h", what, data, reply.data));
    end
  endtask

  // Write with resend on refusal; must end done
  task automatic write_reg(input logic [7:0] hop, input logic [15:0] addr, input logic [31:0] data, input string what);
    packet_t reply;
    ring_access(hop, OP_WRITE, addr, data, 1, reply);
    if (reply.status != ST_DONE) begin
      fail($sformatf("%s: write of %08h to hop %0d addr %04h answered status %0h", what, data, hop, addr, reply.status));
    end
  endtask

  task automatic set_gain(input logic [15:0] gain);
    model_gain_known = 0;
    write_reg(0, REG_GAIN, {16'h0, gain}, "gain");
    model_gain = gain;
    model_gain_known = 1;
  endtask

  // Read the eight counters through a snapshot and compare
  task automatic check_counters(input logic [31:0] expected[0:7], input string what);
    logic [31:0] value;
    write_reg(0, REG_SNAPSHOT, 32'h1, {what, " snapshot"});
    batch_clear();
    batch_defaults();
    for (int k = 0; k < 4; k++) void'(batch_add(0, OP_READ, REG_PEAK_COUNT + 16'(k), 32'h0));
    for (int k = 0; k < 4; k++) void'(batch_add(0, OP_READ, REG_OVERFLOW_COUNT + 16'(k), 32'h0));
    ring_run_batch({what, " counters"});
    for (int k = 0; k < 8; k++) begin
      value = batch_reply[k].data;
      if (batch_reply[k].status != ST_DONE) begin
        fail($sformatf("%s: counter read %04h answered status %0h", what, batch_request[k].addr, batch_reply[k].status));
      end else if (value != expected[k]) begin
        fail($sformatf("%s: %s_COUNT of stage %0d is %0d, expected %0d", what, (k < 4) ? "PEAK" : "OVERFLOW", k % 4,
                       value, expected[k]));
      end
    end
    note($sformatf("%s: peaks %0d %0d %0d %0d, overflows %0d %0d %0d %0d", what, batch_reply[0].data,
                   batch_reply[1].data, batch_reply[2].data, batch_reply[3].data, batch_reply[4].data,
                   batch_reply[5].data, batch_reply[6].data, batch_reply[7].data));
  endtask

  // Wait until every slot driven so far has left smp_out_* and been checked
  task automatic drain_chain();
    wait_queue_empty();
    wait_clk(CHAIN_LATENCY + 8);
  endtask

  // Common start: both resets, then the latency marker through the unconfigured chain

  task automatic initial_reset();
    set_rst_n(1'b0);
    set_ring_rst_n(1'b0);
    wait_clk(2);
    checks_on = 1;
    ring_monitor_on = 1;
    wait_clk(6);
    wait_ring(2);
    set_rst_n(1'b1);
    set_ring_rst_n(1'b1);
    wait_clk_live();
    wait_ring_live();
  endtask

  task automatic measure_chain_latency();
    logic [32:0] marker;
    marker = {1'b1, 16'h1357, 16'($urandom_range(1, 30000))};
    wait_queue_empty();
    marker_value = marker;
    marker_output = passthrough(marker);
    marker_drive_cycle = -1;
    marker_armed = 1;
    chain_latency = -1;
    push_passthrough(marker);
    wait_clk(CHAIN_LATENCY + 16);
    if (chain_latency < 0) begin
      fail("latency marker never reached smp_out");
    end else begin
      note($sformatf("chain latency %0d cycles, observation bus %0d cycles", chain_latency, obs_latency));
      if (chain_latency != CHAIN_LATENCY) fail($sformatf("chain latency %0d, expected %0d", chain_latency, CHAIN_LATENCY));
    end
  endtask

  task automatic start_run();
    // Drive both resets high for a moment first, so that they fall with an edge from any start state
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    background_valid_pct = 0;
    initial_reset();
    note("reset done");
    measure_chain_latency();
  endtask

  // A later case of the same run starts from both resets again once the chain and the ring are quiet.
  // The pins go through set_rst_n and set_ring_rst_n here, since the clocks are running.
  task automatic restart_run();
    background_valid_pct = 0;
    drain_chain();
    while (ring_tx_queue.size() > 0) wait_ring(1);
    wait_ring(4);
    initial_reset();
    note("reset done");
    measure_chain_latency();
  endtask

  // Scan inputs toggle in function mode and must change nothing
  always @(negedge clk) begin : drive_scan
    if (!scan_en) scan_in = 18'($urandom);
  end

  // Watchdog

  initial begin : watchdog
    #1;
    while ($realtime < watchdog_ns) #1000.0;
    fail($sformatf("watchdog: run still going after %0.0f us", watchdog_ns / 1000.0));
    finish_run();
  end

  task automatic finish_run();
    if (chain_latency >= 0) $display("FIGURE chain_latency_cycles %0d", chain_latency);
    if (obs_latency >= 0) $display("FIGURE obs_latency_cycles %0d", obs_latency);
    if (chain_latency < 0) fail("chain latency not measured");
    if (obs_latency != OBS_LATENCY) fail($sformatf("observation latency %0d, expected %0d", obs_latency, OBS_LATENCY));
    if (!run_complete) fail("run did not complete");
    if (chain_mismatches > 12) $display("BENCH FAIL: %s: %0d smp_out mismatches in all", test_name, chain_mismatches);
    if (error_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %s: %0d failures", test_name, error_count);
      $error("%s failed", test_name);
      $finish;
    end
  endtask

`include "cfr_top_tb_tests.svh"

  // Split the test list of a run at its commas
  function automatic void split_tests(input string list, output string names[$]);
    int start;
    names.delete();
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  function automatic bit is_vector_case(input string name);
    case (name)
      "workload", "thresholds", "c51", "c255", "gain_clip", "saturation", "octaves", "regrant", "zero_16650",
      "zero_11500", "same_threshold":
        return 1;
      default:
        return 0;
    endcase
  endfunction

  // A run takes one test, or several vector cases in turn, each from a fresh reset
  initial begin : main
    string run_tests;
    string tests[$];
    if (!$value$plusargs("test=%s", run_tests)) run_tests = "workload";
    void'($value$plusargs("cases=%s", cases_dir));
    split_tests(run_tests, tests);
    test_name = tests[0];
    note($sformatf("clk period %0.3f ns, ring_clk period %0.3f ns", clk_period_ns, ring_period_ns));
    foreach (tests[t]) begin
      test_name = tests[t];
      run_complete = 0;
      case_fail_base = fail_calls;
      if (t > 0 && !(is_vector_case(test_name) && is_vector_case(tests[0]))) begin
        fail($sformatf("%s cannot share a run with %s, since only vector cases follow one another", test_name,
                       tests[0]));
        break;
      end
      if (t > 0) watchdog_ns = $realtime + 2.0e6;
      case (test_name)
        "regs":       run_regs();
        "posted":     run_posted();
        "reset_clk":  run_reset_clk();
        "reset_ring": run_reset_ring();
        "reset_both": run_reset_both();
        default: begin
          if (is_vector_case(test_name)) run_vectors(test_name, test_name == "workload", t == 0);
          else fail($sformatf("unknown test %s", test_name));
        end
      endcase
      if (!run_complete) break;
    end
    test_name = run_tests;
    finish_run();
  end

endmodule
