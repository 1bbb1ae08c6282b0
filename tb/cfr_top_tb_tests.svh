// cfr_top testbench runs

  // Vector files

  logic [33:0] vector_in[0:MAX_SLOTS-1];
  logic [33:0] vector_out[0:MAX_SLOTS-1];
  logic [56:0] vector_cfg[0:MAX_CFG-1];
  logic [32:0] vector_count[0:7];
  logic [32:0] vector_len[0:0];
  logic [32:0] vector_writes[0:0];

  // Unwritten entries keep their top bit set, so short or missing files are seen
  task automatic load_vectors(input string name, output int slots, output int writes);
    string base;
    base = {cases_dir, "/", name};
    for (int i = 0; i < MAX_SLOTS; i++) begin
      vector_in[i] = {1'b1, 33'd0};
      vector_out[i] = {1'b1, 33'd0};
    end
    for (int i = 0; i < MAX_CFG; i++) vector_cfg[i] = {1'b1, 56'd0};
    for (int i = 0; i < 8; i++) vector_count[i] = {1'b1, 32'd0};
    vector_len[0] = {1'b1, 32'd0};
    vector_writes[0] = {1'b1, 32'd0};
    $readmemh({base, ".len"}, vector_len);
    $readmemh({base, ".ncfg"}, vector_writes);
    $readmemh({base, ".cfg"}, vector_cfg);
    $readmemh({base, ".in"}, vector_in);
    $readmemh({base, ".out"}, vector_out);
    $readmemh({base, ".cnt"}, vector_count);
    slots = 0;
    writes = 0;
    if (vector_len[0][32]) begin
      fail($sformatf("%s.len is missing or empty", base));
      return;
    end
    slots = int'(vector_len[0][31:0]);
    if (slots < 1 || slots >= MAX_SLOTS) begin
      fail($sformatf("%s.len gives %0d slots, outside 1 to %0d", base, slots, MAX_SLOTS - 1));
      slots = 0;
      return;
    end
    if (vector_in[slots-1][33] || !vector_in[slots][33]) fail($sformatf("%s.in does not hold %0d slots", base, slots));
    if (vector_out[slots-1][33] || !vector_out[slots][33]) fail($sformatf("%s.out does not hold %0d slots", base, slots));
    for (int i = 0; i < 8; i++) if (vector_count[i][32]) fail($sformatf("%s.cnt holds fewer than 8 words", base));
    while (writes < MAX_CFG && !vector_cfg[writes][56]) writes = writes + 1;
    if (writes == 0) fail($sformatf("%s.cfg is missing or empty", base));
    if (vector_writes[0][32]) fail($sformatf("%s.ncfg is missing or empty", base));
    else if (vector_writes[0][31:0] != 32'(writes)) fail($sformatf("%s.cfg holds %0d writes, %s.ncfg says %0d", base,
                                                                  writes, name, vector_writes[0][31:0]));
  endtask

  // Send the writes of a .cfg file, resending every refused packet
  task automatic configure(input int writes, input string what);
    int refused;
    batch_clear();
    batch_defaults();

    // Keep the ring busy: writes to different stages take turns at the per-node spacing
    batch_gap = 1;
    for (int i = 0; i < writes; i++) begin
      void'(batch_add(vector_cfg[i][55:48], OP_WRITE, vector_cfg[i][47:32], vector_cfg[i][31:0]));
    end
    ring_run_batch(what);
    refused = 0;
    for (int i = 0; i < writes; i++) begin
      if (batch_reply[i].status != ST_DONE) begin
        refused = refused + 1;
        if (refused <= 8) fail($sformatf("%s: write %0d %s ended with status %0h", what, i, packet_text(batch_request[i]),
                                         batch_reply[i].status));
      end
    end
    note($sformatf("%s: %0d writes done, %0d refusals resent", what, writes, batch_refusals));
  endtask

  task automatic run_vectors(input string name, input bit workload, input bit first);
    int          slots;
    int          writes;
    longint      first_out;
    logic [31:0] expected_counts[0:7];
    if (first) start_run();
    else restart_run();
    case_mismatch_base = chain_mismatches;
    load_vectors(name, slots, writes);
    if (slots == 0 || writes == 0) return;
    note($sformatf("%s: %0d configuration writes, %0d slots", name, writes, slots));
    configure(writes, {name, " configuration"});
    wait_clk(8);

    // Stream the slots back to back
    wait_queue_empty();
    for (int k = 0; k < slots; k++) push_slot(vector_in[k][32:0], {1'b1, vector_out[k][32:0]});
    first_out = clk_cycle + 1 + CHAIN_LATENCY;
    window_start = first_out;
    window_end = first_out + slots;
    window_valid = 0;
    if (workload) $display("FIGURE workload_start_ns %0d", longint'($realtime));
    note($sformatf("streaming %0d slots", slots));
    drain_chain();
    if (workload) $display("FIGURE workload_end_ns %0d", longint'($realtime));
    note($sformatf("%0d slots compared, %0d mismatches", slots, chain_mismatches - case_mismatch_base));
    if (workload) begin
      $display("FIGURE samples_per_kcycle %0d", (window_valid * 1000) / slots);
    end

    // Pulses of the last peaks end well within the drain; the counters are then settled
    for (int i = 0; i < 8; i++) expected_counts[i] = vector_count[i][31:0];
    check_counters(expected_counts, name);
    check_stages_idle(writes, name);
    if (name == "gain_clip") enable_timing();
    run_complete = 1;
  endtask

  // GAIN and CLIP_CTRL timing
  // With ring_clk locked, a write to the top sent at a fixed point of a trial is served in a fixed clk
  // cycle X, and the register changes at the edge that ends X. A GAIN write then scales first the
  // sample that the input register captures at that edge. A CLIP_CTRL write clips first the sample
  // that the clipper decides in the cycle after it, which the input register captured
  // CHAIN_LATENCY - 3 cycles before that edge (the clipper decides one cycle ahead of its output
  // register). Each trial streams one level, counts the outputs still at that level, and from the
  // count finds X; both writes must find the same X. The CLIP_CTRL write is sent 458 ring cycles
  // (1,145 clk cycles) later in its trial, so that its first clipped sample lies inside the stream.
  localparam int TIMING_STREAM = 400;
  localparam int TIMING_IDLE = 40;
  localparam int TIMING_CLIP_DELAY = 458;

  task automatic timing_trial(input bit clip, output longint served);
    localparam logic [32:0] LEVEL = {1'b1, 16'd4000, 16'd0};
    packet_t reply;
    longint  start;
    longint  first_drive;
    longint  sent;
    int      unchanged;
    served = -1;
    wait_queue_empty();
    while (ring_tx_queue.size() > 0) wait_ring(1);
    wait_ring_even();
    start = clk_cycle;
    for (int m = 0; m < TIMING_STREAM; m++) push_slot(LEVEL, {1'b0, 33'd0});
    push_idle(TIMING_IDLE + (clip ? TIMING_CLIP_DELAY : 0));
    if (clip) push_packet(make_packet(0, OP_WRITE, REG_CLIP_CTRL, 32'h1), 0);
    else push_packet(make_packet(0, OP_WRITE, REG_GAIN, 32'h2000), 0);
    watch_value[2] = LEVEL;
    watch_count[2] = 0;
    wait_clk(1);
    first_drive = clk_cycle;
    sent = ring_cycle;
    while (ring_rx_queue.size() == 0 && ring_cycle - sent < TIMING_IDLE + TIMING_CLIP_DELAY + 400) wait_ring(1);
    if (ring_rx_queue.size() == 0) begin
      fail($sformatf("%s write: no answer", clip ? "CLIP_CTRL" : "GAIN"));
      return;
    end
    reply = ring_rx_queue.pop_front();
    void'(ring_rx_cycle.pop_front());
    if (reply.status != ST_DONE) fail($sformatf("timing: %s answered status %0h", packet_text(reply), reply.status));
    drain_chain();
    unchanged = watch_count[2];
    watch_value[2] = '0;
    if (unchanged == 0 || unchanged >= TIMING_STREAM) begin
      fail($sformatf("%s write: %0d of %0d samples unchanged, so its edge lies outside the stream",
                     clip ? "CLIP_CTRL" : "GAIN", unchanged, TIMING_STREAM));
      return;
    end
    served = first_drive + unchanged - start + (clip ? CHAIN_LATENCY - 3 - TIMING_CLIP_DELAY * 5 / 2 : 0);
    note($sformatf("%s write: %0d samples unchanged, served %0d cycles after the trial began", clip ? "CLIP_CTRL" : "GAIN",
                   unchanged, served));
  endtask

  task automatic enable_timing();
    longint gain_served;
    longint clip_served;
    write_reg(0, REG_CLIP_CTRL, 32'h0, "clipper off");
    write_reg(0, REG_CLIP_T, 32'd3000, "Tc for the timing trials");
    set_gain(16'h4000);
    background_valid_pct = 0;
    drain_chain();
    lock_ring_clk();
    model_gain_known = 0;
    timing_trial(0, gain_served);
    set_gain(16'h4000);
    timing_trial(1, clip_served);
    if (gain_served != clip_served) begin
      fail($sformatf("GAIN took effect as if served %0d cycles into its trial, CLIP_CTRL as if served %0d", gain_served,
                     clip_served));
    end
    write_reg(0, REG_CLIP_CTRL, 32'h0, "clipper off");
    unlock_ring_clk();
  endtask

  // Every stage ends with no queued pulse and no posted write, and its configuration in force.
  // Once disabled, it reads its table and takes a posted write at once, since its allocators are idle.
  task automatic check_stages_idle(input int writes, input string what);
    logic [31:0] setting[0:3][0:3];
    logic [31:0] field_mask[0:3];
    logic [15:0] last_tap[0:3];
    logic [31:0] last_word[0:3];
    bit          has_tap[0:3];
    logic [7:0]  hop;
    logic [15:0] addr;
    logic [31:0] new_thresh;
    field_mask = '{32'h1, 32'hffff, 32'h7, 32'hff};
    for (int k = 0; k < 4; k++) begin
      setting[k] = '{32'h0, 32'd32767, 32'd4, 32'd255};
      has_tap[k] = 0;
    end
    for (int i = 0; i < writes; i++) begin
      hop = vector_cfg[i][55:48];
      addr = vector_cfg[i][47:32];
      if (hop < 1 || hop > 4) continue;
      if (addr < 16'h0004) begin
        setting[hop-1][addr] = vector_cfg[i][31:0] & field_mask[addr];
      end else if (addr >= REG_TABLE) begin
        has_tap[hop-1] = 1;
        last_tap[hop-1] = addr;
        last_word[hop-1] = vector_cfg[i][31:0];
      end
    end

    // Settled state, read while each stage still runs as configured
    checks_clear();
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 4; r++) check_read(8'(k + 1), 16'(r), setting[k][r]);
    end
    run_checks({what, ": stages at the end"});

    // Disabled and idle: table read, and a posted THRESH write that lands before the next read
    for (int k = 0; k < 4; k++) begin
      hop = 8'(k + 1);
      new_thresh = (setting[k][1] == 32'd32767) ? 32'd32766 : setting[k][1] + 32'd1;
      check_write(hop, REG_CTRL, 32'h0, ST_DONE);
      check_read(hop, REG_CTRL, 32'h0);
      if (has_tap[k]) check_read(hop, last_tap[k], last_word[k]);
      check_write(hop, REG_THRESH, new_thresh, ST_DONE);
      check_read(hop, REG_THRESH, new_thresh);
      check_read(hop, REG_CTRL, 32'h0);
    end
    run_checks({what, ": stages disabled at the end"});
  endtask

  // Cancellation pulses for the spec's worked case
  // A peak of (20000, 0) under T = 10000 has the error (10001, 0), so every product of a known
  // table is known exactly, and the output of a pattern can be computed at the ports.

  localparam logic [15:0] PEAK_I = 16'd20000;
  localparam logic [15:0] PEAK_T = 16'd10000;
  localparam longint      PEAK_ERROR_I = 10001;
  localparam logic [15:0] FLOOR_I = 16'd100;
  localparam logic [15:0] FLOOR_Q = 16'd100;

  logic [31:0] table_copy[0:3][0:511];

  function automatic logic [31:0] product(input logic [31:0] tap);
    longint tap_i;
    longint tap_q;
    longint sum_i;
    longint sum_q;
    tap_i = longint'($signed(tap[31:16]));
    tap_q = longint'($signed(tap[15:0]));
    sum_i = tap_i * PEAK_ERROR_I;
    sum_q = tap_q * PEAK_ERROR_I;
    return {saturate((sum_i + 16384) >>> 15), saturate((sum_q + 16384) >>> 15)};
  endfunction

  // Push a floor of small samples with peaks at the given offsets; the expected output
  // subtracts the pulse of every granted peak (all but the overflowing ones).
  task automatic push_peak_pattern(input int stage, input int halflen, input int length, input int peaks[$],
                                   input int granted);
    longint sum_i;
    longint sum_q;
    logic [31:0] p;
    logic [32:0] value;
    int tap;
    for (int m = 0; m < length; m++) begin
      value = {1'b1, FLOOR_I, FLOOR_Q};
      foreach (peaks[n]) if (peaks[n] == m) value = {1'b1, PEAK_I, 16'h0};
      sum_i = 0;
      sum_q = 0;
      for (int n = 0; n < granted; n++) begin
        tap = m - peaks[n] + 255;
        if (tap >= 255 - halflen && tap <= 255 + halflen) begin
          p = product(table_copy[stage][tap]);
          sum_i = sum_i + longint'($signed(p[31:16]));
          sum_q = sum_q + longint'($signed(p[15:0]));
        end
      end
      push_slot(value, {2'b11, saturate(longint'($signed(value[31:16])) - sum_i),
                        saturate(longint'($signed(value[15:0])) - sum_q)});
    end
  endtask

  // Cycle at which stage s decides the grant of a slot driven at drive_cycle
  function automatic longint grant_cycle(input int stage, input longint drive_cycle);
    return drive_cycle + 1 + STAGE0_INPUT_DELAY + STAGE_PITCH * stage + GRANT_DELAY;
  endfunction

  function automatic logic [31:0] table_word(input int stage, input int tap);
    int value_i;
    int value_q;
    value_i = ((tap * 113 + stage * 997) % 12000) - 6000;
    value_q = 4000 - ((tap * 71 + stage * 389) % 9000);
    return {value_i[15:0], value_q[15:0]};
  endfunction

  // Load taps first to last into one stage (disabled and idle), keeping a copy
  task automatic load_table(input int stage, input int first, input int last, input string what);
    batch_clear();
    batch_defaults();
    for (int tap = first; tap <= last; tap++) begin
      table_copy[stage][tap] = table_word(stage, tap);
      void'(batch_add(8'(stage + 1), OP_WRITE, REG_TABLE + 16'(tap), table_copy[stage][tap]));
    end
    ring_run_batch(what);
    for (int i = 0; i < batch_request.size(); i++) begin
      if (batch_reply[i].status != ST_DONE) fail($sformatf("%s: %s ended with status %0h", what,
                                                           packet_text(batch_request[i]), batch_reply[i].status));
    end
    note($sformatf("%s: %0d taps loaded, %0d refusals resent", what, last - first + 1, batch_refusals));
  endtask

  // A posted write while a queued pulse runs
  // The stage is enabled with T = 10000 and C in force. A peak is sent, and right after its grant
  // the stage is disabled, the write is posted, enable is written again (refused while the posted
  // write waits), and CTRL and the register are read. Once the pulse ends the write lands.
  task automatic posted_while_busy(input int stage, input logic [15:0] addr, input logic [31:0] old_value,
                                   input logic [31:0] new_value, input int halflen, input int spacing,
                                   input string what);
    int          peaks[$];
    longint      drive;
    longint      pulse_end;
    logic [7:0]  hop;
    int          index_disable;
    int          index_write;
    int          index_enable;
    int          index_ctrl;
    int          index_read;
    hop = 8'(stage + 1);
    peaks.push_back(halflen + 32);
    wait_queue_empty();
    drive = clk_cycle + 1;
    push_peak_pattern(stage, halflen, 2 * halflen + 64, peaks, 1);
    pulse_end = grant_cycle(stage, drive + peaks[0]) + 2 + 255 + halflen;
    while (clk_cycle < grant_cycle(stage, drive + peaks[0]) + 2) wait_clk(1);

    batch_clear();
    batch_defaults();
    batch_ordered = 0;
    batch_resend = 0;
    batch_spacing = spacing;
    batch_gap = 0;
    index_disable = batch_add(hop, OP_WRITE, REG_CTRL, 32'h0);
    index_write = batch_add(hop, OP_WRITE, addr, new_value);
    index_enable = batch_add(hop, OP_WRITE, REG_CTRL, 32'h1);
    index_ctrl = batch_add(hop, OP_READ, REG_CTRL, 32'h0);
    index_read = batch_add(hop, OP_READ, addr, 32'h0);
    ring_run_batch({what, " while busy"});
    if (clk_cycle >= pulse_end) fail($sformatf("%s: the accesses took past the pulse's end", what));
    if (batch_reply[index_disable].status != ST_DONE) fail($sformatf("%s: disable answered %0h", what,
                                                                     batch_reply[index_disable].status));
    if (batch_reply[index_write].status != ST_DONE) begin
      fail($sformatf("%s: posted write answered %0h (spacing %0d too short, or not posted)", what,
                     batch_reply[index_write].status, spacing));
    end
    if (batch_reply[index_enable].status != ST_REFUSED) begin
      fail($sformatf("%s: enable while a posted write waits answered %0h, expected refused", what,
                     batch_reply[index_enable].status));
    end
    if (batch_reply[index_ctrl].status != ST_DONE || batch_reply[index_ctrl].data != 32'h6) begin
      fail($sformatf("%s: CTRL while the write waits: status %0h data %08h, expected done 00000006", what,
                     batch_reply[index_ctrl].status, batch_reply[index_ctrl].data));
    end
    if (batch_reply[index_read].status != ST_DONE || batch_reply[index_read].data != old_value) begin
      fail($sformatf("%s: register while the write waits: status %0h data %08h, expected done %08h", what,
                     batch_reply[index_read].status, batch_reply[index_read].data, old_value));
    end

    // Let the pulse end, then the write lands and the stage stays disabled
    while (clk_cycle < pulse_end + 16) wait_clk(1);
    expect_read(hop, REG_CTRL, 32'h0, {what, " CTRL after the pulse"});
    expect_read(hop, addr, new_value, {what, " register after the pulse"});
  endtask

  // Checked batches
  // Each packet carries its expected status and, for a read that is done, its expected data.
  // First bytes are 64 ring_clk cycles apart, the spacing that is never refused for a busy slot,
  // so nothing is sent again and every refusal is a finding.

  logic [7:0]  check_status[$];
  logic [31:0] check_data[$];
  bit          checks_pipelined = 0;

  function automatic void checks_clear();
    batch_clear();
    check_status.delete();
    check_data.delete();
  endfunction

  function automatic void check_add(input logic [7:0] hop, input logic [7:0] op, input logic [15:0] addr,
                                    input logic [31:0] data, input logic [7:0] status, input logic [31:0] expected);
    void'(batch_add(hop, op, addr, data));
    check_status.push_back(status);
    check_data.push_back(expected);
  endfunction

  function automatic void check_read(input logic [7:0] hop, input logic [15:0] addr, input logic [31:0] expected);
    check_add(hop, OP_READ, addr, 32'h0, ST_DONE, expected);
  endfunction

  function automatic void check_write(input logic [7:0] hop, input logic [15:0] addr, input logic [31:0] data,
                                      input logic [7:0] status);
    check_add(hop, OP_WRITE, addr, data, status, data);
  endfunction

  task automatic run_checks(input string what);
    packet_t reply;
    packet_t request;
    if (check_status.size() != batch_request.size()) begin
      fail($sformatf("%s: %0d packets but %0d expected answers", what, batch_request.size(), check_status.size()));
      return;
    end
    batch_defaults();
    batch_resend = 0;
    batch_ordered = !checks_pipelined;
    batch_spacing = 64;
    batch_gap = 55;
    ring_run_batch(what);
    checks_pipelined = 0;
    for (int i = 0; i < batch_request.size(); i++) begin
      reply = batch_reply[i];
      request = batch_request[i];
      if (reply.status != check_status[i]) begin
        fail($sformatf("%s: %s answered status %0h, expected %0h", what, packet_text(request), reply.status,
                       check_status[i]));
      end else if (request.op == OP_READ && reply.status == ST_DONE) begin
        if (reply.data != check_data[i]) fail($sformatf("%s: %s returned %08h, expected %08h", what,
                                                        packet_text(request), reply.data, check_data[i]));
      end else if (reply.data != request.data && reply.status != ST_LOST) begin
        fail($sformatf("%s: %s came back with data %08h", what, packet_text(request), reply.data));
      end
    end
    note($sformatf("%s: %0d packets checked", what, batch_request.size()));
    checks_clear();
  endtask

  // Collect raw replies for a while
  task automatic collect_replies(input int cycles, output packet_t replies[$]);
    replies.delete();
    repeat (cycles) begin
      wait_ring(1);
      while (ring_rx_queue.size() > 0) begin
        replies.push_back(ring_rx_queue.pop_front());
        void'(ring_rx_cycle.pop_front());
      end
    end
  endtask

  task automatic run_regs();
    logic [15:0] unknown_top[$];
    logic [15:0] unknown_stage[$];
    logic [7:0]  hop;
    logic [31:0] word;
    packet_t     replies[$];
    packet_t     packet;
    int          peaks[$];
    logic [31:0] counts[0:7];
    logic [31:0] cut_value[0:4];
    int          cut_node;
    watchdog_ns = 6.0e6;
    start_run();

    // Top: reset values
    checks_clear();
    check_read(0, REG_ID, ID_VALUE);
    check_read(0, REG_CLIP_CTRL, 32'h0);
    check_read(0, REG_GAIN, 32'h4000);
    check_read(0, REG_CLIP_T, 32'd32767);
    check_read(0, REG_SNAPSHOT, 32'h0);
    for (int k = 0; k < 4; k++) check_read(0, REG_PEAK_COUNT + 16'(k), 32'h0);
    for (int k = 0; k < 4; k++) check_read(0, REG_OVERFLOW_COUNT + 16'(k), 32'h0);
    run_checks("top reset values");

    // Top: write and read back
    check_write(0, REG_GAIN, 32'h1357, ST_DONE);
    check_read(0, REG_GAIN, 32'h1357);
    check_write(0, REG_GAIN, 32'hffff, ST_DONE);
    check_read(0, REG_GAIN, 32'hffff);
    check_write(0, REG_GAIN, 32'h4000, ST_DONE);
    check_read(0, REG_GAIN, 32'h4000);
    check_write(0, REG_CLIP_T, 32'd1, ST_DONE);
    check_read(0, REG_CLIP_T, 32'd1);
    check_write(0, REG_CLIP_T, 32'd32767, ST_DONE);
    check_read(0, REG_CLIP_T, 32'd32767);
    check_write(0, REG_CLIP_T, 32'd12345, ST_DONE);
    check_read(0, REG_CLIP_T, 32'd12345);
    check_write(0, REG_CLIP_CTRL, 32'h1, ST_DONE);
    check_read(0, REG_CLIP_CTRL, 32'h1);
    check_write(0, REG_CLIP_CTRL, 32'h0, ST_DONE);
    check_read(0, REG_CLIP_CTRL, 32'h0);
    check_write(0, REG_SNAPSHOT, 32'h1, ST_DONE);
    check_read(0, REG_SNAPSHOT, 32'h0);
    run_checks("top write and read back");

    // Bits outside a field are ignored
    check_write(0, REG_GAIN, 32'hffff_2345, ST_DONE);
    check_read(0, REG_GAIN, 32'h2345);
    check_write(0, REG_CLIP_CTRL, 32'hffff_fffe, ST_DONE);
    check_read(0, REG_CLIP_CTRL, 32'h0);
    check_write(0, REG_CLIP_CTRL, 32'h8000_0001, ST_DONE);
    check_read(0, REG_CLIP_CTRL, 32'h1);
    check_write(0, REG_CLIP_CTRL, 32'h0, ST_DONE);
    check_write(0, REG_GAIN, 32'h4000, ST_DONE);
    run_checks("bits outside the fields");

    // Top: errors, which leave the registers unchanged
    check_write(0, REG_ID, 32'h12345678, ST_ERROR);
    check_read(0, REG_ID, ID_VALUE);
    check_write(0, REG_CLIP_T, 32'd0, ST_ERROR);
    check_write(0, REG_CLIP_T, 32'd32768, ST_ERROR);
    check_write(0, REG_CLIP_T, 32'h0001_0000, ST_ERROR);
    check_read(0, REG_CLIP_T, 32'd12345);
    for (int k = 0; k < 4; k++) check_write(0, REG_PEAK_COUNT + 16'(k), 32'h5, ST_ERROR);
    for (int k = 0; k < 4; k++) check_write(0, REG_OVERFLOW_COUNT + 16'(k), 32'h5, ST_ERROR);
    for (int k = 0; k < 4; k++) check_read(0, REG_PEAK_COUNT + 16'(k), 32'h0);
    unknown_top = '{16'h0005, 16'h000f, 16'h0014, 16'h0017, 16'h001c, 16'h001f, 16'h0020, 16'h0100, 16'h1000,
                    16'h8000, 16'hffff};
    foreach (unknown_top[i]) begin
      check_add(0, OP_READ, unknown_top[i], 32'ha5a5_0000 + 32'(i), ST_ERROR, 32'h0);
      check_write(0, unknown_top[i], 32'h5a5a_0000 + 32'(i), ST_ERROR);
    end
    check_add(0, 8'h02, REG_GAIN, 32'h0000_0bad, ST_ERROR, 32'h0);
    check_add(0, 8'h7f, REG_GAIN, 32'h0000_0bad, ST_ERROR, 32'h0);
    check_add(0, 8'hff, REG_GAIN, 32'h0000_0bad, ST_ERROR, 32'h0);
    check_read(0, REG_GAIN, 32'h4000);
    run_checks("top errors");

    // Hop counts that no node has
    check_add(5, OP_READ, REG_ID, 32'h0000_0005, ST_NOT_EXECUTED, 32'h0);
    check_add(8'h80, OP_WRITE, REG_GAIN, 32'h0000_1111, ST_NOT_EXECUTED, 32'h0);
    check_add(8'hff, OP_WRITE, REG_GAIN, 32'h0000_2222, ST_NOT_EXECUTED, 32'h0);
    check_add(8'h09, OP_WRITE, REG_THRESH, 32'h0000_0001, ST_NOT_EXECUTED, 32'h0);
    check_read(0, REG_GAIN, 32'h4000);
    run_checks("hop counts of no node");

    // Top: CLIP_T only while the clipper is disabled; a value out of range is an error first
    check_write(0, REG_CLIP_CTRL, 32'h1, ST_DONE);
    check_write(0, REG_CLIP_T, 32'd777, ST_REFUSED);
    check_write(0, REG_CLIP_T, 32'd0, ST_ERROR);
    check_write(0, REG_CLIP_T, 32'h0001_0005, ST_ERROR);
    check_read(0, REG_CLIP_T, 32'd12345);
    check_write(0, REG_CLIP_CTRL, 32'h0, ST_DONE);
    check_write(0, REG_CLIP_T, 32'd777, ST_DONE);
    check_read(0, REG_CLIP_T, 32'd777);
    check_write(0, REG_CLIP_T, 32'd32767, ST_DONE);
    run_checks("CLIP_T while enabled");

    // Packets to one node run in arrival order: each read follows its write 64 cycles later,
    // without waiting for the write's reply
    check_write(0, REG_GAIN, 32'h2468, ST_DONE);
    check_read(0, REG_GAIN, 32'h2468);
    check_write(0, REG_GAIN, 32'h4000, ST_DONE);
    check_read(0, REG_GAIN, 32'h4000);
    check_write(2, REG_WINDOW, 32'd3, ST_DONE);
    check_read(2, REG_WINDOW, 32'd3);
    check_write(2, REG_WINDOW, 32'd4, ST_DONE);
    check_read(2, REG_WINDOW, 32'd4);
    checks_pipelined = 1;
    run_checks("read right after write");

    // Stages: reset values, write and read back, errors
    unknown_stage = '{16'h0004, 16'h0005, 16'h00ff, 16'h0fff, 16'h1200, 16'h1fff, 16'h2000, 16'hffff};
    for (int k = 0; k < 4; k++) begin
      hop = 8'(k + 1);
      check_read(hop, REG_CTRL, 32'h0);
      check_read(hop, REG_THRESH, 32'd32767);
      check_read(hop, REG_WINDOW, 32'd4);
      check_read(hop, REG_HALFLEN, 32'd255);
    end
    run_checks("stage reset values");
    for (int k = 0; k < 4; k++) begin
      hop = 8'(k + 1);
      check_write(hop, REG_THRESH, 32'd1, ST_DONE);
      check_read(hop, REG_THRESH, 32'd1);
      check_write(hop, REG_THRESH, 32'd32767, ST_DONE);
      check_read(hop, REG_THRESH, 32'd32767);
      check_write(hop, REG_THRESH, 32'(5000 + k), ST_DONE);
      check_read(hop, REG_THRESH, 32'(5000 + k));
      for (int w = 1; w <= 4; w++) begin
        check_write(hop, REG_WINDOW, 32'(w), ST_DONE);
        check_read(hop, REG_WINDOW, 32'(w));
      end
      check_write(hop, REG_WINDOW, 32'(1 + k % 4), ST_DONE);
      check_write(hop, REG_HALFLEN, 32'd51, ST_DONE);
      check_read(hop, REG_HALFLEN, 32'd51);
      check_write(hop, REG_HALFLEN, 32'd255, ST_DONE);
      check_read(hop, REG_HALFLEN, 32'd255);
      check_write(hop, REG_HALFLEN, 32'(100 + k), ST_DONE);
      check_read(hop, REG_HALFLEN, 32'(100 + k));
      for (int tap = 0; tap < 512; tap += 255) begin
        table_copy[k][tap] = {16'(tap * 7 + k), 16'(32'h8001 + tap)};
        check_write(hop, REG_TABLE + 16'(tap), table_copy[k][tap], ST_DONE);
      end
      for (int tap = 0; tap < 512; tap += 255) check_read(hop, REG_TABLE + 16'(tap), table_copy[k][tap]);
    end
    run_checks("stage write and read back");
    for (int k = 0; k < 4; k++) begin
      hop = 8'(k + 1);

      // A read answered with an error right after a read that was done keeps its own data bytes
      check_read(hop, REG_THRESH, 32'(5000 + k));
      check_add(hop, OP_READ, 16'h0004, 32'h6b6b_0000 + 32'(k), ST_ERROR, 32'h0);
      check_write(hop, REG_THRESH, 32'd0, ST_ERROR);
      check_write(hop, REG_THRESH, 32'd32768, ST_ERROR);
      check_write(hop, REG_THRESH, 32'h0001_0000, ST_ERROR);
      check_write(hop, REG_WINDOW, 32'd0, ST_ERROR);
      check_write(hop, REG_WINDOW, 32'd5, ST_ERROR);
      check_write(hop, REG_WINDOW, 32'd8, ST_ERROR);
      check_write(hop, REG_HALFLEN, 32'd0, ST_ERROR);
      check_write(hop, REG_HALFLEN, 32'd50, ST_ERROR);
      check_write(hop, REG_HALFLEN, 32'd256, ST_ERROR);
      foreach (unknown_stage[i]) begin
        check_add(hop, OP_READ, unknown_stage[i], 32'hc3c3_0000 + 32'(i), ST_ERROR, 32'h0);
        check_write(hop, unknown_stage[i], 32'h3c3c_0000 + 32'(i), ST_ERROR);
      end
      check_add(hop, 8'h02, REG_THRESH, 32'h0000_0bad, ST_ERROR, 32'h0);
      check_add(hop, 8'hff, REG_THRESH, 32'h0000_0bad, ST_ERROR, 32'h0);
      check_read(hop, REG_THRESH, 32'(5000 + k));
      check_read(hop, REG_WINDOW, 32'(1 + k % 4));
      check_read(hop, REG_HALFLEN, 32'(100 + k));
    end
    run_checks("stage errors");

    // Stages: T, W, C and table writes and table reads refused while enabled, without effect
    for (int k = 0; k < 4; k++) begin
      hop = 8'(k + 1);
      check_write(hop, REG_CTRL, 32'h1, ST_DONE);
      check_read(hop, REG_CTRL, 32'h1);
      check_write(hop, REG_THRESH, 32'd6000, ST_REFUSED);
      check_write(hop, REG_WINDOW, 32'd2, ST_REFUSED);
      check_write(hop, REG_HALFLEN, 32'd60, ST_REFUSED);
      check_write(hop, REG_TABLE + 16'd255, 32'hdead_beef, ST_REFUSED);

      // A refused read right after a read that was done keeps its own data bytes
      check_read(hop, REG_CTRL, 32'h1);
      check_add(hop, OP_READ, REG_TABLE + 16'd0, 32'h0000_7777, ST_REFUSED, 32'h0);
      check_write(hop, REG_THRESH, 32'd0, ST_ERROR);
      check_write(hop, REG_THRESH, 32'h0001_0005, ST_ERROR);
      check_write(hop, REG_HALFLEN, 32'd50, ST_ERROR);
      check_write(hop, REG_TABLE + 16'h0200, 32'h1, ST_ERROR);
      check_write(hop, REG_CTRL, 32'hffff_ffff, ST_DONE);
      check_read(hop, REG_CTRL, 32'h1);
      check_read(hop, REG_THRESH, 32'(5000 + k));
      check_read(hop, REG_WINDOW, 32'(1 + k % 4));
      check_read(hop, REG_HALFLEN, 32'(100 + k));
      check_write(hop, REG_CTRL, 32'hffff_fffe, ST_DONE);
      check_read(hop, REG_CTRL, 32'h0);
      check_read(hop, REG_TABLE + 16'd255, table_copy[k][255]);
    end
    run_checks("stage writes while enabled");

    // Table load sent back to back, refusals counted and sent again
    // A node sends its own packet only between passing packets, so the first write's reply
    // waits behind the whole burst of 512.
    batch_clear();
    batch_defaults();
    batch_spacing = 0;
    batch_gap = 0;
    batch_max_on_ring = 1024;
    batch_lost_after = 4000 + 9 * 512;
    for (int tap = 0; tap < 512; tap++) begin
      table_copy[0][tap] = {16'($urandom_range(0, 65535)), 16'($urandom_range(0, 65535))};
      if (table_copy[0][tap][31:16] == 16'h8000) table_copy[0][tap][31:16] = 16'h8001;
      if (table_copy[0][tap][15:0] == 16'h8000) table_copy[0][tap][15:0] = 16'h8001;
      void'(batch_add(1, OP_WRITE, REG_TABLE + 16'(tap), table_copy[0][tap]));
    end
    ring_run_batch("back-to-back table load");
    for (int i = 0; i < 512; i++) begin
      if (batch_reply[i].status != ST_DONE) fail($sformatf("back-to-back table load: %s ended with status %0h",
                                                           packet_text(batch_request[i]), batch_reply[i].status));
    end
    note($sformatf("back-to-back table load of 512 taps: %0d refusals, all sent again", batch_refusals));

    // Read the whole table back
    batch_clear();
    batch_defaults();
    batch_max_on_ring = 16;
    for (int tap = 0; tap < 512; tap++) void'(batch_add(1, OP_READ, REG_TABLE + 16'(tap), 32'h0));
    ring_run_batch("table read back");
    for (int i = 0; i < 512; i++) begin
      if (batch_reply[i].status != ST_DONE || batch_reply[i].data != table_copy[0][i]) begin
        fail($sformatf("table read back: tap %0d status %0h data %08h, expected %08h", i, batch_reply[i].status,
                       batch_reply[i].data, table_copy[0][i]));
      end
    end
    note($sformatf("table read back: 512 taps compared, %0d refusals", batch_refusals));

    // A table load at the 64-cycle spacing is never refused
    checks_clear();
    for (int tap = 200; tap < 232; tap++) begin
      table_copy[2][tap] = table_word(2, tap);
      check_write(3, REG_TABLE + 16'(tap), table_copy[2][tap], ST_DONE);
    end
    for (int tap = 200; tap < 232; tap += 7) check_read(3, REG_TABLE + 16'(tap), table_copy[2][tap]);
    run_checks("table load at 64-cycle spacing");

    // T written while enabled is refused and the output does not change
    checks_clear();
    check_write(1, REG_HALFLEN, 32'd255, ST_DONE);
    check_write(1, REG_THRESH, 32'(PEAK_T), ST_DONE);
    check_write(1, REG_WINDOW, 32'd4, ST_DONE);
    check_write(1, REG_CTRL, 32'h1, ST_DONE);
    run_checks("stage 0 set for a pulse");
    peaks.delete();
    peaks.push_back(290);
    wait_queue_empty();
    push_peak_pattern(0, 255, 580, peaks, 1);
    drain_chain();
    check_write(1, REG_THRESH, 32'd20000, ST_REFUSED);
    check_read(1, REG_THRESH, 32'(PEAK_T));
    run_checks("T written while enabled");
    push_peak_pattern(0, 255, 580, peaks, 1);
    drain_chain();
    note("pulse of stage 0 unchanged after the refused T write");

    // Enable while a posted write waits is refused, and the posted write then lands
    posted_while_busy(0, REG_THRESH, 32'(PEAK_T), 32'd12000, 255, 36, "posted THRESH");
    drain_chain();

    // Ring framing: idle bytes inside a packet, a partial packet, a stray byte
    wait_ring(4);
    packet = make_packet(0, OP_READ, REG_GAIN, 32'h0);
    ring_tx_queue.push_back({2'b11, packet.hop});
    push_idle(3);
    ring_tx_queue.push_back({2'b10, packet.op});
    ring_tx_queue.push_back({2'b10, packet.addr[15:8]});
    push_idle(1);
    ring_tx_queue.push_back({2'b10, packet.addr[7:0]});
    for (int i = 3; i >= 0; i--) begin
      ring_tx_queue.push_back({2'b10, packet.data[i*8 +: 8]});
      push_idle(i);
    end
    ring_tx_queue.push_back({2'b10, 8'h00});
    push_idle(40);
    packet = make_packet(0, OP_WRITE, REG_GAIN, 32'h0000_2222);
    ring_tx_queue.push_back({2'b11, packet.hop});
    ring_tx_queue.push_back({2'b10, packet.op});
    ring_tx_queue.push_back({2'b10, packet.addr[15:8]});
    ring_tx_queue.push_back({2'b10, packet.addr[7:0]});
    push_idle(2);
    push_packet(make_packet(2, OP_READ, REG_THRESH, 32'h0), 30);
    ring_tx_queue.push_back({2'b10, 8'h00});
    ring_tx_queue.push_back({2'b10, 8'h01});
    push_idle(30);
    push_packet(make_packet(0, OP_READ, REG_GAIN, 32'h0), 30);
    collect_replies(800, replies);
    if (replies.size() != 3) fail($sformatf("ring framing: %0d packets at ring_out, expected 3", replies.size()));
    foreach (replies[i]) begin
      if (replies[i].status != ST_DONE) fail($sformatf("ring framing: %s not done", packet_text(replies[i])));
      else if (replies[i].addr == REG_GAIN && replies[i].data != 32'h4000) fail("ring framing: GAIN changed by a partial packet");
      else if (replies[i].addr == REG_THRESH && replies[i].data != 32'd5001) fail("ring framing: THRESH of stage 1 misread");
    end
    note("ring framing checked");

    // A partial packet for a node, cut by the first byte of the next packet for the same node:
    // the node drops the partial one and takes the next into its slot
    batch_clear();
    batch_defaults();
    void'(batch_add(0, OP_READ, REG_GAIN, 32'h0));
    for (int k = 0; k < 4; k++) void'(batch_add(8'(k + 1), OP_READ, REG_WINDOW, 32'h0));
    ring_run_batch("registers before the cut packets");
    for (int n = 0; n < 5; n++) begin
      cut_value[n] = batch_reply[n].data;
      if (batch_reply[n].status != ST_DONE) fail($sformatf("cut packets: %s answered status %0h",
                                                           packet_text(batch_request[n]), batch_reply[n].status));
    end
    note($sformatf("cut packets: GAIN %08h, WINDOW of the stages %0d %0d %0d %0d", cut_value[0], cut_value[1],
                   cut_value[2], cut_value[3], cut_value[4]));
    wait_ring(4);
    for (int n = 0; n < 5; n++) begin
      packet = make_packet(8'(n), OP_WRITE, (n == 0) ? REG_GAIN : REG_WINDOW, 32'h0000_0001);
      ring_tx_queue.push_back({2'b11, packet.hop});
      ring_tx_queue.push_back({2'b10, packet.op});
      ring_tx_queue.push_back({2'b10, packet.addr[15:8]});
      ring_tx_queue.push_back({2'b10, packet.addr[7:0]});
      push_idle(n);
      push_packet(make_packet(8'(n), OP_READ, (n == 0) ? REG_GAIN : REG_WINDOW, 32'h0), 64);
    end
    collect_replies(900, replies);
    if (replies.size() != 5) fail($sformatf("cut packets: %0d packets at ring_out, expected 5", replies.size()));
    foreach (replies[i]) begin
      cut_node = int'(8'(replies[i].hop + 8'd5));
      if (cut_node > 4 || replies[i].op != OP_READ || replies[i].status != ST_DONE
          || replies[i].data != cut_value[cut_node]) begin
        fail($sformatf("cut packets: %s, expected a read done with %08h", packet_text(replies[i]),
                       (cut_node > 4) ? 32'h0 : cut_value[cut_node]));
      end
    end
    note("packets cut by the next packet for the same node checked");

    reads_change_nothing();

    // Counters after the peaks of stage 0
    for (int i = 0; i < 8; i++) counts[i] = 32'h0;
    counts[0] = 32'd3;
    check_counters(counts, "regs");
    run_complete = 1;
  endtask

  // Reads with data bytes of all ones and of zero, to every writable register of the top and the
  // stages, change no register and no output. CLIP_T is lowered first, so that a clipper switched
  // on by a read would show at smp_out_*, and the snapshot still holds zero while stage 0 has
  // counted peaks since, so that a snapshot taken by a read would show too.
  task automatic reads_change_nothing();
    logic [15:0] top_addr[0:3];
    logic [15:0] stage_addr[0:4];
    logic [31:0] top_value[0:3];
    logic [31:0] stage_value[0:3][0:4];
    logic [31:0] pattern[0:1];
    logic [31:0] snapshot_value;
    top_addr = '{REG_CLIP_CTRL, REG_GAIN, REG_CLIP_T, REG_SNAPSHOT};
    stage_addr = '{REG_CTRL, REG_THRESH, REG_WINDOW, REG_HALFLEN, REG_TABLE + 16'd255};
    pattern = '{32'hffff_ffff, 32'h0000_0000};

    write_reg(0, REG_CLIP_T, 32'd3000, "CLIP_T lowered for the reads");
    set_gain(16'h3000);
    background_valid_pct = 90;

    // Values before the reads
    batch_clear();
    batch_defaults();
    for (int r = 0; r < 4; r++) void'(batch_add(0, OP_READ, top_addr[r], 32'h0));
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 5; r++) void'(batch_add(8'(k + 1), OP_READ, stage_addr[r], 32'h0));
    end
    void'(batch_add(0, OP_READ, REG_PEAK_COUNT, 32'h0));
    ring_run_batch("registers before the reads");
    foreach (batch_reply[i]) begin
      if (batch_reply[i].status != ST_DONE) fail($sformatf("reads: %s answered status %0h", packet_text(batch_request[i]),
                                                           batch_reply[i].status));
    end
    for (int r = 0; r < 4; r++) top_value[r] = batch_reply[r].data;
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 5; r++) stage_value[k][r] = batch_reply[4 + 5 * k + r].data;
    end
    snapshot_value = batch_reply[24].data;
    if (top_value[0] != 32'h0 || snapshot_value != 32'h0) begin
      fail($sformatf("reads: expected the clipper off and a zero snapshot, found CLIP_CTRL %08h and PEAK_COUNT %08h",
                     top_value[0], snapshot_value));
    end

    // Reads with data bytes
    checks_clear();
    for (int p = 0; p < 2; p++) begin
      for (int r = 0; r < 4; r++) check_add(0, OP_READ, top_addr[r], pattern[p], ST_DONE, top_value[r]);
      for (int k = 0; k < 4; k++) begin
        for (int r = 0; r < 5; r++) check_add(8'(k + 1), OP_READ, stage_addr[r], pattern[p], ST_DONE, stage_value[k][r]);
      end
    end
    run_checks("reads with data bytes of all ones and of zero");

    // Everything as before
    checks_clear();
    for (int r = 0; r < 4; r++) check_read(0, top_addr[r], top_value[r]);
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 5; r++) check_read(8'(k + 1), stage_addr[r], stage_value[k][r]);
    end
    check_read(0, REG_PEAK_COUNT, snapshot_value);
    run_checks("registers after the reads");

    write_reg(0, REG_CLIP_T, 32'd32767, "CLIP_T restored");
    background_valid_pct = 0;
    drain_chain();
  endtask

  // Queued pulses finish when their stage is disabled, and a posted C write waits for them
  task automatic run_posted();
    localparam int FIRST_HALFLEN = 200;
    localparam int SECOND_HALFLEN = 80;
    int          peaks[$];
    longint      drive;
    longint      pulse_end;
    packet_t     reply;
    logic [31:0] counts[0:7];
    watchdog_ns = 4.0e6;
    start_run();

    load_table(1, 255 - FIRST_HALFLEN, 255 + FIRST_HALFLEN, "stage 1 table");
    checks_clear();
    check_write(2, REG_HALFLEN, 32'(FIRST_HALFLEN), ST_DONE);
    check_write(2, REG_THRESH, 32'(PEAK_T), ST_DONE);
    check_write(2, REG_WINDOW, 32'd4, ST_DONE);
    check_write(2, REG_CTRL, 32'h1, ST_DONE);
    check_read(2, REG_HALFLEN, 32'(FIRST_HALFLEN));
    run_checks("stage 1 set for pulses");

    // One pulse with the stage enabled throughout
    peaks.push_back(FIRST_HALFLEN + 32);
    wait_queue_empty();
    push_peak_pattern(1, FIRST_HALFLEN, 2 * FIRST_HALFLEN + 64, peaks, 1);
    drain_chain();
    note("pulse with the stage enabled throughout compared");

    // The same pulse with the stage disabled right after the grant
    wait_queue_empty();
    drive = clk_cycle + 1;
    push_peak_pattern(1, FIRST_HALFLEN, 2 * FIRST_HALFLEN + 64, peaks, 1);
    pulse_end = grant_cycle(1, drive + peaks[0]) + 2 + 255 + FIRST_HALFLEN;
    while (clk_cycle < grant_cycle(1, drive + peaks[0]) + 2) wait_clk(1);
    ring_access(2, OP_WRITE, REG_CTRL, 32'h0, 0, reply);
    if (reply.status != ST_DONE) fail($sformatf("disable while a pulse is queued answered %0h", reply.status));
    ring_access(2, OP_READ, REG_CTRL, 32'h0, 0, reply);
    if (clk_cycle >= pulse_end) begin
      fail("CTRL read came back after the pulse had ended, so the queued state was not seen");
    end else if (reply.status != ST_DONE || reply.data != 32'h4) begin
      fail($sformatf("CTRL with a queued pulse and the stage disabled: status %0h data %08h, expected done 00000004",
                     reply.status, reply.data));
    end
    drain_chain();
    expect_read(2, REG_CTRL, 32'h0, "CTRL once the pulse has ended");
    note("pulse of a stage disabled after the grant compared");

    // A C write posted while the allocator is busy lands only once it is idle
    write_reg(2, REG_CTRL, 32'h1, "enable stage 1");
    posted_while_busy(1, REG_HALFLEN, 32'(FIRST_HALFLEN), 32'(SECOND_HALFLEN), FIRST_HALFLEN, 36, "posted HALFLEN");
    drain_chain();
    note("pulse with a C write posted during it compared");

    // The next pulse uses the new C
    write_reg(2, REG_CTRL, 32'h1, "enable stage 1 again");
    peaks.delete();
    peaks.push_back(SECOND_HALFLEN + 32);
    push_peak_pattern(1, SECOND_HALFLEN, 2 * SECOND_HALFLEN + 64, peaks, 1);
    drain_chain();
    note("pulse with the new C compared");

    // Three overlapping peaks: two allocators take the first two, the third overflows
    peaks.delete();
    peaks.push_back(SECOND_HALFLEN + 32);
    peaks.push_back(SECOND_HALFLEN + 42);
    peaks.push_back(SECOND_HALFLEN + 52);
    push_peak_pattern(1, SECOND_HALFLEN, 2 * SECOND_HALFLEN + 104, peaks, 2);
    drain_chain();
    note("three overlapping peaks compared");

    for (int i = 0; i < 8; i++) counts[i] = 32'h0;
    counts[1] = 32'd7;
    counts[5] = 32'd1;
    check_counters(counts, "posted");

    pulse_end_sweep(SECOND_HALFLEN);
    counts[1] = 32'(7 + sweep_peaks);
    check_counters(counts, "posted after the pulse end sweep");
    run_complete = 1;
  endtask

  // CTRL bit 2 at the end of a pulse
  // With ring_clk locked, a CTRL read of stage 1 sent at a fixed point of a trial is served in a
  // fixed clk cycle. A search over the peak's place finds the first place at which the read still
  // sees the pulse queued, which is where it meets the entry's last occupied cycle. Every entry of
  // both allocators is occupied equally long, so each place next to it must give the same answer
  // on all three entries of allocator 0 (one peak) and of allocator 1 (a second peak 10 slots later).
  localparam int END_READ_IDLE = 260;
  localparam int END_PLACE_LOW = 20;
  localparam int END_PLACE_HIGH = 320;

  int sweep_peaks = 0;

  task automatic pulse_end_trial(input int halflen, input int place, input bit second, output bit busy);
    int      peaks[$];
    packet_t reply;
    longint  sent;
    busy = 0;
    wait_queue_empty();
    while (ring_tx_queue.size() > 0) wait_ring(1);
    wait_clk(2 * halflen + 8);
    wait_ring_even();

    // Queue the slots and the read together, so that both keep the same distance in every trial
    if (second) peaks.push_back(place - 10);
    peaks.push_back(place);
    push_peak_pattern(1, halflen, place + halflen + 40, peaks, peaks.size());
    push_idle(END_READ_IDLE);
    push_packet(make_packet(2, OP_READ, REG_CTRL, 32'h0), 0);
    sent = ring_cycle;
    sweep_peaks = sweep_peaks + peaks.size();

    while (ring_rx_queue.size() == 0 && ring_cycle - sent < END_READ_IDLE + 400) wait_ring(1);
    if (ring_rx_queue.size() == 0) begin
      fail($sformatf("pulse end: no answer to the CTRL read with the peak at %0d", place));
      return;
    end
    reply = ring_rx_queue.pop_front();
    void'(ring_rx_cycle.pop_front());
    if (reply.hop != 8'(2 - 5) || reply.op != OP_READ || reply.addr != REG_CTRL || reply.status != ST_DONE
        || reply.data[31:3] != 29'd0 || reply.data[1:0] != 2'b01) begin
      fail($sformatf("pulse end: CTRL read with the peak at %0d came back as %s", place, packet_text(reply)));
    end
    busy = reply.data[2];
  endtask

  task automatic pulse_end_sweep(input int halflen);
    int low;
    int high;
    int middle;
    bit busy;
    bit answer[0:5];
    bit seen[0:1];
    note("pulse end sweep: locking ring_clk");
    lock_ring_clk();

    // Search for the first place at which the read still sees the pulse
    low = END_PLACE_LOW;
    high = END_PLACE_HIGH;
    pulse_end_trial(halflen, low, 0, busy);
    if (busy) fail($sformatf("pulse end: the read still saw a pulse whose peak was at %0d", low));
    pulse_end_trial(halflen, high, 0, busy);
    if (!busy) fail($sformatf("pulse end: the read saw no pulse with the peak at %0d", high));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      pulse_end_trial(halflen, middle, 0, busy);
      if (busy) high = middle;
      else low = middle;
    end
    note($sformatf("pulse end sweep: the read meets the last occupied cycle with the peak at %0d", high));

    // Each place next to it on every entry of both allocators
    seen = '{0, 0};
    for (int place = high - 1; place <= high + 1; place++) begin
      for (int trial = 0; trial < 6; trial++) pulse_end_trial(halflen, place, trial >= 3, answer[trial]);
      for (int trial = 0; trial < 6; trial++) seen[answer[trial]] = 1;
      note($sformatf("pulse end sweep: peak at %0d, CTRL bit 2 for allocator 0 %0d%0d%0d, allocator 1 %0d%0d%0d",
                     place, answer[0], answer[1], answer[2], answer[3], answer[4], answer[5]));
      for (int trial = 1; trial < 6; trial++) begin
        if (answer[trial] != answer[0]) begin
          fail($sformatf("pulse end: with the peak at %0d, CTRL bit 2 differs between queue entries (%0d%0d%0d %0d%0d%0d)",
                         place, answer[0], answer[1], answer[2], answer[3], answer[4], answer[5]));
          break;
        end
      end
    end
    if (!seen[0] || !seen[1]) fail("pulse end: the places next to the end did not straddle it");
    drain_chain();
    unlock_ring_clk();
  endtask

  // rst_n pulse that starts and ends half a cycle after a falling edge of clk, so that the
  // release edges are known: a slot driven after the 2nd edge is dropped, one after the 3rd is taken.
  task automatic reset_clk_with_markers(input int cycles, input logic [32:0] dropped, input logic [32:0] taken);
    wait_queue_empty();
    wait_clk(1);
    set_rst_n(1'b0);
    #(cycles * clk_period_ns);
    rst_n = 1'b1;
    push_slot(background_slot(), EMPTY_SLOT);
    push_slot(dropped, EMPTY_SLOT);
    push_passthrough(taken);
    watch_value[0] = dropped;
    watch_value[1] = passthrough(taken);
    watch_count[0] = 0;
    watch_count[1] = 0;
    watch_cycle[1] = -1;
    wait_clk_live();
  endtask

  // The same in scan mode, where rst_n comes straight from the pin: the slot captured at the last
  // edge in reset is dropped, the one at the first edge after the release is taken
  task automatic reset_scan_with_markers(input int cycles, input logic [32:0] dropped, input logic [32:0] taken);
    wait_queue_empty();
    wait_clk(1);
    set_rst_n(1'b0);
    #((cycles - 2) * clk_period_ns);
    push_slot(dropped, EMPTY_SLOT);
    #(clk_period_ns);
    push_passthrough(taken);
    #(clk_period_ns);
    rst_n = 1'b1;
    watch_value[0] = dropped;
    watch_value[1] = passthrough(taken);
    watch_count[0] = 0;
    watch_count[1] = 0;
    watch_cycle[1] = -1;
    wait_clk_live();
  endtask

  task automatic check_markers(input string what);
    if (watch_count[0] != 0) fail($sformatf("%s: the slot at the 3rd edge after the reset was taken", what));
    if (watch_count[1] != 1) fail($sformatf("%s: the slot at the 4th edge after the reset left %0d times", what,
                                            watch_count[1]));
    watch_value[0] = '0;
    watch_value[1] = '0;
  endtask

  task automatic run_reset_clk();
    logic [31:0] counts[0:7];
    packet_t     replies[$];
    int          index_gain;
    int          index_table;
    watchdog_ns = 3.0e6;
    start_run();

    // State that the reset must clear, and a table word it must keep
    batch_clear();
    batch_defaults();
    for (int tap = 204; tap <= 306; tap++) void'(batch_add(1, OP_WRITE, REG_TABLE + 16'(tap), 32'h0));
    void'(batch_add(2, OP_WRITE, REG_TABLE + 16'd5, 32'haaaa_5555));
    ring_run_batch("zero taps of stage 0");
    checks_clear();
    check_write(1, REG_HALFLEN, 32'd51, ST_DONE);
    check_write(1, REG_THRESH, 32'(PEAK_T), ST_DONE);
    check_write(1, REG_CTRL, 32'h1, ST_DONE);
    check_write(2, REG_THRESH, 32'd5000, ST_DONE);
    check_write(0, REG_CLIP_T, 32'd30000, ST_DONE);
    check_write(0, REG_CLIP_CTRL, 32'h1, ST_DONE);
    run_checks("configuration before the reset");
    set_gain(16'h2000);

    // Traffic with three peaks that stage 0 counts (its pulse is all zero), far enough apart
    // that allocator 0 takes each
    background_valid_pct = 90;
    for (int n = 0; n < 3; n++) begin
      wait_clk(150);
      push_passthrough({1'b1, 16'd30000, 16'd0});
    end
    drain_chain();
    for (int i = 0; i < 8; i++) counts[i] = 32'h0;
    counts[0] = 32'd3;
    check_counters(counts, "before the reset");

    // rst_n in mid-traffic; ring writes sent during it are refused
    wait_clk(int'($urandom_range(20, 200)));
    note("rst_n low for 150 cycles in mid-traffic");
    fork
      reset_clk_with_markers(150, {1'b1, 16'h0a0a, 16'h0505}, {1'b1, 16'h0b0b, 16'h0606});
      begin
        wait_ring(2);
        batch_clear();
        batch_defaults();
        batch_resend = 0;
        batch_ordered = 0;
        batch_spacing = 0;
        batch_gap = 2;
        index_gain = batch_add(0, OP_WRITE, REG_GAIN, 32'h0000_1000);
        index_table = batch_add(2, OP_WRITE, REG_TABLE + 16'd5, 32'h1234_5678);
        ring_run_batch("writes during rst_n");
      end
    join
    if (batch_reply[index_gain].status != ST_REFUSED) fail($sformatf("GAIN write during rst_n answered %0h",
                                                                     batch_reply[index_gain].status));
    if (batch_reply[index_table].status != ST_REFUSED) fail($sformatf("TABLE write during rst_n answered %0h",
                                                                      batch_reply[index_table].status));
    drain_chain();
    check_markers("150-cycle reset");

    // Everything cleared but the table
    checks_clear();
    check_read(0, REG_GAIN, 32'h4000);
    check_read(0, REG_CLIP_CTRL, 32'h0);
    check_read(0, REG_CLIP_T, 32'd32767);
    check_read(1, REG_CTRL, 32'h0);
    check_read(1, REG_THRESH, 32'd32767);
    check_read(1, REG_HALFLEN, 32'd255);
    check_read(2, REG_THRESH, 32'd32767);
    check_read(2, REG_TABLE + 16'd5, 32'haaaa_5555);
    run_checks("registers after the reset");
    for (int i = 0; i < 8; i++) counts[i] = 32'h0;
    check_counters(counts, "after the reset");

    // A disabled stage counts nothing after the reset
    push_passthrough({1'b1, 16'd30000, 16'd0});
    drain_chain();

    // rst_n at its minimum length, twice, in mid-traffic
    for (int n = 0; n < 2; n++) begin
      wait_clk(int'($urandom_range(20, 300)));
      note("rst_n low for 4 cycles in mid-traffic");
      reset_clk_with_markers(4, {1'b1, 16'h0c0c, 16'h0707}, {1'b1, 16'h0d0d, 16'h0808});
      write_reg(0, REG_GAIN, 32'h4000, "access after the short reset");
      drain_chain();
      check_markers("4-cycle reset");
    end
    set_gain(16'h3000);
    expect_read(0, REG_GAIN, 32'h3000, "GAIN after the short resets");
    drain_chain();

    // rst_n at its minimum length in scan mode, where it bypasses the synchroniser
    scan_mode = 1'b1;
    wait_clk(int'($urandom_range(20, 300)));
    note("rst_n low for 4 cycles in scan mode");
    reset_scan_with_markers(4, {1'b1, 16'h0e0e, 16'h0909}, {1'b1, 16'h0f0f, 16'h0a0a});
    expect_read(0, REG_GAIN, 32'h4000, "GAIN after the reset in scan mode");
    drain_chain();
    check_markers("4-cycle reset in scan mode");
    scan_mode = 1'b0;
    check_counters(counts, "end");

    reset_clears_ages();
    run_complete = 1;
  endtask

  // A reset clears the allocators' ages
  // Stage 0 runs with its reset values, so C = 255 and T = 32767. Peaks of (32767, 3000) have the
  // error (141, 13), so they are granted. Every valid slot within 255 of them meets only taps 204 to
  // 306, which this run has zeroed, and the slots around are empty, so their pulses change no sample.
  // A peak whose error rounds to zero would be no peak at all. Allocator 0 takes a peak just before
  // a 4-cycle rst_n. After the reset both allocators are free at once, so of three peaks 10 slots
  // apart, well inside 2C + 1 of the one before the reset, the first two are granted and only the
  // third overflows.
  task automatic reset_clears_ages();
    localparam logic [32:0] AGE_PEAK = {1'b1, 16'd32767, 16'd3000};
    logic [31:0] counts[0:7];
    longint      drive;
    longint      first;
    longint      span;
    background_valid_pct = 0;
    write_reg(1, REG_CTRL, 32'h1, "enable stage 0 with its reset values");
    wait_queue_empty();
    drive = clk_cycle + 1;
    push_passthrough(AGE_PEAK);
    while (clk_cycle < grant_cycle(0, drive) + 2) wait_clk(1);
    note("rst_n low for 4 cycles right after a grant to allocator 0");
    pulse_rst_n(4 * clk_period_ns);
    wait_clk_live();

    write_reg(1, REG_CTRL, 32'h1, "enable stage 0 after the reset");
    wait_queue_empty();
    first = clk_cycle + 1;
    for (int n = 0; n < 3; n++) begin
      for (int m = 0; m < 9; m++) push_passthrough({1'b1, 16'd1000, 16'd1000});
      push_passthrough(AGE_PEAK);
    end
    for (int m = 0; m < 8; m++) push_passthrough({1'b1, 16'd1000, 16'd1000});
    span = grant_cycle(0, first + 29) - grant_cycle(0, drive);
    note($sformatf("reset and ages: the last of the three peaks %0d cycles after the grant before the reset", span));
    if (span >= 510) fail($sformatf("reset and ages: the peaks came %0d cycles after the last grant, not within 2C + 1", span));
    drain_chain();
    write_reg(1, REG_CTRL, 32'h0, "disable stage 0");
    for (int i = 0; i < 8; i++) counts[i] = 32'h0;
    counts[0] = 32'd3;
    counts[4] = 32'd1;
    check_counters(counts, "peaks right after a reset");
  endtask

  // ring_rst_n pulse from half a cycle after a falling edge of ring_clk to the same point
  // 'cycles' later, then a packet whose first byte is at the given rising edge after the release
  task automatic ring_reset_then_packet(input int cycles, input int first_edge, input packet_t packet);
    while (ring_tx_queue.size() > 0) wait_ring(1);
    wait_ring(1);
    set_ring_rst_n(1'b0);
    #(cycles * ring_period_ns);
    ring_rst_n = 1'b1;
    push_idle(first_edge - 2);
    push_packet(packet, 0);
  endtask

  // The same in scan mode, where ring_rst_n comes straight from the pin. The first byte is captured
  // at the last edge in reset (0) or at the first edge after the release (1).
  task automatic ring_reset_scan_then_packet(input int cycles, input int first_edge, input packet_t packet);
    while (ring_tx_queue.size() > 0) wait_ring(1);
    wait_ring(1);
    set_ring_rst_n(1'b0);
    #((cycles - 2 + first_edge) * ring_period_ns);
    push_packet(packet, 0);
    #((2 - first_edge) * ring_period_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic run_reset_ring();
    packet_t     replies[$];
    packet_t     sent[$];
    longint      sent_cycle[$];
    longint      release_cycle;
    int          found;
    watchdog_ns = 3.0e6;
    start_run();
    set_gain(16'h3000);
    checks_clear();
    check_write(3, REG_THRESH, 32'd4321, ST_DONE);
    check_write(0, REG_CLIP_T, 32'd12345, ST_DONE);
    run_checks("configuration before the ring reset");
    background_valid_pct = 95;

    // Packets on the ring when ring_rst_n falls are lost; later ones are served
    // Every packet is a write with its own data, so each reply names its packet.
    note("ring_rst_n low for 6 cycles with packets on the ring");
    for (int n = 0; n < 24; n++) begin
      if (n % 2 == 0) sent.push_back(make_packet(0, OP_WRITE, REG_CLIP_T, 32'(10000 + n)));
      else sent.push_back(make_packet(3, OP_WRITE, REG_THRESH, 32'(20000 + n)));
    end
    release_cycle = 0;
    for (int n = 0; n < 24; n++) begin
      wait_ring(1);
      while (ring_tx_queue.size() > 0) wait_ring(1);
      if (n == 10) begin
        wait_ring(3);
        set_ring_rst_n(1'b0);
        wait_ring(6);
        set_ring_rst_n(1'b1);
        release_cycle = ring_cycle;
        wait_ring(int'($urandom_range(0, 6)));
      end
      push_packet(sent[n], 10);
      sent_cycle.push_back(ring_cycle);
    end
    collect_replies(1500, replies);
    foreach (replies[i]) begin
      found = -1;
      foreach (sent[n]) if (reply_matches(sent[n], replies[i])) found = n;
      if (found < 0) fail($sformatf("ring reset: unexpected packet %s", packet_text(replies[i])));
      else if (replies[i].status != ST_DONE) fail($sformatf("ring reset: %s not done", packet_text(replies[i])));
    end
    foreach (sent[n]) begin
      found = 0;
      foreach (replies[i]) if (reply_matches(sent[n], replies[i])) found = found + 1;
      if (found > 1) fail($sformatf("ring reset: %s came back %0d times", packet_text(sent[n]), found));
      if (found == 0 && sent_cycle[n] > release_cycle + 4) fail($sformatf("ring reset: %s sent after the reset was lost",
                                                                          packet_text(sent[n])));
    end
    note($sformatf("ring reset: %0d of %0d packets came back", replies.size(), sent.size()));

    // The clk domain kept its configuration, and the last writes landed
    checks_clear();
    check_read(0, REG_GAIN, 32'h3000);
    check_read(3, REG_THRESH, sent[23].data);
    check_read(0, REG_CLIP_T, sent[22].data);
    check_write(0, REG_CLIP_T, 32'd12345, ST_DONE);
    run_checks("registers after the ring reset");

    // A first byte at the 3rd edge after the release is dropped with its packet
    note("packet begun at the 3rd ring_clk edge after a 4-cycle ring reset");
    ring_reset_then_packet(4, 3, make_packet(0, OP_WRITE, REG_CLIP_T, 32'd1111));
    collect_replies(400, replies);
    if (replies.size() != 0) fail($sformatf("packet begun at the 3rd ring_clk edge after the reset came back as %s",
                                            packet_text(replies[0])));
    expect_read(0, REG_CLIP_T, 32'd12345, "CLIP_T after a packet at the 3rd edge");

    // A first byte at the 4th edge is accepted
    note("packet begun at the 4th ring_clk edge after a 4-cycle ring reset");
    ring_reset_then_packet(4, 4, make_packet(0, OP_WRITE, REG_CLIP_T, 32'd2222));
    collect_replies(400, replies);
    if (replies.size() != 1 || replies[0].status != ST_DONE || replies[0].addr != REG_CLIP_T) begin
      fail($sformatf("packet begun at the 4th ring_clk edge after the reset: %0d replies", replies.size()));
    end
    expect_read(0, REG_CLIP_T, 32'd2222, "CLIP_T after a packet at the 4th edge");

    // The same for a stage's node, which sees the packet later
    ring_reset_then_packet(4, 4, make_packet(3, OP_WRITE, REG_THRESH, 32'd7777));
    collect_replies(400, replies);
    if (replies.size() != 1 || replies[0].status != ST_DONE) fail("stage write begun at the 4th edge not done");
    expect_read(3, REG_THRESH, 32'd7777, "THRESH after a packet at the 4th edge");

    // In scan mode the first edge after the release is live, and the last edge in reset is not
    scan_mode = 1'b1;
    note("packet begun at the last ring_clk edge of a 4-cycle ring reset in scan mode");
    ring_reset_scan_then_packet(4, 0, make_packet(0, OP_WRITE, REG_CLIP_T, 32'd3333));
    collect_replies(400, replies);
    if (replies.size() != 0) fail($sformatf("packet begun in the ring reset in scan mode came back as %s",
                                            packet_text(replies[0])));
    expect_read(0, REG_CLIP_T, 32'd2222, "CLIP_T after a packet begun in the reset in scan mode");
    note("packet begun at the 1st ring_clk edge after a 4-cycle ring reset in scan mode");
    ring_reset_scan_then_packet(4, 1, make_packet(0, OP_WRITE, REG_CLIP_T, 32'd4444));
    collect_replies(400, replies);
    if (replies.size() != 1 || replies[0].status != ST_DONE || replies[0].addr != REG_CLIP_T) begin
      fail($sformatf("packet begun at the 1st ring_clk edge after the reset in scan mode: %0d replies", replies.size()));
    end
    expect_read(0, REG_CLIP_T, 32'd4444, "CLIP_T after a packet at the 1st edge in scan mode");
    scan_mode = 1'b0;
    expect_read(0, REG_GAIN, 32'h3000, "GAIN at the end");
    drain_chain();
    run_complete = 1;
  endtask

  // rst_n at its minimum length in every cycle of one write's trip to a node and back: CLIP_T at
  // the top, a table tap in a stage. The write comes back done or refused, a refused one has no
  // effect, and a done one may be undone by the reset (the top) or lost while posted (a stage).
  task automatic reset_during_write(input logic [7:0] hop);
    packet_t     replies[$];
    packet_t     packet;
    logic [15:0] addr;
    logic [31:0] earlier;
    logic [31:0] after_reset;
    logic [31:0] value;
    logic [31:0] new_value;
    longint      pushed;
    int          round_trip;
    int          refused;
    int          done;
    int          landed;
    string       what;
    addr = (hop == 0) ? REG_CLIP_T : REG_TABLE + 16'(37 * hop);
    refused = 0;
    done = 0;
    landed = 0;

    // Time one undisturbed write
    read_value(hop, addr, earlier, "before the resets");
    new_value = (hop == 0) ? 32'd1000 : ~earlier;
    while (ring_tx_queue.size() > 0) wait_ring(1);
    pushed = ring_cycle;
    push_packet(make_packet(hop, OP_WRITE, addr, new_value), 0);
    while (ring_rx_queue.size() == 0 && ring_cycle - pushed < 2000) wait_ring(1);
    round_trip = int'(ring_cycle - pushed);
    ring_rx_queue.delete();
    ring_rx_cycle.delete();

    for (int offset = 0; offset <= round_trip + 3; offset++) begin
      what = $sformatf("rst_n at offset %0d of a write to hop %0d", offset, hop);
      read_value(hop, addr, earlier, what);
      new_value = (hop == 0) ? 32'(1001 + offset) : ~earlier;
      after_reset = (hop == 0) ? 32'd32767 : earlier;
      while (ring_tx_queue.size() > 0) wait_ring(1);
      packet = make_packet(hop, OP_WRITE, addr, new_value);
      push_packet(packet, 0);
      wait_ring(offset);
      pulse_rst_n(4 * clk_period_ns);
      wait_clk_live();

      // Wait for the answer, then a little longer for anything unexpected
      pushed = ring_cycle;
      while (ring_rx_queue.size() == 0 && ring_cycle - pushed < 3 * round_trip + 40) wait_ring(1);
      collect_replies(20, replies);
      if (replies.size() != 1 || !reply_matches(packet, replies[0])) begin
        fail($sformatf("%s: %0d packets at ring_out, expected its answer alone", what, replies.size()));
        continue;
      end
      read_value(hop, addr, value, what);
      if (replies[0].status == ST_REFUSED) begin
        refused++;
        if (value != after_reset) fail($sformatf("%s: refused write left %08h", what, value));
      end else if (replies[0].status == ST_DONE) begin
        done++;
        if (value != after_reset && value != new_value) fail($sformatf("%s: done write left %08h", what, value));
      end else begin
        fail($sformatf("%s: answered status %0h", what, replies[0].status));
      end
      if (value == new_value) landed++;
    end
    note($sformatf("rst_n during a write to hop %0d, round trip %0d ring_clk cycles: %0d refused, %0d done, %0d landed",
                   hop, round_trip, refused, done, landed));
  endtask

  // Both resets at their minimum lengths, alone and together, landing in every cycle of a
  // table write's trip through stage 0's node and its crossing into the clk domain
  task automatic run_reset_both();
    localparam int TAPS = 128;
    packet_t     replies[$];
    packet_t     packet;
    logic [31:0] known[0:TAPS-1];
    logic [31:0] value;
    logic [31:0] new_value;
    longint      pushed;
    int          round_trip;
    int          tap;
    int          outcomes[0:2][0:3];
    int          landed[0:2];
    string       variant_name[0:2];
    watchdog_ns = 6.0e6;
    variant_name[0] = "rst_n";
    variant_name[1] = "ring_rst_n";
    variant_name[2] = "both resets";
    for (int v = 0; v < 3; v++) begin
      landed[v] = 0;
      for (int o = 0; o < 4; o++) outcomes[v][o] = 0;
    end

    // Random start: the pins stay high, samples and ring bytes are random, nothing is judged
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    background_valid_pct = 80;
    for (int n = 0; n < 150; n++) ring_tx_queue.push_back({1'($urandom), 1'($urandom), 8'($urandom)});
    wait_ring(160);

    // Both resets at their minimum lengths together
    note("both resets at their minimum lengths from the random start");
    fork
      pulse_rst_n(4 * clk_period_ns);
      pulse_ring_rst_n(4 * ring_period_ns);
      begin
        wait_clk(2);
        checks_on = 1;
      end
      begin
        wait_ring(2);
        ring_rx_queue.delete();
        ring_rx_cycle.delete();
        ring_monitor_on = 1;
      end
    join
    wait_clk_live();
    wait_ring_live();
    background_valid_pct = 0;
    measure_chain_latency();

    // Random configuration under which samples still pass unchanged but for the gain
    set_gain(16'($urandom_range(16'h1000, 16'h7000)));
    checks_clear();
    for (int k = 0; k < 4; k++) begin
      check_write(8'(k + 1), REG_THRESH, 32'($urandom_range(20000, 32767)), ST_DONE);
      check_write(8'(k + 1), REG_WINDOW, 32'($urandom_range(1, 4)), ST_DONE);
      check_write(8'(k + 1), REG_HALFLEN, 32'($urandom_range(51, 255)), ST_DONE);
      if (k > 0) check_write(8'(k + 1), REG_CTRL, 32'($urandom_range(0, 1)), ST_DONE);
    end
    check_write(0, REG_CLIP_T, 32'($urandom_range(20000, 32767)), ST_DONE);
    check_write(0, REG_CLIP_CTRL, 32'($urandom_range(0, 1)), ST_DONE);
    run_checks("random configuration");
    batch_clear();
    batch_defaults();
    for (int t = 0; t < TAPS; t++) begin
      known[t] = $urandom;
      void'(batch_add(1, OP_WRITE, REG_TABLE + 16'(t), known[t]));
    end
    ring_run_batch("known taps of stage 0");
    background_valid_pct = 80;

    // Time one undisturbed table write from ring_in to ring_out
    while (ring_tx_queue.size() > 0) wait_ring(1);
    pushed = ring_cycle;
    push_packet(make_packet(1, OP_WRITE, REG_TABLE, known[0]), 0);
    while (ring_rx_queue.size() == 0 && ring_cycle - pushed < 2000) wait_ring(1);
    round_trip = int'(ring_cycle - pushed);
    ring_rx_queue.delete();
    ring_rx_cycle.delete();
    note($sformatf("table write round trip %0d ring_clk cycles; resets land at offsets 0 to %0d", round_trip,
                   round_trip + 3));

    tap = 1;
    for (int variant = 0; variant < 3; variant++) begin
      for (int offset = 0; offset <= round_trip + 3; offset++) begin
        new_value = ~known[tap];
        while (ring_tx_queue.size() > 0) wait_ring(1);
        push_packet(make_packet(1, OP_WRITE, REG_TABLE + 16'(tap), new_value), 0);
        wait_ring(offset);
        case (variant)
          0: pulse_rst_n(4 * clk_period_ns);
          1: pulse_ring_rst_n(4 * ring_period_ns);
          default: begin
            fork
              pulse_rst_n(4 * clk_period_ns);
              pulse_ring_rst_n(4 * ring_period_ns);
            join
          end
        endcase
        wait_clk_live();
        wait_ring_live();

        // The write comes back done or refused, or is lost with a ring reset
        collect_replies(3 * round_trip + 40, replies);
        packet = make_packet(1, OP_WRITE, REG_TABLE + 16'(tap), new_value);
        if (replies.size() > 1 || (replies.size() == 1 && !reply_matches(packet, replies[0]))) begin
          fail($sformatf("%s at offset %0d: unexpected packets at ring_out, first %s", variant_name[variant], offset,
                         packet_text(replies[0])));
        end
        read_value(1, REG_TABLE + 16'(tap), value, $sformatf("%s at offset %0d", variant_name[variant], offset));
        if (replies.size() == 0) begin
          outcomes[variant][0]++;
          if (variant == 0) fail($sformatf("rst_n at offset %0d: the table write never came back", offset));
          if (value != known[tap] && value != new_value) fail($sformatf("%s at offset %0d: lost write left %08h",
                                                                      variant_name[variant], offset, value));
        end else if (replies[0].status == ST_REFUSED) begin
          outcomes[variant][1]++;
          if (value != known[tap]) fail($sformatf("%s at offset %0d: refused write took effect", variant_name[variant],
                                                  offset));
        end else if (replies[0].status == ST_DONE) begin
          outcomes[variant][2]++;
          if (variant == 1 && value != new_value) fail($sformatf("ring_rst_n at offset %0d: done write did not land",
                                                                 offset));
          if (value != known[tap] && value != new_value) fail($sformatf("%s at offset %0d: done write left %08h",
                                                                      variant_name[variant], offset, value));
        end else begin
          outcomes[variant][3]++;
          fail($sformatf("%s at offset %0d: table write answered status %0h", variant_name[variant], offset,
                         replies[0].status));
        end
        if (value == new_value) landed[variant]++;
        known[tap] = value;
        tap = (tap + 1) % TAPS;
      end
      note($sformatf("%s: %0d lost, %0d refused, %0d done, %0d other; the write landed %0d times",
                     variant_name[variant], outcomes[variant][0], outcomes[variant][1], outcomes[variant][2],
                     outcomes[variant][3], landed[variant]));
    end

    // rst_n alone during a write to every other node, so that each node's clk side also meets a
    // request that is still high when its reset ends
    for (int node = 0; node < 5; node++) begin
      if (node != 1) reset_during_write(8'(node));
    end

    // Afterwards the design works as after any reset
    checks_clear();
    check_read(0, REG_ID, ID_VALUE);
    check_read(0, REG_GAIN, 32'h4000);
    check_read(0, REG_CLIP_CTRL, 32'h0);
    check_read(0, REG_CLIP_T, 32'd32767);
    for (int k = 0; k < 4; k++) begin
      check_read(8'(k + 1), REG_CTRL, 32'h0);
      check_read(8'(k + 1), REG_THRESH, 32'd32767);
      check_read(8'(k + 1), REG_HALFLEN, 32'd255);
    end
    check_write(1, REG_TABLE + 16'd7, 32'h0123_4567, ST_DONE);
    check_read(1, REG_TABLE + 16'd7, 32'h0123_4567);
    run_checks("registers after the resets");
    set_gain(16'h5000);
    drain_chain();
    background_valid_pct = 0;
    drain_chain();
    measure_chain_latency();
    run_complete = 1;
  endtask
