// Side-by-side bench machinery

  typedef struct packed {
    logic [7:0]  hop;
    logic [7:0]  op;
    logic [15:0] addr;
    logic [31:0] data;
    logic [7:0]  status;
  } packet_t;

  localparam logic [7:0] OP_READ = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] ST_DONE = 8'h01;
  localparam logic [7:0] ST_REFUSED = 8'h02;

  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_THRESH = 16'h0001;
  localparam logic [15:0] REG_WINDOW = 16'h0002;
  localparam logic [15:0] REG_HALFLEN = 16'h0003;
  localparam logic [15:0] REG_TABLE = 16'h1000;

  localparam int OFFSETS = 17;
  localparam int MAX_PRINTED = 20;
  localparam int WORKLOAD_SLOTS = 262144;
  localparam int WORKLOAD_WRITES = 16384;

  // Run settings

  int unsigned seed = 1;
  longint      cycles_target = 100000;
  string       cases_dir = "tests/cases";
  bit          workload_on = 1;
  int          trials_per_batch = OFFSETS;

  bit checks_on = 0;

  // Counts for the summary

  longint clk_cycle = 0;
  longint ring_cycle = 0;
  longint mismatches = 0;
  longint compared_clk = 0;
  longint compared_ring = 0;
  longint packets_sent = 0;
  longint replies[0:3];
  longint writes_done = 0;
  longint thresh_writes_done = 0;
  longint table_writes_done = 0;
  longint table_reads_done = 0;
  longint threshold_loads = 0;
  longint posted_applies = 0;
  longint enable_offset[0:OFFSETS-1];
  longint enable_offset_stage[0:STAGES-1][0:OFFSETS-1];
  longint peaks = 0;
  longint overflows = 0;
  longint resets_clk = 0;
  longint resets_ring = 0;
  longint resets_both = 0;
  longint trials = 0;
  longint workload_slots = 0;
  longint partial_packets = 0;

  initial begin
    for (int i = 0; i < 4; i++) replies[i] = 0;
    for (int d = 0; d < OFFSETS; d++) begin
      enable_offset[d] = 0;
      for (int s = 0; s < STAGES; s++) enable_offset_stage[s][d] = 0;
    end
  end

  function automatic void note(input string message);
    $display("[%0d] %s", clk_cycle, message);
  endfunction

  function automatic void bench_fail(input string message);
    $display("SIDEBYSIDE FAIL: %s (clk cycle %0d)", message, clk_cycle);
    $finish;
  endfunction

  // Report one port that differs
  function automatic void mismatch(input string domain, input longint cycle, input string port,
                                   input logic [71:0] mainline, input logic [71:0] release_value);
    mismatches = mismatches + 1;
    if (mismatches <= MAX_PRINTED) begin
      $display("MISMATCH %s cycle %0d port %s: revised %0h, release 2.0 %0h", domain, cycle, port, mainline,
               release_value);
    end
  endfunction

  // Clocks
  // Both come from one process, so that a ring_clk edge never meets a clk edge. Locked, ring_clk is
  // exactly 2.5 clk periods with its rising edge 1.017 ns after a clk edge, so that a ring packet
  // started an even number of ring cycles after the lock crosses in the same clk cycle every time.

  localparam longint CLK_HALF_PS = 4069;
  localparam longint CLK_PERIOD_PS = 2 * CLK_HALF_PS;
  localparam longint RING_HALF_PS = 10000;
  localparam longint LOCK_DELAY_PS = 1017;
  localparam longint LOCK_HIGH_PS = 10172;
  localparam longint LOCK_LOW_PS = 10173;

  logic   clk = 1'b0;
  logic   ring_clk = 1'b0;
  bit     ring_lock_request = 0;
  bit     ring_locked = 0;
  longint ring_lock_cycle = 0;

  function automatic longint clear_of_clk(input longint time_ps);
    longint result;
    result = time_ps;
    while ((result % CLK_HALF_PS) < 300 || (result % CLK_HALF_PS) > CLK_HALF_PS - 300) result = result + 100;
    return result;
  endfunction

  initial begin : clock_generator
    longint now_ps;
    longint next_clk_ps;
    longint next_ring_ps;
    longint first_rise_ps;
    now_ps = 0;
    next_clk_ps = CLK_HALF_PS;
    next_ring_ps = 3100;
    forever begin
      if (next_clk_ps < next_ring_ps) begin
        #(real'(next_clk_ps - now_ps) / 1000.0);
        now_ps = next_clk_ps;
        clk = ~clk;
        next_clk_ps = next_clk_ps + CLK_HALF_PS;
      end else begin
        #(real'(next_ring_ps - now_ps) / 1000.0);
        now_ps = next_ring_ps;
        ring_clk = ~ring_clk;
        if (ring_clk) begin
          next_ring_ps = ring_locked ? now_ps + LOCK_HIGH_PS : clear_of_clk(now_ps + RING_HALF_PS);
        end else if (ring_lock_request && !ring_locked) begin
          // Rise next just after the first clk rise a half period on
          first_rise_ps = now_ps + RING_HALF_PS - CLK_HALF_PS;
          first_rise_ps = CLK_HALF_PS + ((first_rise_ps + CLK_PERIOD_PS - 1) / CLK_PERIOD_PS) * CLK_PERIOD_PS;
          next_ring_ps = first_rise_ps + LOCK_DELAY_PS;
          ring_locked = 1;
        end else if (!ring_lock_request && ring_locked) begin
          ring_locked = 0;
          next_ring_ps = clear_of_clk(now_ps + RING_HALF_PS);
        end else begin
          next_ring_ps = ring_locked ? now_ps + LOCK_LOW_PS : clear_of_clk(now_ps + RING_HALF_PS);
        end
      end
    end
  end

  always @(posedge clk) clk_cycle <= clk_cycle + 1;
  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  task automatic wait_clk(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_ring(input int cycles);
    repeat (cycles) @(negedge ring_clk);
  endtask

  task automatic lock_ring_clk();
    ring_lock_request = 1;
    while (!ring_locked) wait_ring(1);
    wait_ring(2);
    ring_lock_cycle = ring_cycle;
  endtask

  task automatic unlock_ring_clk();
    ring_lock_request = 0;
    while (ring_locked) wait_ring(1);
    wait_ring(1);
  endtask

  // Wait for a falling ring_clk edge an even number of cycles after the lock
  task automatic wait_ring_even();
    wait_ring(1);
    if ((ring_cycle - ring_lock_cycle) % 2 != 0) wait_ring(1);
  endtask

  // Random numbers
  // Every draw comes from the bench's own generator, seeded from +seed, so that a run repeats exactly.

  int unsigned random_state = 1;

  function automatic int unsigned draw();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int draw_range(input int low, input int high);
    return low + int'(draw() % int'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(draw() % 100) < percent;
  endfunction

  // Sample stimulus
  // Every slot is driven after a falling clk edge. The random mode switches between kinds of traffic
  // at random; the trial mode keeps slots under the old threshold until the stage is disabled and then
  // sends a band between the old and new thresholds; the queue mode plays queued slots.

  localparam int MODE_RANDOM = 0;
  localparam int MODE_TRIAL = 1;
  localparam int MODE_QUEUE = 2;
  localparam int MODE_QUIET = 3;

  localparam int KIND_NOISE = 0;
  localparam int KIND_BURST = 1;
  localparam int KIND_QUIET = 2;
  localparam int KIND_EMPTY = 3;
  localparam int KIND_DENSE = 4;
  localparam int KIND_NEAR = 5;

  int          sample_mode = MODE_QUIET;
  int          traffic_kind = KIND_NOISE;
  longint      kind_until = 0;
  int          empty_percent = 10;
  int          burst_spacing = 8;
  logic [32:0] smp_queue[$];
  int          trial_low = 1000;
  int          trial_high = 2000;
  int          trial_quiet = 1000;
  int          trial_window = 1;
  int          trial_cap = 40000;
  int          trial_phase = 0;
  bit          trial_band = 0;
  longint      peak_drive_cycle = -1;
  logic [32:0] peak_value = '0;
  longint      peak_driven_at = -1;

  function automatic logic [15:0] clamp16(input int value);
    if (value > 32767) return 16'sd32767;
    if (value < -32768) return 16'h8000;
    return value[15:0];
  endfunction

  // A valid slot of the given magnitude at a random angle
  function automatic logic [32:0] slot_of(input int magnitude);
    real angle;
    int  value_i;
    int  value_q;
    angle = real'(draw() % 62832) / 10000.0;
    value_i = int'($rtoi(real'(magnitude) * $cos(angle)));
    value_q = int'($rtoi(real'(magnitude) * $sin(angle)));
    return {1'b1, clamp16(value_i), clamp16(value_q)};
  endfunction

  function automatic logic [32:0] empty_slot();
    return {1'b0, 16'(draw()), 16'(draw())};
  endfunction

  // A magnitude around one of the thresholds in force
  function automatic int random_magnitude();
    int reference;
    int pick;
    pick = draw_range(0, STAGES + (TOP_LEVEL ? 1 : 0) - 1);
    reference = (pick < STAGES) ? int'(probe_thresh[pick]) : int'(probe_clip_thresh);
    if (reference >= 32767 || reference < 100) reference = draw_range(4000, 20000);
    case (draw_range(0, 39))
      0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 22, 23:
        return draw_range(0, reference * 9 / 10);
      24, 25, 26, 27, 28, 29: return draw_range(reference * 8 / 10, reference * 12 / 10);
      30, 31, 32: return draw_range(reference, 32767);
      33, 34: return draw_range(reference - 4, reference + 4);
      35: return 32767 + draw_range(0, 12000);
      default: return draw_range(0, 300);
    endcase
  endfunction

  function automatic void new_traffic_kind();
    traffic_kind = draw_range(0, 9);
    if (traffic_kind > KIND_NEAR) traffic_kind = KIND_NOISE;
    kind_until = clk_cycle + draw_range(50, 2500);
    empty_percent = chance(30) ? 0 : draw_range(1, 60);
    burst_spacing = draw_range(2, 40);
  endfunction

  function automatic logic [32:0] random_slot();
    if (clk_cycle >= kind_until) new_traffic_kind();
    case (traffic_kind)
      KIND_EMPTY: return empty_slot();
      KIND_QUIET: return chance(empty_percent) ? empty_slot() : slot_of(draw_range(0, 3000));
      KIND_BURST: begin
        if (clk_cycle % burst_spacing == 0) return slot_of(random_magnitude() + draw_range(0, 8000));
        return chance(empty_percent) ? empty_slot() : slot_of(draw_range(0, 2000));
      end
      KIND_DENSE: return slot_of(draw_range(8000, 36000));
      KIND_NEAR: return chance(empty_percent) ? empty_slot() : slot_of(random_magnitude());
      default: return chance(empty_percent) ? empty_slot() : slot_of(random_magnitude());
    endcase
  endfunction

  // Trial slots: under the old threshold, then a band between the thresholds with one high slot in
  // every window, at a random phase
  function automatic logic [32:0] trial_slot();
    int magnitude;
    if (clk_cycle == peak_drive_cycle) begin
      peak_driven_at = clk_cycle;
      return peak_value;
    end
    if (!trial_band) return chance(10) ? empty_slot() : slot_of(draw_range(0, trial_quiet));
    trial_phase = trial_phase + 1;
    if (trial_phase > trial_window) begin
      trial_phase = 0;
      if (chance(15)) trial_phase = draw_range(0, trial_window);
      magnitude = chance(10) ? draw_range(trial_high, trial_high + 3000) : draw_range(trial_low, trial_high);
      return slot_of((magnitude < trial_cap) ? magnitude : trial_cap);
    end
    return chance(5) ? empty_slot() : slot_of(draw_range(0, trial_low / 2));
  endfunction

  function automatic logic [32:0] next_slot();
    case (sample_mode)
      MODE_RANDOM: return random_slot();
      MODE_TRIAL: return trial_slot();
      MODE_QUEUE: begin
        if (smp_queue.size() > 0) return smp_queue.pop_front();
        return empty_slot();
      end
      default: return chance(20) ? empty_slot() : slot_of(draw_range(0, 2000));
    endcase
  endfunction

  // Observation bus: a 64-bit LFSR and the cycle count
  logic [63:0] obs_lfsr = 64'h9e37_79b9_7f4a_7c15;

  // Register ring: byte driver
  // Bytes are queued as {valid, first, data} and driven after a falling ring_clk edge. Between queued
  // bytes, and when random traffic is on, the driver makes its own.

  logic [9:0] ring_tx_queue[$];
  bit         ring_random_on = 0;
  int         random_gap_max = 60;

  function automatic void push_idle(input int cycles);
    for (int i = 0; i < cycles; i++) ring_tx_queue.push_back({2'b00, 8'(draw())});
  endfunction

  function automatic void push_packet(input packet_t packet, input int gap);
    logic [71:0] bytes;
    bytes = {packet.hop, packet.op, packet.addr, packet.data, 8'h00};
    for (int i = 8; i >= 0; i--) ring_tx_queue.push_back({1'b1, (i == 8), bytes[i*8 +: 8]});
    packets_sent = packets_sent + 1;
    push_idle(gap);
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

  // A threshold value: mostly in the working band, sometimes at or beyond the limits
  function automatic logic [31:0] random_threshold();
    case (draw_range(0, 19))
      0: return 32'd1;
      1: return 32'd32767;
      2: return 32'd0;
      3: return 32'd32768;
      4: return 32'h0001_0005;
      default: return 32'(draw_range(5000, 20000));
    endcase
  endfunction

  function automatic logic [31:0] random_halflen();
    case (draw_range(0, 9))
      0, 1: return 32'd51;
      2, 3: return 32'd255;
      4: return 32'(draw_range(0, 50));
      5: return 32'h100;
      default: return 32'(draw_range(51, 255));
    endcase
  endfunction

  function automatic logic [31:0] random_tap();
    case (draw_range(0, 3))
      0: return draw();
      1: return {16'(draw_range(-4000, 4000)), 16'(draw_range(-4000, 4000))};
      default: return {16'(draw_range(-16000, 16000)), 16'(draw_range(-16000, 16000))};
    endcase
  endfunction

  // A random packet for a stage's node
  function automatic packet_t random_stage_packet(input logic [7:0] hop);
    logic [7:0]  op;
    logic [15:0] addr;
    logic [31:0] data;
    op = chance(45) ? OP_READ : OP_WRITE;
    if (chance(3)) op = 8'(draw_range(2, 255));
    data = draw();
    case (draw_range(0, 19))
      0, 1, 2, 3, 4, 5: begin
        addr = REG_CTRL;
        data = {data[31:1], chance(70)};
        if (chance(50)) data[31:1] = '0;
      end
      6, 7, 8: begin
        addr = REG_THRESH;
        data = random_threshold();
      end
      9: begin
        addr = REG_WINDOW;
        data = chance(85) ? 32'(draw_range(1, 4)) : 32'(draw_range(0, 9));
      end
      10, 11: begin
        addr = REG_HALFLEN;
        data = random_halflen();
      end
      12, 13, 14, 15, 16, 17: begin
        addr = REG_TABLE + 16'(draw_range(0, 511));
        data = random_tap();
      end
      default: begin
        case (draw_range(0, 3))
          0: addr = 16'h0004;
          1: addr = 16'h0200;
          2: addr = 16'h1200;
          default: addr = 16'(draw());
        endcase
      end
    endcase
    return make_packet(hop, op, addr, data);
  endfunction

  function automatic void random_traffic();
    packet_t packet;
    int      cut;
    logic [71:0] bytes;
    if (chance(3)) begin
      // A stray byte outside a packet, or a packet cut short
      if (chance(50)) begin
        ring_tx_queue.push_back({2'b10, 8'(draw())});
      end else begin
        packet = random_packet();
        bytes = {packet.hop, packet.op, packet.addr, packet.data, 8'h00};
        cut = draw_range(1, 8);
        for (int i = 8; i > 8 - cut; i--) ring_tx_queue.push_back({1'b1, (i == 8), bytes[i*8 +: 8]});
        partial_packets = partial_packets + 1;
      end
      return;
    end
    packet = random_packet();
    if (chance(5)) begin
      // Idle cycles between the bytes of one packet
      bytes = {packet.hop, packet.op, packet.addr, packet.data, 8'h00};
      for (int i = 8; i >= 0; i--) begin
        ring_tx_queue.push_back({1'b1, (i == 8), bytes[i*8 +: 8]});
        if (chance(30)) push_idle(draw_range(1, 4));
      end
      packets_sent = packets_sent + 1;
      push_idle(draw_range(0, random_gap_max));
    end else begin
      push_packet(packet, chance(20) ? 0 : draw_range(0, random_gap_max));
    end
  endfunction

  // Register ring: monitor of the release's ring_out, which the comparison holds equal to the revision's
  // Replies are queued only while a task waits for them; every reply is counted.

  packet_t    reply_queue[$];
  bit         collect_replies = 0;
  bit         rx_in_packet = 0;
  int         rx_count = 0;
  logic [7:0] rx_bytes[0:8];

  function automatic void count_reply(input packet_t packet);
    replies[packet.status[1:0]] = replies[packet.status[1:0]] + 1;
    if (packet.status == ST_DONE && packet.op == OP_WRITE) begin
      writes_done = writes_done + 1;
      if (is_stage_hop(packet.hop + 8'(NODES)) && packet.addr == REG_THRESH) thresh_writes_done = thresh_writes_done + 1;
      if (is_stage_hop(packet.hop + 8'(NODES)) && packet.addr[15:9] == 7'b0001_000) begin
        table_writes_done = table_writes_done + 1;
      end
    end
    if (packet.status == ST_DONE && packet.op == OP_READ && is_stage_hop(packet.hop + 8'(NODES)) &&
        packet.addr[15:9] == 7'b0001_000) begin
      table_reads_done = table_reads_done + 1;
    end
  endfunction

  function automatic bit is_stage_hop(input logic [7:0] hop);
    return hop >= 8'(HOP_BASE) && hop < 8'(HOP_BASE + STAGES);
  endfunction

  function automatic void monitor_ring(input logic valid, input logic first, input logic [7:0] data,
                                       input logic in_reset);
    packet_t packet;
    if (in_reset || !valid) begin
      if (in_reset) rx_in_packet = 0;
      return;
    end
    if (first) begin
      rx_in_packet = 1;
      rx_count = 0;
    end
    if (!rx_in_packet) return;
    rx_bytes[rx_count] = data;
    rx_count = rx_count + 1;
    if (rx_count == 9) begin
      packet.hop = rx_bytes[0];
      packet.op = rx_bytes[1];
      packet.addr = {rx_bytes[2], rx_bytes[3]};
      packet.data = {rx_bytes[4], rx_bytes[5], rx_bytes[6], rx_bytes[7]};
      packet.status = rx_bytes[8];
      count_reply(packet);
      if (collect_replies) reply_queue.push_back(packet);
      rx_in_packet = 0;
    end
  endfunction

  function automatic bit reply_matches(input packet_t request, input packet_t reply);
    if (reply.hop != request.hop - 8'(NODES)) return 0;
    if (reply.op != request.op || reply.addr != request.addr) return 0;
    if (request.op == OP_READ && reply.status == ST_DONE) return 1;
    return reply.data == request.data;
  endfunction

  // Send one packet until it is answered other than refused; a lost packet is sent again
  task automatic send_reliable(input logic [7:0] hop, input logic [7:0] op, input logic [15:0] addr,
                               input logic [31:0] data, output packet_t reply);
    packet_t request;
    longint  sent;
    bit      answered;
    request = make_packet(hop, op, addr, data);
    for (int tries = 0; tries < 400; tries++) begin
      while (ring_tx_queue.size() > 0) wait_ring(1);
      reply_queue.delete();
      collect_replies = 1;
      push_packet(request, 2);
      sent = ring_cycle;
      answered = 0;
      while (!answered && ring_cycle - sent < 3000) begin
        wait_ring(1);
        while (reply_queue.size() > 0 && !answered) begin
          reply = reply_queue.pop_front();
          answered = reply_matches(request, reply);
        end
      end
      collect_replies = 0;
      if (answered && reply.status != ST_REFUSED) return;
      wait_ring(draw_range(5, 60));
    end
    bench_fail($sformatf("hop %0d op %0h addr %04h data %08h found no answer other than refused in 400 tries", hop, op,
                         addr, data));
  endtask

  task automatic write_reliable(input logic [7:0] hop, input logic [15:0] addr, input logic [31:0] data);
    packet_t reply;
    send_reliable(hop, OP_WRITE, addr, data, reply);
    if (reply.status != ST_DONE) begin
      bench_fail($sformatf("write of %08h to hop %0d addr %04h answered status %0h", data, hop, addr, reply.status));
    end
  endtask

  // Send a list of writes, several nodes at once and each node's in order, resending refused ones
  task automatic send_batch(input packet_t requests[$], input string what);
    int      next_index[0:7];
    int      outstanding[0:7];
    longint  sent_at[0:7];
    int      order[0:7][$];
    int      finished;
    int      node;
    packet_t reply;
    longint  started;
    for (int n = 0; n < 8; n++) begin
      next_index[n] = 0;
      outstanding[n] = -1;
      sent_at[n] = 0;
      order[n].delete();
    end
    foreach (requests[i]) order[(requests[i].hop < 8) ? requests[i].hop : 7].push_back(i);
    finished = 0;
    started = ring_cycle;
    reply_queue.delete();
    collect_replies = 1;
    while (finished < requests.size()) begin
      wait_ring(1);
      while (reply_queue.size() > 0) begin
        reply = reply_queue.pop_front();
        for (int n = 0; n < 8; n++) begin
          if (outstanding[n] >= 0 && reply_matches(requests[order[n][outstanding[n]]], reply)) begin
            if (reply.status == ST_REFUSED) begin
              next_index[n] = outstanding[n];
            end else begin
              finished = finished + 1;
            end
            outstanding[n] = -1;
            break;
          end
        end
      end
      for (int n = 0; n < 8; n++) begin
        if (outstanding[n] >= 0 && ring_cycle - sent_at[n] > 3000) begin
          next_index[n] = outstanding[n];
          outstanding[n] = -1;
        end
      end
      if (ring_tx_queue.size() == 0) begin
        for (int k = 0; k < 8; k++) begin
          node = int'((ring_cycle + longint'(k)) % 8);
          if (outstanding[node] < 0 && next_index[node] < order[node].size()) begin
            outstanding[node] = next_index[node];
            next_index[node] = next_index[node] + 1;
            sent_at[node] = ring_cycle;
            push_packet(requests[order[node][outstanding[node]]], 1);
            break;
          end
        end
      end
      if (ring_cycle - started > 100000 + 400 * longint'(requests.size())) begin
        for (int n = 0; n < 8; n++) begin
          if (next_index[n] < order[n].size() || outstanding[n] >= 0) begin
            note($sformatf("node %0d: next %0d of %0d, outstanding %0d: hop %0d addr %04h data %08h", n, next_index[n],
                           order[n].size(), outstanding[n], requests[order[n][(outstanding[n] >= 0) ? outstanding[n] : next_index[n]]].hop,
                           requests[order[n][(outstanding[n] >= 0) ? outstanding[n] : next_index[n]]].addr,
                           requests[order[n][(outstanding[n] >= 0) ? outstanding[n] : next_index[n]]].data));
          end
        end
        bench_fail($sformatf("%s: %0d of %0d writes finished", what, finished, requests.size()));
      end
    end
    collect_replies = 0;
    note($sformatf("%s: %0d packets answered", what, requests.size()));
  endtask

  // Wait until the ring has carried everything queued and its answers are back
  task automatic ring_quiet();
    ring_random_on = 0;
    while (ring_tx_queue.size() > 0) wait_ring(1);
    wait_ring(120);
  endtask

  // Stage probes
  // Posted writes and enables are timed in the release's stage registers, read at the falling clk edge.

  longint last_thresh_apply[0:STAGES-1];
  bit     apply_open[0:STAGES-1];
  longint enable_served_at[0:STAGES-1];
  longint apply_at[0:STAGES-1];

  initial begin
    for (int s = 0; s < STAGES; s++) begin
      last_thresh_apply[s] = -1000;
      apply_open[s] = 0;
      enable_served_at[s] = -1;
      apply_at[s] = -1;
    end
  end

  // Slots that meet an enabled arbiter at t14 with B and A formed from two values of T (t4 and t5 on the two sides of
  // a threshold load) and a power above the lower one, read from the release's registers: the window in which
  // release 2.0 can grant a peak with an error of two thresholds
  logic [15:0] thresh_history[0:STAGES-1][0:15];
  logic [30:0] power_history[0:STAGES-1][0:15];
  longint      window_slots = 0;
  longint      window_slots_above_both = 0;

  function automatic void watch_stages();
    int          offset;
    logic [15:0] thresh_b;
    logic [15:0] thresh_a;
    logic [30:0] power;
    longint      lower;
    longint      higher;
    for (int s = 0; s < STAGES; s++) begin
      thresh_history[s][int'(clk_cycle % 16)] = probe_thresh[s];
      power_history[s][int'(clk_cycle % 16)] = probe_power[s];
      if (probe_enable[s] && clk_cycle >= 16) begin
        thresh_b = thresh_history[s][int'((clk_cycle - 10) % 16)];
        thresh_a = thresh_history[s][int'((clk_cycle - 9) % 16)];
        power = power_history[s][int'((clk_cycle - 11) % 16)];
        lower = longint'((thresh_b < thresh_a) ? thresh_b : thresh_a);
        higher = longint'((thresh_b < thresh_a) ? thresh_a : thresh_b);
        if (thresh_b != thresh_a && longint'(power) > lower * lower) window_slots = window_slots + 1;
        if (thresh_b != thresh_a && longint'(power) > higher * higher) window_slots_above_both = window_slots_above_both + 1;
      end
      if (probe_apply[s]) posted_applies = posted_applies + 1;
      if (probe_thresh_apply[s]) begin
        threshold_loads = threshold_loads + 1;
        last_thresh_apply[s] = clk_cycle;
        apply_at[s] = clk_cycle;
        apply_open[s] = 1;
      end
      if (probe_enable_request[s]) begin
        enable_served_at[s] = clk_cycle;
        offset = int'(clk_cycle - last_thresh_apply[s]);
        if (apply_open[s] && offset < OFFSETS) begin
          enable_offset[offset] = enable_offset[offset] + 1;
          enable_offset_stage[s][offset] = enable_offset_stage[s][offset] + 1;
        end
        apply_open[s] = 0;
      end
      if (clk_cycle - last_thresh_apply[s] >= OFFSETS) apply_open[s] = 0;
      if (probe_peak[s]) peaks = peaks + 1;
      if (probe_overflow[s]) overflows = overflows + 1;
    end
  endfunction

  // Resets in mid-traffic

  task automatic pulse_clk_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    wait_clk(cycles);
    rst_n = 1'b1;
  endtask

  task automatic pulse_ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    wait_ring(cycles);
    ring_rst_n = 1'b1;
  endtask

  int reset_order[0:2] = '{0, 1, 2};
  int reset_count = 0;

  // Each kind once in every three resets, in a random order
  task automatic random_reset();
    int kind;
    int other;
    int swap;
    if (reset_count % 3 == 0) begin
      for (int i = 2; i > 0; i--) begin
        other = draw_range(0, i);
        swap = reset_order[i];
        reset_order[i] = reset_order[other];
        reset_order[other] = swap;
      end
    end
    kind = reset_order[reset_count % 3];
    reset_count = reset_count + 1;
    case (kind)
      0: note("reset: rst_n alone");
      1: note("reset: ring_rst_n alone");
      default: note("reset: rst_n and ring_rst_n");
    endcase
    case (kind)
      0: begin
        pulse_clk_reset(draw_range(4, 40));
        resets_clk = resets_clk + 1;
      end
      1: begin
        pulse_ring_reset(draw_range(4, 30));
        resets_ring = resets_ring + 1;
      end
      default: begin
        fork
          pulse_clk_reset(draw_range(4, 40));
          begin
            wait_clk(draw_range(0, 20));
            pulse_ring_reset(draw_range(4, 30));
          end
        join
        resets_both = resets_both + 1;
      end
    endcase
  endtask

  // Configuration of every stage: the centre of a pulse in the table, T, W, C, and enable

  function automatic logic [31:0] pulse_tap(input int tap, input int halflen);
    real distance;
    real value;
    distance = real'(tap - 255) / real'(halflen + 1);
    value = 0.9 * $cos(distance * 1.5708) * $cos(distance * 1.5708);
    if (tap - 255 != 0) value = value * $sin(real'(tap - 255) * 0.35) / (real'(tap - 255) * 0.35);
    return {16'($rtoi(value * 32767.0)), 16'($rtoi(value * 3000.0 * $sin(real'(tap) * 0.1)))};
  endfunction

  task automatic configure_stages(input bit with_table);
    packet_t requests[$];
    int      halflen;
    for (int s = 0; s < STAGES; s++) begin
      halflen = draw_range(0, 3) == 0 ? 255 : (chance(50) ? 51 : draw_range(51, 255));
      requests.push_back(make_packet(8'(HOP_BASE + s), OP_WRITE, REG_CTRL, 32'h0));
      if (with_table) begin
        for (int tap = 255 - 48; tap <= 255 + 48; tap++) begin
          requests.push_back(make_packet(8'(HOP_BASE + s), OP_WRITE, REG_TABLE + 16'(tap), pulse_tap(tap, 48)));
        end
      end
      requests.push_back(make_packet(8'(HOP_BASE + s), OP_WRITE, REG_THRESH, 32'(draw_range(7000, 16000))));
      requests.push_back(make_packet(8'(HOP_BASE + s), OP_WRITE, REG_WINDOW, 32'(draw_range(1, 4))));
      requests.push_back(make_packet(8'(HOP_BASE + s), OP_WRITE, REG_HALFLEN, 32'(halflen)));
      requests.push_back(make_packet(8'(HOP_BASE + s), OP_WRITE, REG_CTRL, 32'h1));
    end
    add_top_configuration(requests);
    send_batch(requests, with_table ? "configuration with tables" : "configuration");
  endtask

  // Enable timing trials
  // The ring runs locked. A peak above the old threshold is the stage's last grant, so its pulse
  // decides the cycle in which the posted threshold applies; the stage is then disabled, the new
  // threshold posted and the enable sent at fixed ring cycles. The peak's clk cycle is moved so that
  // the enable is served the wanted number of cycles after the apply, from the previous trial's
  // measured delays.

  localparam int TRIAL_DISABLE_AT = 20;
  localparam int TRIAL_SPACING = 26;

  longint serve_delay[0:STAGES-1];
  longint apply_delay[0:STAGES-1];
  bit     calibrated[0:STAGES-1];

  initial begin
    for (int s = 0; s < STAGES; s++) calibrated[s] = 0;
  end

  task automatic enable_trial(input int stage, input int offset);
    logic [7:0]  hop;
    int          old_thresh;
    int          new_thresh;
    int          halflen;
    int          lead;
    longint      start_cycle;
    longint      estimate_serve;
    longint      estimate_apply;
    longint      peak_cycle;
    packet_t     reply;
    hop = 8'(HOP_BASE + stage);

    // Set the old threshold, C and W, then enable
    old_thresh = draw_range(9000, 16000);
    new_thresh = chance(80) ? old_thresh - draw_range(200, 3000) : old_thresh + draw_range(200, 3000);
    halflen = chance(30) ? 51 : (chance(40) ? 255 : draw_range(51, 255));
    trial_window = draw_range(1, 4);
    sample_mode = MODE_TRIAL;
    trial_band = 0;
    trial_quiet = old_thresh * 7 / 10;
    write_reliable(hop, REG_CTRL, 32'h0);
    write_reliable(hop, REG_THRESH, 32'(old_thresh));
    write_reliable(hop, REG_WINDOW, 32'(trial_window));
    write_reliable(hop, REG_HALFLEN, 32'(halflen));
    send_reliable(hop, OP_WRITE, REG_CTRL, 32'h1, reply);
    while (reply.status != ST_DONE) send_reliable(hop, OP_WRITE, REG_CTRL, 32'h1, reply);
    wait_clk(700);

    // Place the peak and the three writes
    wait_ring_even();
    start_cycle = clk_cycle;
    lead = 700 + 281 * stage;
    push_idle(TRIAL_DISABLE_AT + lead * 2 / 5 - 1);
    push_packet(make_packet(hop, OP_WRITE, REG_CTRL, 32'h0), TRIAL_SPACING);
    push_packet(make_packet(hop, OP_WRITE, REG_THRESH, 32'(new_thresh)), TRIAL_SPACING);
    push_packet(make_packet(hop, OP_WRITE, REG_CTRL, 32'h1), 4);

    // Estimate the delays before a stage's first trial: the enable's bytes and crossing, and the peak's way to
    // the arbiter, its pulse and the apply
    estimate_serve = longint'((TRIAL_DISABLE_AT + lead * 2 / 5 + 2 * (9 + TRIAL_SPACING)) * 5 / 2 + 40 + 5 * stage);
    estimate_apply = longint'(STAGE_INPUT_DELAY + 281 * stage + 14 + 256 + halflen + 3);
    if (calibrated[stage]) begin
      estimate_serve = serve_delay[stage];
      estimate_apply = apply_delay[stage] + longint'(halflen);
    end
    peak_cycle = start_cycle + estimate_serve - estimate_apply - longint'(offset);
    if (peak_cycle <= clk_cycle + 2) begin
      note($sformatf("trial at stage %0d: the estimated peak cycle %0d has passed, so the peak goes now", stage,
                     peak_cycle));
      peak_cycle = clk_cycle + 3;
    end
    peak_value = slot_of(old_thresh * 13 / 10 + draw_range(0, 2000));
    peak_drive_cycle = peak_cycle;
    trial_low = (new_thresh < old_thresh ? new_thresh : old_thresh) - 300;
    trial_high = (new_thresh < old_thresh ? old_thresh : new_thresh) + 300;

    // Band slots from just after the peak, under the old threshold until the stage is disabled, and on
    // until a while after the enable has reached the stage
    enable_served_at[stage] = -1;
    apply_at[stage] = -1;
    peak_driven_at = -1;
    trial_cap = old_thresh - 1;
    while (peak_driven_at < 0 || clk_cycle < peak_driven_at + 30) wait_clk(1);
    trial_band = 1;
    while (probe_enable[stage]) wait_clk(1);
    trial_cap = 40000;
    while ((enable_served_at[stage] < 0 || apply_at[stage] < 0) && clk_cycle - start_cycle < 8000) wait_clk(1);
    wait_clk(STAGE_INPUT_DELAY + 281 * stage + draw_range(40, 200));
    trial_band = 0;
    peak_drive_cycle = -1;
    ring_quiet();

    // Learn the delays of this stage and C from what happened
    if (enable_served_at[stage] < 0 || apply_at[stage] < 0 || peak_driven_at < 0) begin
      bench_fail($sformatf("trial at stage %0d: enable served at %0d, apply at %0d, peak at %0d", stage,
                           enable_served_at[stage], apply_at[stage], peak_driven_at));
    end
    serve_delay[stage] = enable_served_at[stage] - start_cycle;
    apply_delay[stage] = apply_at[stage] - peak_driven_at - longint'(halflen);
    calibrated[stage] = 1;
    trials = trials + 1;
    note($sformatf("trial at stage %0d: T %0d to %0d, C %0d, W %0d, wanted offset %0d, got %0d", stage, old_thresh,
                   new_thresh, halflen, trial_window, offset, enable_served_at[stage] - apply_at[stage]));
    sample_mode = MODE_QUIET;
  endtask

  // Read back a few taps of a disabled stage, resending while its last pulses finish
  task automatic read_table(input logic [7:0] hop, input int count);
    packet_t reply;
    for (int i = 0; i < count; i++) begin
      send_reliable(hop, OP_READ, REG_TABLE + 16'(draw_range(0, 511)), 32'h0, reply);
      if (reply.status != ST_DONE) bench_fail($sformatf("table read at hop %0d answered status %0h", hop, reply.status));
    end
  endtask

  task automatic trial_batch(input int round);
    int stage;
    note("enable timing trials");
    sample_mode = MODE_QUIET;
    ring_quiet();
    lock_ring_clk();

    // Keep the other stages out of the way of each trial's peak, and the gain at unity so that the
    // trial's levels reach the stage as sent
    for (int s = 0; s < STAGES; s++) write_reliable(8'(HOP_BASE + s), REG_CTRL, 32'h0);
    if (TOP_LEVEL) write_reliable(8'd0, 16'h0002, 32'h4000);
    for (int i = 0; i < trials_per_batch; i++) begin
      stage = (i + round) % STAGES;
      if (!calibrated[stage]) enable_trial(stage, 8);
      enable_trial(stage, i % OFFSETS);
      write_reliable(8'(HOP_BASE + stage), REG_CTRL, 32'h0);
      read_table(8'(HOP_BASE + stage), draw_range(1, 4));
    end
    unlock_ring_clk();
  endtask

  // Random traffic with ring traffic, and resets in it

  task automatic random_phase(input longint cycles);
    longint stop;
    longint next_reset;
    note($sformatf("random traffic for %0d cycles", cycles));
    stop = clk_cycle + cycles;
    next_reset = clk_cycle + draw_range(500, 6000);
    sample_mode = MODE_RANDOM;
    kind_until = 0;
    ring_random_on = 1;
    while (clk_cycle < stop) begin
      wait_clk(1);
      if (clk_cycle >= next_reset) begin
        random_reset();
        next_reset = clk_cycle + draw_range(500, 8000);

        // Bring every stage back to work after a clk reset, which disables them
        if (draw_range(0, 1) == 0) begin
          ring_quiet();
          configure_stages(0);
          ring_random_on = 1;
        end
      end
    end
    ring_random_on = 0;
    sample_mode = MODE_QUIET;
    ring_quiet();
  endtask

  // The workload: its configuration writes, then its slots back to back

  logic [56:0] workload_cfg[0:WORKLOAD_WRITES-1];
  logic [33:0] workload_in[0:WORKLOAD_SLOTS-1];
  logic [32:0] workload_len[0:0];

  task automatic workload_phase();
    packet_t requests[$];
    int      slots;
    logic [7:0] hop;
    for (int i = 0; i < WORKLOAD_WRITES; i++) workload_cfg[i] = {1'b1, 56'd0};
    for (int i = 0; i < WORKLOAD_SLOTS; i++) workload_in[i] = {1'b1, 33'd0};
    workload_len[0] = {1'b1, 32'd0};
    $readmemh({cases_dir, "/workload.len"}, workload_len);
    $readmemh({cases_dir, "/workload.cfg"}, workload_cfg);
    $readmemh({cases_dir, "/workload.in"}, workload_in);
    if (workload_len[0][32]) bench_fail({cases_dir, "/workload.len is missing or empty"});
    slots = int'(workload_len[0][31:0]);
    if (slots < 1 || slots >= WORKLOAD_SLOTS || workload_in[slots-1][33] || !workload_in[slots][33]) begin
      bench_fail($sformatf("%s/workload.in does not hold %0d slots", cases_dir, slots));
    end
    for (int i = 0; i < WORKLOAD_WRITES && !workload_cfg[i][56]; i++) begin
      hop = workload_cfg[i][55:48];
      if (TOP_LEVEL) begin
        requests.push_back(make_packet(hop, OP_WRITE, workload_cfg[i][47:32], workload_cfg[i][31:0]));
      end else if (hop == 8'd1) begin
        requests.push_back(make_packet(8'd0, OP_WRITE, workload_cfg[i][47:32], workload_cfg[i][31:0]));
      end
    end
    if (requests.size() == 0) bench_fail({cases_dir, "/workload.cfg holds no write for this level"});
    note($sformatf("workload: %0d configuration writes, %0d slots", requests.size(), slots));
    sample_mode = MODE_QUIET;
    ring_quiet();

    // Disable every stage and the clipper first, so that the thresholds can be written
    for (int s = 0; s < STAGES; s++) requests.push_front(make_packet(8'(HOP_BASE + s), OP_WRITE, REG_CTRL, 32'h0));
    if (TOP_LEVEL) requests.push_front(make_packet(8'd0, OP_WRITE, 16'h0001, 32'h0));
    send_batch(requests, "workload configuration");
    wait_clk(8);
    for (int k = 0; k < slots; k++) smp_queue.push_back(workload_in[k][32:0]);
    sample_mode = MODE_QUEUE;
    while (smp_queue.size() > 0) wait_clk(1);
    workload_slots = workload_slots + longint'(slots);
    sample_mode = MODE_QUIET;
    wait_clk(CHAIN_LATENCY + 16);
  endtask

  // Start both designs from reset

  task automatic start_from_reset();
    // Drive both resets high for a moment first, so that they fall with an edge from any start state
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    wait_clk(1);
    checks_on = 1;
    wait_clk(12);
    wait_ring(6);
    @(negedge clk);

    // Load the start contents again before the reset ends. The allocators' SRAM address and controls have no reset,
    // so the first clk edges of the reset can write words from the random start state, which the tables, undefined
    // until software writes them, may hold at power-up anyway. At the top such a write can come at the second edge,
    // since a retimed reset that starts low acts only at the first.
    load_memories();
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_clk(12);
  endtask

  // The run: phases in turn until the cycle count is reached

  task automatic run_bench();
    int     round;
    longint phase_cycles;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycles_target));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("workload=%d", workload_on));
    void'($value$plusargs("trials=%d", trials_per_batch));
    random_state = (seed == 0) ? 32'h1234_5678 : seed * 32'h9e37_79b9 + 1;
    note($sformatf("%s: seed %0d, %0d cycles", LEVEL_NAME, seed, cycles_target));
    equalize_memories();
    start_from_reset();
    configure_stages(1);
    round = 0;
    if (workload_on) workload_phase();
    while (clk_cycle < cycles_target || round == 0) begin
      trial_batch(round);
      phase_cycles = cycles_target - clk_cycle;
      if (phase_cycles < 20000) phase_cycles = 20000;
      if (phase_cycles > 400000) phase_cycles = 400000;
      random_phase(phase_cycles);
      if (round % 2 == 1) configure_stages(1);
      round = round + 1;
    end
    sample_mode = MODE_QUIET;
    ring_quiet();
    wait_clk(CHAIN_LATENCY + 300);
    finish_bench();
  endtask

  task automatic finish_bench();
    string offsets;
    int    missing;
    offsets = "";
    missing = 0;
    for (int d = 0; d < OFFSETS; d++) begin
      offsets = {offsets, $sformatf(" %0d:%0d", d, enable_offset[d])};
      if (enable_offset[d] == 0) missing = missing + 1;
    end
    note($sformatf("enables after a threshold load, by cycles after the load's apply cycle:%s", offsets));
    for (int s = 0; s < STAGES; s++) begin
      offsets = "";
      for (int d = 0; d < OFFSETS; d++) offsets = {offsets, $sformatf(" %0d", enable_offset_stage[s][d])};
      note($sformatf("stage %0d offsets 0 to %0d:%s", s, OFFSETS - 1, offsets));
    end
    note($sformatf("replies: not executed %0d, done %0d, refused %0d, error %0d; %0d packets cut short", replies[0],
                   replies[1], replies[2], replies[3], partial_packets));
    note($sformatf("slots at an enabled arbiter with B and A from two thresholds: %0d above the lower, %0d above both",
                   window_slots, window_slots_above_both));
    if (mismatches > 0) begin
      $display("SIDEBYSIDE FAIL: %s: %0d port mismatches in %0d clk and %0d ring_clk cycles", LEVEL_NAME, mismatches,
               compared_clk, compared_ring);
    end else if (missing > 0) begin
      $display("SIDEBYSIDE FAIL: %s: %0d of the %0d enable offsets were never reached", LEVEL_NAME, missing, OFFSETS);
    end else if (resets_clk == 0 || resets_ring == 0 || resets_both == 0) begin
      $display("SIDEBYSIDE FAIL: %s: a kind of reset never happened (%0d rst_n alone, %0d ring_rst_n alone, %0d both)",
               LEVEL_NAME, resets_clk, resets_ring, resets_both);
    end else if (workload_on && workload_slots == 0) begin
      $display("SIDEBYSIDE FAIL: %s: the workload did not run", LEVEL_NAME);
    end else if (threshold_loads == 0 || table_reads_done == 0 || peaks == 0) begin
      $display("SIDEBYSIDE FAIL: %s: %0d threshold loads, %0d table reads, %0d peaks", LEVEL_NAME, threshold_loads,
               table_reads_done, peaks);
    end else if (compared_clk < cycles_target / 2) begin
      $display("SIDEBYSIDE FAIL: %s: only %0d clk cycles compared", LEVEL_NAME, compared_clk);
    end else begin
      $display("SIDEBYSIDE PASS %s seed %0d: %0d clk cycles, %0d ring_clk cycles, %0d packets, %0d ring writes done (%0d T, %0d table), %0d table reads, %0d threshold loads, %0d posted writes applied, %0d trials, enables at offsets 0-%0d:%s, %0d peaks, %0d overflows, %0d workload slots, resets: %0d rst_n alone, %0d ring_rst_n alone, %0d both, %0d slots in the window of two thresholds (%0d above both)",
               LEVEL_NAME, seed, compared_clk, compared_ring, packets_sent, writes_done, thresh_writes_done,
               table_writes_done, table_reads_done, threshold_loads, posted_applies, trials, OFFSETS - 1, offsets_text(),
               peaks, overflows, workload_slots, resets_clk, resets_ring, resets_both, window_slots, window_slots_above_both);
    end
    $finish;
  endtask

  function automatic string offsets_text();
    string text;
    text = "";
    for (int d = 0; d < OFFSETS; d++) text = {text, $sformatf(" %0d", enable_offset[d])};
    return text;
  endfunction

  // Clock-side and ring-side processes: compare every output, then drive the inputs

  always @(negedge clk) begin : clk_side
    logic [32:0] slot;
    if (checks_on) begin
      compare_outputs("clk", clk_cycle);
      compared_clk = compared_clk + 1;
      if (mismatches >= MAX_PRINTED) finish_bench();
    end
    watch_stages();
    slot = next_slot();
    smp_in_valid = slot[32];
    smp_in_i = slot[31:16];
    smp_in_q = slot[15:0];
    obs_lfsr = {obs_lfsr[62:0], obs_lfsr[63] ^ obs_lfsr[62] ^ obs_lfsr[60] ^ obs_lfsr[59]};
    obs_in = {clk_cycle[7:0], obs_lfsr};
    scan_in = SCAN_WIDTH'(draw());
  end

  always @(negedge ring_clk) begin : ring_side
    logic [9:0] byte_entry;
    if (checks_on) begin
      compare_outputs("ring_clk", ring_cycle);
      compared_ring = compared_ring + 1;
    end
    monitor_ring(release_ring_out_valid, release_ring_out_first, release_ring_out_data, !ring_rst_n);
    if (ring_tx_queue.size() == 0 && ring_random_on) random_traffic();
    if (ring_tx_queue.size() > 0) begin
      byte_entry = ring_tx_queue.pop_front();
      ring_in_valid = byte_entry[9];
      ring_in_first = byte_entry[8];
      ring_in_data = byte_entry[7:0];
    end else begin
      ring_in_valid = 1'b0;
      ring_in_first = 1'(draw());
      ring_in_data = 8'(draw());
    end
  end

  // Watchdog on wall-clock progress of simulated time
  initial begin : watchdog
    longint last_cycle;
    last_cycle = -1;
    forever begin
      #2000000;
      if (clk_cycle == last_cycle) bench_fail("clk stopped");
      last_cycle = clk_cycle;
    end
  end
