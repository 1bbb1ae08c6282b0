// Lowered threshold bench
`timescale 1ns/1ps

module lowered_t_tb;

  localparam int CHAIN_LATENCY = 1145;
  localparam int EXPECT_DEPTH = 2048;
  localparam int INPUT_DELAY = 6;
  localparam int GRANT_DELAY = 20;
  localparam int HALFLEN = 51;
  localparam int CENTRE_TAP = 255;
  localparam logic [15:0] CENTRE_WORD_I = 16'd32767;

  localparam logic [15:0] T_OLD = 16'd12000;
  localparam logic [15:0] T_NEW = 16'd10000;
  localparam logic [15:0] BUSY_I = 16'd20000;
  localparam logic [15:0] TEST_I = 16'd11000;

  localparam int FIRST_OFFSET = -8;
  localparam int LAST_OFFSET = 4;

  // Ring packets of a trial, in ring_clk cycles after its start
  localparam int DISABLE_AT = 30;
  localparam int THRESH_AT = 70;
  localparam int ENABLE_AT = 136;

  // Search ranges, in slots after a trial's first slot
  localparam int BUSY_LOW = 0;
  localparam int BUSY_HIGH = 80;
  localparam int PROBE_LOW = 250;
  localparam int PROBE_HIGH = 450;
  localparam int TRIAL_SLOTS = 520;

  localparam logic [7:0] OP_READ = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] ST_DONE = 8'h01;
  localparam logic [7:0] ST_REFUSED = 8'h02;
  localparam logic [7:0] ST_LOST = 8'hff;

  localparam logic [15:0] REG_SNAPSHOT = 16'h0004;
  localparam logic [15:0] REG_PEAK_COUNT = 16'h0010;
  localparam logic [15:0] REG_OVERFLOW_COUNT = 16'h0018;
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_THRESH = 16'h0001;
  localparam logic [15:0] REG_HALFLEN = 16'h0003;
  localparam logic [15:0] REG_TABLE = 16'h1000;

  typedef struct packed {
    logic [7:0]  hop;
    logic [7:0]  op;
    logic [15:0] addr;
    logic [31:0] data;
    logic [7:0]  status;
  } packet_t;

  typedef struct packed {
    logic        first;
    logic [1:0]  mode;
    logic [32:0] value;
    logic [32:0] expected;
  } slot_t;

  localparam logic [1:0] MODE_NONE = 2'd0;
  localparam logic [1:0] MODE_EXACT = 2'd1;
  localparam logic [1:0] MODE_CAPTURE = 2'd2;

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

  // Reporting

  int error_count = 0;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 40) $display("BENCH FAIL: %s (at %0.3f ns)", message, $realtime);
  endfunction

  function automatic void note(input string message);
    $display("[%9.3f us] %s", $realtime / 1000.0, message);
  endfunction

  // Clocks
  // ring_clk runs free at its own period until the trials, then is locked to exactly 2.5 clk periods with its
  // rising edges an eighth of a clk period after a clk edge. Trials that start an even number of ring cycles
  // apart then meet the same clk edges, so a packet sent at a fixed point of a trial crosses in a fixed clk cycle.

  real    clk_period_ns = 8.138;
  real    ring_period_ns = 20.0;
  longint clk_cycle = 0;
  longint ring_cycle = 0;
  bit     lock_request = 0;
  bit     ring_locked = 0;
  longint lock_cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk = 1'b0;
    forever begin
      #(clk_period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.1;
    forever begin
      if (!ring_clk && lock_request && !ring_locked) begin
        #(ring_period_ns / 2.0);
        @(posedge clk);
        #(clk_period_ns / 8.0);
        ring_locked = 1;
      end else if (ring_locked) begin
        #((ring_clk ? $floor(clk_period_ns * 1250.0) : $ceil(clk_period_ns * 1250.0)) / 1000.0);
      end else begin
        #(ring_period_ns / 2.0);
      end
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk) clk_cycle = clk_cycle + 1;
  always @(posedge ring_clk) ring_cycle = ring_cycle + 1;

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
    #0.5;
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
    #0.5;
  endtask

  // Error former and allocator arithmetic of the specification
  // t_b is the T that forms B = T m16 and t_a the T that forms A = T y0.

  function automatic logic [31:0] error_of(input logic [15:0] x_i, input logic [15:0] x_q, input logic [15:0] t_b,
                                           input logic [15:0] t_a);
    longint power;
    longint mantissa;
    longint index;
    longint y0;
    longint c3;
    longint a_scaled;
    longint d;
    longint k;
    longint ratio;
    longint factor;
    longint e_i;
    longint e_q;
    int     shift;
    power = longint'($signed(x_i)) * longint'($signed(x_i)) + longint'($signed(x_q)) * longint'($signed(x_q));
    shift = 15;
    for (int pair = 14; pair >= 0; pair--) begin
      if (((power >> (30 - 2 * pair)) & 3) != 0) shift = pair;
    end
    mantissa = ((power << (2 * shift)) >> 16) & 64'hffff;
    index = mantissa >> 10;
    y0 = 0;
    c3 = 0;
    if (index >= 16) begin
      y0 = longint'($floor(32768.0 / $sqrt((real'(index) + 0.5) / 64.0) + 0.5));
      c3 = (y0 * y0 * y0 + (64'sd1 << 30)) >> 31;
    end
    a_scaled = longint'(t_a) * y0;
    a_scaled = a_scaled + (a_scaled >> 1);
    d = ((longint'(t_b) * mantissa) >> 16) * c3;
    k = (a_scaled > d) ? a_scaled - d : 0;
    ratio = k >> (15 - shift);
    if (ratio > 65535) ratio = 65535;
    factor = 65536 - ratio;
    e_i = (longint'($signed(x_i)) * factor + 32768) >>> 16;
    e_q = (longint'($signed(x_q)) * factor + 32768) >>> 16;
    return {e_i[15:0], e_q[15:0]};
  endfunction

  function automatic logic [15:0] saturate(input longint value);
    if (value > 32767) return 16'sd32767;
    if (value < -32767) return -16'sd32767;
    return value[15:0];
  endfunction

  // Output of a granted peak: only the centre tap (32767, 0) is non-zero, so the peak's own output is x - p
  function automatic logic [32:0] cancelled(input logic [15:0] x_i, input logic [15:0] x_q, input logic [31:0] e);
    longint p_i;
    longint p_q;
    p_i = (longint'(CENTRE_WORD_I) * longint'($signed(e[31:16])) + 16384) >>> 15;
    p_q = (longint'(CENTRE_WORD_I) * longint'($signed(e[15:0])) + 16384) >>> 15;
    return {1'b1, saturate(longint'($signed(x_i)) - longint'(saturate(p_i))),
            saturate(longint'($signed(x_q)) - longint'(saturate(p_q)))};
  endfunction

  function automatic string slot_text(input logic [32:0] slot);
    return $sformatf("{valid %0d, I %0d, Q %0d}", slot[32], $signed(slot[31:16]), $signed(slot[15:0]));
  endfunction

  // Sample stream
  // Every slot is driven after a falling edge of clk and leaves smp_out_* CHAIN_LATENCY cycles later. Slots
  // outside a trial are valid zeros, so a stray product would show at the output.

  localparam logic [32:0] ZERO_SLOT = {1'b1, 32'd0};

  slot_t       slot_queue[$];
  logic [1:0]  expect_mode[0:EXPECT_DEPTH-1];
  logic [32:0] expect_value[0:EXPECT_DEPTH-1];
  bit          recording = 0;
  longint      trial_base = 0;
  logic [32:0] captured = '0;
  bit          capture_seen = 0;
  longint      compared = 0;

  initial begin
    for (int i = 0; i < EXPECT_DEPTH; i++) expect_mode[i] = MODE_NONE;
  end

  always @(negedge clk) begin : drive_sample
    slot_t  slot;
    int     index;
    slot.first = 1'b0;
    slot.mode = MODE_EXACT;
    slot.value = ZERO_SLOT;
    slot.expected = ZERO_SLOT;
    if (slot_queue.size() > 0) slot = slot_queue.pop_front();
    smp_in_valid = slot.value[32];
    smp_in_i = slot.value[31:16];
    smp_in_q = slot.value[15:0];
    if (slot.first) trial_base = clk_cycle;
    index = int'((clk_cycle + CHAIN_LATENCY) % EXPECT_DEPTH);
    expect_mode[index] = recording ? slot.mode : MODE_NONE;
    expect_value[index] = slot.expected;
  end

  always @(negedge clk) begin : check_output
    int          index;
    logic [32:0] got;
    index = int'(clk_cycle % EXPECT_DEPTH);
    got = {smp_out_valid, smp_out_i, smp_out_q};
    if (expect_mode[index] == MODE_EXACT) begin
      compared = compared + 1;
      if (got != expect_value[index]) begin
        fail($sformatf("smp_out at cycle %0d: expected %s, got %s", clk_cycle, slot_text(expect_value[index]),
                       slot_text(got)));
      end
    end else if (expect_mode[index] == MODE_CAPTURE) begin
      captured = got;
      capture_seen = 1;
    end
    expect_mode[index] = MODE_NONE;
  end

  always @(negedge clk) begin : drive_quiet
    obs_in = '0;
    scan_in = '0;
  end

  // Register ring

  logic [9:0] ring_tx_queue[$];
  packet_t    ring_rx_queue[$];
  logic [7:0] rx_bytes[0:8];
  int         rx_count = 0;
  bit         rx_in_packet = 0;

  always @(negedge ring_clk) begin : drive_ring
    logic [9:0] entry;
    entry = 10'd0;
    if (ring_tx_queue.size() > 0) entry = ring_tx_queue.pop_front();
    ring_in_valid = entry[9];
    ring_in_first = entry[8];
    ring_in_data = entry[7:0];
  end

  always @(negedge ring_clk) begin : monitor_ring
    packet_t packet;
    if (ring_rst_n && ring_out_valid) begin
      if (ring_out_first) begin
        rx_in_packet = 1;
        rx_count = 0;
      end
      if (rx_in_packet) begin
        rx_bytes[rx_count] = ring_out_data;
        rx_count = rx_count + 1;
        if (rx_count == 9) begin
          packet = {rx_bytes[0], rx_bytes[1], rx_bytes[2], rx_bytes[3], rx_bytes[4], rx_bytes[5], rx_bytes[6],
                    rx_bytes[7], rx_bytes[8]};
          ring_rx_queue.push_back(packet);
          rx_in_packet = 0;
        end
      end
    end
  end

  function automatic packet_t make_packet(input logic [7:0] hop, input logic [7:0] op, input logic [15:0] addr,
                                          input logic [31:0] data);
    return {hop, op, addr, data, 8'h00};
  endfunction

  function automatic void push_idle(input int cycles);
    for (int i = 0; i < cycles; i++) ring_tx_queue.push_back(10'd0);
  endfunction

  function automatic void push_packet(input packet_t packet);
    for (int i = 8; i >= 0; i--) ring_tx_queue.push_back({1'b1, (i == 8), packet[i*8 +: 8]});
  endfunction

  function automatic string packet_text(input packet_t packet);
    return $sformatf("{hop %0d, op %0h, addr %04h, data %08h, status %0h}", packet.hop, packet.op, packet.addr,
                     packet.data, packet.status);
  endfunction

  // Take the reply of a sent packet from the packets seen at ring_out_*
  task automatic wait_reply(input packet_t request, input int limit, output packet_t reply);
    longint started;
    bit     found;
    started = ring_cycle;
    found = 0;
    reply = request;
    reply.status = ST_LOST;
    while (!found && ring_cycle - started < limit) begin
      foreach (ring_rx_queue[i]) begin
        if (!found && ring_rx_queue[i].hop == request.hop - 8'd5 && ring_rx_queue[i].op == request.op
            && ring_rx_queue[i].addr == request.addr && (request.op == OP_READ || ring_rx_queue[i].data == request.data)) begin
          reply = ring_rx_queue[i];
          ring_rx_queue.delete(i);
          found = 1;
        end
      end
      if (!found) wait_ring(1);
    end
    if (!found) fail($sformatf("no reply at ring_out for %s", packet_text(request)));
  endtask

  task automatic ring_access(input logic [7:0] hop, input logic [7:0] op, input logic [15:0] addr,
                             input logic [31:0] data, output packet_t reply);
    packet_t request;
    request = make_packet(hop, op, addr, data);
    push_packet(request);
    wait_reply(request, 2000, reply);
  endtask

  // Write, sending a refused packet again
  task automatic write_reg(input logic [7:0] hop, input logic [15:0] addr, input logic [31:0] data,
                           input string what);
    packet_t reply;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_access(hop, OP_WRITE, addr, data, reply);
      if (reply.status != ST_REFUSED) break;
      wait_ring(16);
    end
    if (reply.status != ST_DONE) fail($sformatf("%s: write of %08h to hop %0d addr %04h answered %0h", what, data,
                                                hop, addr, reply.status));
  endtask

  task automatic read_reg(input logic [7:0] hop, input logic [15:0] addr, output logic [31:0] value,
                          input string what);
    packet_t reply;
    ring_access(hop, OP_READ, addr, 32'h0, reply);
    if (reply.status != ST_DONE) fail($sformatf("%s: read of hop %0d addr %04h answered %0h", what, hop, addr,
                                                reply.status));
    value = reply.data;
  endtask

  // Stage 0's event counters, through a snapshot
  longint peaks_expected = 0;

  task automatic check_counters(input string what);
    logic [31:0] peaks;
    logic [31:0] overflows;
    write_reg(0, REG_SNAPSHOT, 32'h1, what);
    read_reg(0, REG_PEAK_COUNT, peaks, what);
    read_reg(0, REG_OVERFLOW_COUNT, overflows, what);
    if (peaks != 32'(peaks_expected)) begin
      fail($sformatf("%s: PEAK_COUNT of stage 0 is %0d, expected %0d", what, peaks, peaks_expected));
      peaks_expected = longint'(peaks);
    end
    if (overflows != 32'd0) fail($sformatf("%s: OVERFLOW_COUNT of stage 0 is %0d, expected 0", what, overflows));
  endtask

  // Reset and configuration
  // Stage 0 gets C = 51 and a table whose only non-zero tap is the centre one; stages 1 to 3 and the clipper
  // stay disabled, and the gain stays at unity, so every output is stage 0's.

  task automatic reset_and_configure();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    wait_clk(8);
    wait_ring(4);
    #1.3;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    wait_clk(8);
    wait_ring(8);
    recording = 1;
    note("reset done");

    for (int tap = CENTRE_TAP - HALFLEN; tap <= CENTRE_TAP + HALFLEN; tap++) begin
      write_reg(1, REG_TABLE + 16'(tap), (tap == CENTRE_TAP) ? {CENTRE_WORD_I, 16'd0} : 32'd0, "table");
    end
    write_reg(1, REG_HALFLEN, 32'(HALFLEN), "C");
    write_reg(1, REG_THRESH, 32'(T_OLD), "T");
    write_reg(1, REG_CTRL, 32'h1, "enable");
    note($sformatf("stage 0: %0d taps written, C = %0d, T = %0d, enabled", 2 * HALFLEN + 1, HALFLEN, T_OLD));
  endtask

  task automatic lock_ring_clk();
    while (ring_tx_queue.size() > 0) wait_ring(1);
    lock_request = 1;
    while (!ring_locked) wait_ring(1);
    wait_ring(1);
    lock_cycle = ring_cycle;
    note($sformatf("ring_clk locked to 2.5 clk periods at ring cycle %0d", lock_cycle));
  endtask

  // Trial
  // Starts with stage 0 enabled at T_OLD and idle. A peak at busy_slot (if any) is granted and holds allocator 0.
  // The packets then disable the stage, post THRESH = posted, and write enable at fixed ring cycles. The probe
  // (if any) is compared exactly when probe_expect is given, else captured. The stage ends enabled at T_OLD.

  task automatic trial(input logic [15:0] posted, input int busy_slot, input int probe_slot, input logic [15:0] probe_i,
                       input bit probe_exact, input logic [32:0] probe_expect, output logic [7:0] enable_status,
                       output logic [32:0] probe_out);
    slot_t   slot;
    packet_t disable_packet;
    packet_t thresh_packet;
    packet_t enable_packet;
    packet_t reply;
    logic [31:0] busy_error;
    busy_error = error_of(BUSY_I, 16'd0, T_OLD, T_OLD);
    probe_out = '0;

    // Start an even number of ring cycles after the lock
    while (ring_tx_queue.size() > 0 || slot_queue.size() > 0) wait_ring(1);
    wait_ring(1);
    if ((ring_cycle - lock_cycle) % 2 != 0) wait_ring(1);

    // Queue the slots and the packets together, so that they keep the same distance in every trial
    for (int k = 0; k < TRIAL_SLOTS; k++) begin
      slot.first = (k == 0);
      slot.mode = MODE_EXACT;
      slot.value = ZERO_SLOT;
      slot.expected = ZERO_SLOT;
      if (k == busy_slot) begin
        slot.value = {1'b1, BUSY_I, 16'd0};
        slot.expected = cancelled(BUSY_I, 16'd0, busy_error);
      end
      if (k == probe_slot) begin
        slot.value = {1'b1, probe_i, 16'd0};
        slot.mode = probe_exact ? MODE_EXACT : MODE_CAPTURE;
        slot.expected = probe_expect;
      end
      slot_queue.push_back(slot);
    end
    capture_seen = 0;
    disable_packet = make_packet(1, OP_WRITE, REG_CTRL, 32'h0);
    thresh_packet = make_packet(1, OP_WRITE, REG_THRESH, 32'(posted));
    enable_packet = make_packet(1, OP_WRITE, REG_CTRL, 32'h1);
    push_idle(DISABLE_AT);
    push_packet(disable_packet);
    push_idle(THRESH_AT - DISABLE_AT - 9);
    push_packet(thresh_packet);
    push_idle(ENABLE_AT - THRESH_AT - 9);
    push_packet(enable_packet);
    if (busy_slot >= 0) peaks_expected = peaks_expected + 1;

    wait_reply(disable_packet, 1000, reply);
    if (reply.status != ST_DONE) fail($sformatf("trial: disable answered %0h", reply.status));
    wait_reply(thresh_packet, 1000, reply);
    if (reply.status != ST_DONE) fail($sformatf("trial: THRESH = %0d answered %0h", posted, reply.status));
    wait_reply(enable_packet, 1000, reply);
    enable_status = reply.status;
    if (enable_status != ST_DONE && enable_status != ST_REFUSED) fail($sformatf("trial: enable answered %0h",
                                                                              enable_status));

    // Return to enabled at T_OLD once every slot of the trial has passed the grant
    while (slot_queue.size() > 0) wait_clk(1);
    write_reg(1, REG_CTRL, 32'h0, "trial end: disable");
    write_reg(1, REG_THRESH, 32'(T_OLD), "trial end: T");
    write_reg(1, REG_CTRL, 32'h1, "trial end: enable");
    if (probe_slot >= 0 && !probe_exact) begin
      while (!capture_seen && clk_cycle < trial_base + probe_slot + CHAIN_LATENCY + 16) wait_clk(1);
      if (!capture_seen) fail("trial: the probe's output was not seen");
      probe_out = captured;
    end
  endtask

  // Search for the cycle in which the enable write is served
  // With THRESH posted at its old value the enable is never refused. A peak at probe slot k has its grant decided
  // at t14, k + GRANT_DELAY cycles after the trial's first slot, and is granted only if the stage is enabled then,
  // that is from the cycle after the enable write is served. The first granted slot therefore gives that cycle.

  task automatic find_enable_cycle(output int served);
    logic [7:0]  status;
    logic [32:0] output_slot;
    logic [32:0] granted_slot;
    logic [32:0] passed_slot;
    bit          granted[int];
    int          low;
    int          high;
    int          middle;
    granted_slot = cancelled(BUSY_I, 16'd0, error_of(BUSY_I, 16'd0, T_OLD, T_OLD));
    passed_slot = {1'b1, BUSY_I, 16'd0};
    low = PROBE_LOW;
    high = PROBE_HIGH;
    for (int step = 0; step < 12; step++) begin
      if (step == 0) middle = low;
      else if (step == 1) middle = high;
      else if (high - low <= 1) break;
      else middle = (low + high) / 2;
      trial(T_OLD, -1, middle, BUSY_I, 0, '0, status, output_slot);
      if (status != ST_DONE) fail($sformatf("enable search: the enable with nothing posted answered %0h", status));
      if (output_slot == granted_slot) begin
        granted[middle] = 1;
        peaks_expected = peaks_expected + 1;
      end else if (output_slot == passed_slot) begin
        granted[middle] = 0;
      end else begin
        fail($sformatf("enable search: peak at slot %0d left as %s, neither cancelled %s nor passed", middle,
                       slot_text(output_slot), slot_text(granted_slot)));
        granted[middle] = 0;
      end
      note($sformatf("enable search: peak at slot %0d %s", middle, granted[middle] ? "granted" : "not granted"));
      if (step == 0 && granted[middle]) fail("enable search: the lowest slot was already granted");
      if (step == 1 && !granted[middle]) fail("enable search: the highest slot was not granted");
      if (step >= 2) begin
        if (granted[middle]) high = middle;
        else low = middle;
      end
    end
    served = high + GRANT_DELAY - 1;
    note($sformatf("enable write served in cycle %0d of the trial (first granted peak at slot %0d)", served, high));
    check_counters("enable search");
  endtask

  // Search for the busy peak that makes the threshold load in the enable's own cycle
  // THRESH = T_NEW is posted while the busy peak's pulse runs and applies when the allocators go idle. The enable is
  // accepted only once no posted write waits, which is from the cycle w in which T_NEW is in force. Moving the peak
  // one slot later moves w one cycle later, so the last slot at which the enable is still accepted gives w equal to
  // the enable's cycle: the earliest enable that the register block allows.

  task automatic find_busy_slot(output int busy);
    logic [7:0]  status;
    logic [32:0] unused;
    bit          accepted[int];
    int          low;
    int          high;
    int          middle;
    low = BUSY_LOW;
    high = BUSY_HIGH;
    for (int step = 0; step < 12; step++) begin
      if (step == 0) middle = low;
      else if (step == 1) middle = high;
      else if (high - low <= 1) break;
      else middle = (low + high) / 2;
      trial(T_NEW, middle, -1, 16'd0, 1, '0, status, unused);
      accepted[middle] = (status == ST_DONE);
      note($sformatf("busy search: peak at slot %0d, enable %s", middle, accepted[middle] ? "accepted" : "refused"));
      if (step == 0 && !accepted[middle]) fail("busy search: the enable was refused with the earliest busy peak");
      if (step == 1 && accepted[middle]) fail("busy search: the enable was accepted with the latest busy peak");
      if (step >= 2) begin
        if (accepted[middle]) low = middle;
        else high = middle;
      end
    end
    busy = low;
    note($sformatf("busy search: the enable is accepted in the load cycle with the busy peak at slot %0d", busy));
    check_counters("busy search");
  endtask

  // One offset: the test sample's t0 is w + offset
  // The mainline qualifies the sample and forms B and A with T of its t4, so it is judged with T_NEW from offset -4
  // on and with T_OLD alone before. Releases 1.1 and 2.0 (+threshold_rule=mixed) flag it with T of its t5 and form
  // B with T of t4 and A with T of t5, so at offset -5 their error mixes both thresholds. Either way the sample keeps
  // its own e.
  task automatic run_offset(input int busy, input int load_cycle, input int offset);
    logic [7:0]  status;
    logic [32:0] unused;
    logic [15:0] t_b;
    logic [15:0] t_a;
    logic [31:0] error;
    logic [32:0] expected;
    bit          flagged;
    int          slot;
    int          distance;
    t_b = (offset + 4 >= 0) ? T_NEW : T_OLD;
    t_a = mixed_rule ? ((offset + 5 >= 0) ? T_NEW : T_OLD) : t_b;
    flagged = longint'(TEST_I) * longint'(TEST_I) > longint'(t_a) * longint'(t_a);
    error = error_of(TEST_I, 16'd0, t_b, t_a);
    expected = flagged ? cancelled(TEST_I, 16'd0, error) : {1'b1, TEST_I, 16'd0};
    slot = load_cycle + offset - INPUT_DELAY;
    if (flagged) peaks_expected = peaks_expected + 1;

    // Hold a peak at T_NEW to the circle, to within 2 LSB
    distance = int'($signed(expected[31:16])) - int'(T_NEW);
    if (flagged && t_b == T_NEW && (distance > 2 || distance < -2)) begin
      fail($sformatf("offset %0d: the expected output %s is not within 2 LSB of T = %0d", offset, slot_text(expected),
                     T_NEW));
    end

    trial(T_NEW, busy, slot, TEST_I, 1, expected, status, unused);
    if (status != ST_DONE) fail($sformatf("offset %0d: the enable was refused, so it was not served in w", offset));
    check_counters($sformatf("offset %0d", offset));
    note($sformatf("offset %0d: T at t1 %0d, B from %0d, A and threshold test from %0d: %s, e = (%0d, %0d), output %s",
                   offset, (offset + 1 >= 0) ? T_NEW : T_OLD, t_b, t_a, flagged ? "peak" : "no peak",
                   $signed(error[31:16]), $signed(error[15:0]), slot_text(expected)));
  endtask

  // Threshold rule: one T for every use (default), or release 2.0's mixed reads
  bit    mixed_rule = 0;
  string threshold_rule = "one";

  // Watchdog
  initial begin : watchdog
    #1.5e6;
    fail("watchdog: run still going after 1.5 ms");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    int          served;
    int          busy;
    logic [31:0] example;
    note($sformatf("clk period %0.3f ns", clk_period_ns));
    void'($value$plusargs("threshold_rule=%s", threshold_rule));
    mixed_rule = (threshold_rule == "mixed");
    if (threshold_rule != "one" && !mixed_rule) fail($sformatf("unknown threshold rule %s", threshold_rule));
    note($sformatf("threshold rule: %s", mixed_rule ? "mixed, B with T of t4, A and the threshold test with t5" :
                                                      "one, T of t4 for B, A and the threshold test"));
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = 8'h00;
    scan_in = '0;
    obs_in = '0;

    // Check the arithmetic against the specification's worked case
    example = error_of(16'd20000, 16'd0, 16'd10000, 16'd10000);
    if (example != {16'd10001, 16'd0}) fail($sformatf("model: e of (20000, 0) at T = 10000 is (%0d, %0d), not (10001, 0)",
                                                      $signed(example[31:16]), $signed(example[15:0])));

    reset_and_configure();
    lock_ring_clk();
    find_enable_cycle(served);
    find_busy_slot(busy);
    note($sformatf("T_NEW in force from cycle w = %0d of the trial, %0d cycles after the busy peak's t0", served,
                   served - busy - INPUT_DELAY));
    for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++) run_offset(busy, served, offset);

    // Let the last outputs arrive
    wait_clk(CHAIN_LATENCY + 16);
    note($sformatf("%0d output slots compared", compared));
    if (compared < 10000) fail($sformatf("only %0d output slots compared", compared));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", error_count);
    end
    $finish;
  end

endmodule
