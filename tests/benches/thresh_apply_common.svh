// Threshold apply bench machinery

  localparam int EXPECT_DEPTH = 2048;
  localparam int MAX_TRIALS = 96;
  localparam int MAX_LISTED = 64;
  localparam int TAPS = 512;
  localparam int CENTRE_TAP = 255;
  localparam int HALFLEN = 255;
  localparam logic [15:0] CENTRE_WORD_I = 16'd32767;
  localparam logic [15:0] BIG_I = 16'd30000;

  // Slots in pin time after a trial's first slot. The posted THRESH applies when the big peak's queue entry
  // frees, which puts the apply cycle w at the big peak's slot plus 14 (grant) + 1 + 255 + C + 2.
  localparam int APPLY_DELAY = 272 + HALFLEN;
  localparam int GRANT_DELAY = 14;
  localparam int TRAIN_START = 40;
  localparam int TRAIN_END = 30;
  localparam int SEARCH_TRAIN_END = 160;
  localparam int ABOVE_FROM = -40;
  localparam int BUSY_LOW = 20;
  localparam int BUSY_SPAN = 260;

  // Ring cycles after a trial's start: the disable is served after the latest big peak's grant
  localparam int DISABLE_AT = (BUSY_LOW + BUSY_SPAN + STAGE_DELAY + 40) * 2 / 5 + 1;

  // Enable offsets swept for each pair of thresholds, and the cycles of T that a slot may be judged by
  localparam int MAIN_OFFSETS = 11;
  localparam int SMALL_OFFSETS = 14;
  localparam int READ_LOW = 0;
  localparam int READ_HIGH = 12;

  localparam logic [7:0] OP_READ = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] ST_DONE = 8'h01;
  localparam logic [7:0] ST_REFUSED = 8'h02;
  localparam logic [7:0] ST_LOST = 8'hff;

  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_THRESH = 16'h0001;
  localparam logic [15:0] REG_WINDOW = 16'h0002;
  localparam logic [15:0] REG_HALFLEN = 16'h0003;
  localparam logic [15:0] REG_TABLE = 16'h1000;
  localparam logic [15:0] REG_SNAPSHOT = 16'h0004;
  localparam logic [15:0] REG_PEAK_COUNT = 16'h0010;
  localparam logic [15:0] REG_OVERFLOW_COUNT = 16'h0018;

  localparam int CLASS_UNCHANGED = 0;
  localparam int CLASS_OLD = 1;
  localparam int CLASS_NEW = 2;
  localparam int CLASS_OTHER = 3;

  localparam int KIND_ZERO = 1;
  localparam int KIND_BIG = 2;
  localparam int KIND_TRAIN = 3;

  typedef struct packed {
    logic [7:0]  hop;
    logic [7:0]  op;
    logic [15:0] addr;
    logic [31:0] data;
    logic [7:0]  status;
  } packet_t;

  typedef struct packed {
    int          trial;
    int          index;
    int          kind;
    logic [32:0] value;
  } slot_t;

  // Pairs of thresholds: a large step, with every train peak between the two, and a small one, where both give an
  // error
  localparam int PAIRS = 2;
  localparam logic [15:0] PAIR_OLD[0:PAIRS-1] = '{16'd20000, 16'd7087};
  localparam logic [15:0] PAIR_NEW[0:PAIRS-1] = '{16'd5000, 16'd6847};

  // Reporting

  int error_count = 0;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    if (error_count <= 40) $display("BENCH FAIL: %s (at %0.3f us)", message, $realtime / 1000.0);
  endfunction

  function automatic void note(input string message);
    $display("[%9.3f us] %s", $realtime / 1000.0, message);
  endfunction

  // Clocks
  // ring_clk runs free at its own period for the table load, then is locked to exactly 2.5 clk periods with its
  // rising edges an eighth of a clk period after a clk edge, so that trials started an even number of ring cycles
  // apart see every ring access served in the same clk cycle of the trial.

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
  function automatic logic [32:0] cancelled(input logic [32:0] x, input logic [31:0] e);
    longint p_i;
    longint p_q;
    p_i = (longint'(CENTRE_WORD_I) * longint'($signed(e[31:16])) + 16384) >>> 15;
    p_q = (longint'(CENTRE_WORD_I) * longint'($signed(e[15:0])) + 16384) >>> 15;
    return {1'b1, saturate(longint'($signed(x[31:16])) - longint'($signed(saturate(p_i)))),
            saturate(longint'($signed(x[15:0])) - longint'($signed(saturate(p_q))))};
  endfunction

  function automatic longint power_of(input logic [32:0] x);
    return longint'($signed(x[31:16])) * longint'($signed(x[31:16])) + longint'($signed(x[15:0])) *
           longint'($signed(x[15:0]));
  endfunction

  // A peak under one threshold: above it, with an error that is not zero in both I and Q
  function automatic bit peak_under(input logic [32:0] x, input logic [15:0] thresh);
    return x[32] && power_of(x) > longint'(thresh) * longint'(thresh) &&
           error_of(x[31:16], x[15:0], thresh, thresh) != 32'd0;
  endfunction

  function automatic logic [32:0] judged(input logic [32:0] x, input logic [15:0] thresh);
    return peak_under(x, thresh) ? cancelled(x, error_of(x[31:16], x[15:0], thresh, thresh)) : x;
  endfunction

  function automatic string slot_text(input logic [32:0] slot);
    if (!slot[32]) return $sformatf("(empty, %0d, %0d)", $signed(slot[31:16]), $signed(slot[15:0]));
    return $sformatf("(%0d, %0d)", $signed(slot[31:16]), $signed(slot[15:0]));
  endfunction

  function automatic string offset_text(input int offset);
    if (offset < 0) return $sformatf("w - %0d", -offset);
    if (offset > 0) return $sformatf("w + %0d", offset);
    return "w";
  endfunction

  // Train samples
  // Each train slot holds a peak of a magnitude between the two thresholds, at an angle, from a hash of the trial
  // and the slot. For the small step, the slots from w - 40, when the stage is long disabled, to w - 6 lie above
  // both thresholds, and later ones above both or between, so that slots judged with the old T are granted too.
  // The slot at w - 5, whose B and A straddle the apply, holds a fixed sample.

  function automatic int unsigned mix(input int unsigned value);
    int unsigned state;
    state = value * 32'h9e37_79b9 + 32'h7f4a_7c15;
    for (int round = 0; round < 3; round++) begin
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
    end
    return state;
  endfunction

  function automatic logic [32:0] train_sample(input int trial, input int pair, input int offset);
    int unsigned hash;
    int          low;
    int          high;
    int          magnitude;
    real         angle;
    logic [32:0] x;
    longint      power;
    if (offset == -5) return (pair == 0) ? {1'b1, MAIN_SAMPLE_I, MAIN_SAMPLE_Q} : {1'b1, 16'(-7172), 16'(-1153)};
    hash = mix(32'(trial) * 32'd4099 + 32'(offset + 1000));
    for (int attempt = 0; attempt < 8; attempt++) begin
      if (pair == 0) begin
        low = 6000;
        high = 15000;
      end else if (offset >= ABOVE_FROM && (offset < -5 || hash[31])) begin
        low = int'(PAIR_OLD[pair]) + 40;
        high = int'(PAIR_OLD[pair]) + 800;
      end else begin
        low = int'(PAIR_NEW[pair]) + 40;
        high = int'(PAIR_OLD[pair]) - 30;
      end
      magnitude = low + int'(hash % 32'(high - low + 1));
      angle = real'(mix(hash) % 62832) / 10000.0;
      x = {1'b1, 16'($rtoi(real'(magnitude) * $cos(angle))), 16'($rtoi(real'(magnitude) * $sin(angle)))};
      power = power_of(x);
      if (power > longint'(low) * longint'(low) && power < longint'(high) * longint'(high)) return x;
      hash = mix(hash);
    end
    return {1'b1, 16'(low + 10), 16'd0};
  endfunction

  // Trials

  int     trial_count = 0;
  int     trial_busy[0:MAX_TRIALS-1];
  int     trial_offset[0:MAX_TRIALS-1];
  int     trial_pair[0:MAX_TRIALS-1];
  int     trial_parity[0:MAX_TRIALS-1];
  int     trial_last[0:MAX_TRIALS-1];
  int     trial_refusals[0:MAX_TRIALS-1];
  bit     trial_finished[0:MAX_TRIALS-1];
  int     trial_big_class[0:MAX_TRIALS-1];
  int     trial_cancels[0:MAX_TRIALS-1];
  int     trial_cancel_index[0:MAX_TRIALS-1][0:7];
  int     trial_cancel_class[0:MAX_TRIALS-1][0:7];
  int     trial_events[0:MAX_TRIALS-1];
  int     trial_event_index[0:MAX_TRIALS-1][0:MAX_LISTED-1];
  bit     trial_event_overflow[0:MAX_TRIALS-1][0:MAX_LISTED-1];
  bit     trial_big_event[0:MAX_TRIALS-1];
  bit     trial_counted[0:MAX_TRIALS-1];
  longint trial_peak_count[0:MAX_TRIALS-1];
  longint trial_overflow_count[0:MAX_TRIALS-1];
  int     model_peaks[0:MAX_TRIALS-1][READ_LOW:READ_HIGH];
  int     model_overflows[0:MAX_TRIALS-1][READ_LOW:READ_HIGH];
  bit     model_fits[0:MAX_TRIALS-1][READ_LOW:READ_HIGH];
  int     trials_finished = 0;
  int     offsets_seen[-16:8];

  initial begin
    for (int t = 0; t < MAX_TRIALS; t++) begin
      trial_busy[t] = 0;
      trial_offset[t] = -1;
      trial_pair[t] = 0;
      trial_parity[t] = 0;
      trial_last[t] = 0;
      trial_refusals[t] = 0;
      trial_finished[t] = 0;
      trial_big_class[t] = CLASS_OTHER;
      trial_cancels[t] = 0;
      trial_events[t] = 0;
      trial_big_event[t] = 0;
      trial_counted[t] = 0;
      trial_peak_count[t] = 0;
      trial_overflow_count[t] = 0;
      for (int m = READ_LOW; m <= READ_HIGH; m++) begin
        model_peaks[t][m] = 0;
        model_overflows[t][m] = 0;
        model_fits[t][m] = 0;
      end
    end
    for (int k = -16; k <= 8; k++) offsets_seen[k] = 0;
  end

  function automatic bit is_train(input int trial, input int index);
    int distance;
    distance = index - trial_busy[trial];
    return distance >= TRAIN_START && index < trial_last[trial] && (distance - TRAIN_START) % 2 == trial_parity[trial];
  endfunction

  function automatic int offset_of(input int trial, input int index);
    return index - trial_busy[trial] - APPLY_DELAY;
  endfunction

  // Sample stream
  // Every slot is driven after a falling edge of clk and leaves smp_out_* CHAIN_LATENCY cycles later. Slots outside
  // a trial are valid zeros, so that a stray product shows at the output.

  localparam logic [32:0] ZERO_SLOT = {1'b1, 32'd0};

  slot_t       slot_queue[$];
  slot_t       expect_slot[0:EXPECT_DEPTH-1];
  bit          expect_armed[0:EXPECT_DEPTH-1];
  slot_t       event_slot[0:EXPECT_DEPTH-1];
  bit          event_armed[0:EXPECT_DEPTH-1];
  bit          recording = 0;
  longint      compared = 0;
  longint      trial_start_cycle = 0;

  initial begin
    for (int i = 0; i < EXPECT_DEPTH; i++) begin
      expect_armed[i] = 0;
      event_armed[i] = 0;
    end
  end

  always @(negedge clk) begin : drive_sample
    slot_t slot;
    slot.trial = -1;
    slot.index = 0;
    slot.kind = KIND_ZERO;
    slot.value = ZERO_SLOT;
    if (slot_queue.size() > 0) slot = slot_queue.pop_front();
    if (slot.trial >= 0 && slot.index == 0) trial_start_cycle = clk_cycle;
    smp_in_valid = slot.value[32];
    smp_in_i = slot.value[31:16];
    smp_in_q = slot.value[15:0];
    expect_slot[int'((clk_cycle + CHAIN_LATENCY) % EXPECT_DEPTH)] = slot;
    expect_armed[int'((clk_cycle + CHAIN_LATENCY) % EXPECT_DEPTH)] = recording;
    event_slot[int'((clk_cycle + EVENT_DELAY) % EXPECT_DEPTH)] = slot;
    event_armed[int'((clk_cycle + EVENT_DELAY) % EXPECT_DEPTH)] = recording;
  end

  // Judge one output against the old T alone and the new T alone
  function automatic int classify(input logic [32:0] x, input int pair, input logic [32:0] got);
    if (got == x) return CLASS_UNCHANGED;
    if (peak_under(x, PAIR_OLD[pair]) && got == judged(x, PAIR_OLD[pair])) return CLASS_OLD;
    if (peak_under(x, PAIR_NEW[pair]) && got == judged(x, PAIR_NEW[pair])) return CLASS_NEW;
    return CLASS_OTHER;
  endfunction

  function automatic string class_text(input int trial, input int class_found);
    if (class_found == CLASS_NEW) return $sformatf("T %0d", PAIR_NEW[trial_pair[trial]]);
    if (class_found == CLASS_OLD) return $sformatf("T %0d", PAIR_OLD[trial_pair[trial]]);
    if (class_found == CLASS_UNCHANGED) return "unchanged";
    return "neither T";
  endfunction

  function automatic string trial_text(input int trial);
    string enable;
    enable = (trial_offset[trial] >= 0) ? $sformatf("enable from w + %0d", trial_offset[trial] + 1) : "search";
    return $sformatf("trial %0d (T %0d to %0d, %s)", trial, PAIR_OLD[trial_pair[trial]], PAIR_NEW[trial_pair[trial]],
                     enable);
  endfunction

  always @(negedge clk) begin : check_output
    int          index;
    int          class_found;
    int          pair;
    slot_t       slot;
    logic [32:0] got;
    logic [32:0] mixed;
    index = int'(clk_cycle % EXPECT_DEPTH);
    got = {smp_out_valid, smp_out_i, smp_out_q};
    if (expect_armed[index]) begin
      slot = expect_slot[index];
      compared = compared + 1;
      if (slot.trial < 0) begin
        if (got != slot.value) fail($sformatf("output at cycle %0d outside the trials is %s, expected %s", clk_cycle,
                                              slot_text(got), slot_text(slot.value)));
      end else begin
        pair = trial_pair[slot.trial];
        class_found = classify(slot.value, pair, got);
        if (class_found == CLASS_OTHER) begin
          mixed = cancelled(slot.value, error_of(slot.value[31:16], slot.value[15:0], PAIR_OLD[pair], PAIR_NEW[pair]));
          fail({$sformatf("%s, slot %s: x = %s left as %s; ", trial_text(slot.trial),
                          offset_text(offset_of(slot.trial, slot.index)), slot_text(slot.value), slot_text(got)),
                $sformatf("T %0d alone gives %s, T %0d alone %s, B from T %0d and A from T %0d %s", PAIR_NEW[pair],
                          slot_text(judged(slot.value, PAIR_NEW[pair])), PAIR_OLD[pair],
                          slot_text(judged(slot.value, PAIR_OLD[pair])), PAIR_OLD[pair], PAIR_NEW[pair],
                          slot_text(mixed))});
        end
        if (slot.kind == KIND_BIG) begin
          trial_big_class[slot.trial] = class_found;
        end else if (class_found != CLASS_UNCHANGED) begin
          if (slot.kind != KIND_TRAIN) begin
            fail($sformatf("%s: slot %0d, which holds no peak, left as %s", trial_text(slot.trial), slot.index,
                           slot_text(got)));
          end else if (trial_cancels[slot.trial] < 8) begin
            trial_cancel_index[slot.trial][trial_cancels[slot.trial]] = slot.index;
            trial_cancel_class[slot.trial][trial_cancels[slot.trial]] = class_found;
          end
          trial_cancels[slot.trial] = trial_cancels[slot.trial] + 1;
        end
        if (slot.index == trial_last[slot.trial]) finish_trial(slot.trial);
      end
    end
    expect_armed[index] = 0;
  end

  // Peak events, where the level shows them: each must belong to a peak of the trial
  always @(negedge clk) begin : check_events
    int    index;
    slot_t slot;
    index = int'(clk_cycle % EXPECT_DEPTH);
    if (EVENTS_VISIBLE && event_armed[index]) begin
      slot = event_slot[index];
      if (event_overflow && !event_peak) fail($sformatf("evt_overflow without evt_peak at cycle %0d", clk_cycle));
      if (event_peak) begin
        if (slot.trial < 0 || slot.kind == KIND_ZERO) begin
          fail($sformatf("evt_peak at cycle %0d for a slot that holds no peak", clk_cycle));
        end else if (slot.kind == KIND_BIG) begin
          trial_big_event[slot.trial] = !event_overflow;
        end else begin
          if (trial_events[slot.trial] < MAX_LISTED) begin
            trial_event_index[slot.trial][trial_events[slot.trial]] = slot.index;
            trial_event_overflow[slot.trial][trial_events[slot.trial]] = event_overflow;
          end
          trial_events[slot.trial] = trial_events[slot.trial] + 1;
        end
      end
    end
    event_armed[index] = 0;
  end

  // Model of one trial, with every slot judged by the T of its cycle t_read
  // The stage is enabled from w + offset + 1, and a train slot meets the arbiter at its t14. Each slot that meets an
  // enabled arbiter is a peak or not under its own T; the first two peaks take the two free allocators and the rest
  // overflow.
  function automatic bit model_fits_trial(input int trial, input int read_cycle, output int peaks,
                                          output int overflows, output string first_difference);
    int          cancels;
    int          events;
    int          offset;
    bit          overflowed;
    logic [15:0] thresh;
    logic [32:0] x;
    bit          fits;
    int          pair;
    pair = trial_pair[trial];
    cancels = 0;
    events = 0;
    peaks = 1;
    overflows = 0;
    fits = 1;
    first_difference = "";
    for (int index = trial_busy[trial] + TRAIN_START; index <= trial_last[trial]; index++) begin
      if (!is_train(trial, index)) continue;
      offset = offset_of(trial, index);
      if (offset + GRANT_DELAY < trial_offset[trial] + 1) continue;
      x = train_sample(trial, pair, offset);
      thresh = (offset + read_cycle >= 0) ? PAIR_NEW[pair] : PAIR_OLD[pair];
      if (!peak_under(x, thresh)) continue;
      peaks = peaks + 1;
      overflowed = (cancels >= 2);

      // Grants
      if (!overflowed) begin
        if (fits && (cancels >= trial_cancels[trial] || trial_cancel_index[trial][cancels] != index ||
                     trial_cancel_class[trial][cancels] != ((thresh == PAIR_NEW[pair]) ? CLASS_NEW : CLASS_OLD))) begin
          fits = 0;
          first_difference = $sformatf("grant %0d should be slot %s, cancelled with T %0d alone", cancels + 1,
                                       offset_text(offset), thresh);
        end
        cancels = cancels + 1;
      end else begin
        overflows = overflows + 1;
      end

      // Events, where the level shows them
      if (EVENTS_VISIBLE) begin
        if (fits && (events >= trial_events[trial] || trial_event_index[trial][events] != index ||
                     trial_event_overflow[trial][events] != overflowed)) begin
          fits = 0;
          first_difference = $sformatf("slot %s should raise evt_peak%s", offset_text(offset),
                                       overflowed ? " and evt_overflow" : "");
        end
        events = events + 1;
      end
    end
    if (fits && cancels != trial_cancels[trial]) begin
      fits = 0;
      first_difference = $sformatf("%0d slots cancelled, %0d expected", trial_cancels[trial], cancels);
    end
    if (fits && EVENTS_VISIBLE && events != trial_events[trial]) begin
      fits = 0;
      first_difference = $sformatf("%0d peak events, %0d expected", trial_events[trial], events);
    end
    return fits;
  endfunction

  // Judge a trial once its last slot has left
  function automatic void finish_trial(input int trial);
    int    peaks;
    int    overflows;
    int    cancelled_new;
    string difference;
    string reads;
    string cancel_list;
    bit    any;
    int    grants;
    int    offset;
    trial_finished[trial] = 1;
    trials_finished = trials_finished + 1;
    if (trial_big_class[trial] != CLASS_OLD) fail($sformatf("%s: the big peak was not cancelled with T %0d",
                                                            trial_text(trial), PAIR_OLD[trial_pair[trial]]));
    if (EVENTS_VISIBLE && !trial_big_event[trial]) fail($sformatf("%s: no grant event for the big peak",
                                                                  trial_text(trial)));
    if (trial_cancels[trial] != 2) begin
      fail($sformatf("%s: %0d train peaks cancelled, not the two that the free allocators take", trial_text(trial),
                     trial_cancels[trial]));
    end

    // Hold the judgement to one threshold from slot to slot: never the old T after the new
    cancelled_new = 0;
    cancel_list = "";
    for (int c = 0; c < trial_cancels[trial] && c < 8; c++) begin
      offset = offset_of(trial, trial_cancel_index[trial][c]);
      if (trial_cancel_class[trial][c] == CLASS_NEW) cancelled_new = 1;
      if (trial_cancel_class[trial][c] == CLASS_OLD && cancelled_new) begin
        fail($sformatf("%s: slot %s judged with the old T after a slot judged with the new", trial_text(trial),
                       offset_text(offset)));
      end
      cancel_list = {cancel_list, $sformatf(" %s (%s)", offset_text(offset),
                                            class_text(trial, trial_cancel_class[trial][c]))};
      if (offset >= -16 && offset <= 8) offsets_seen[offset] = offsets_seen[offset] + 1;
    end

    // Hold the grant events to the cancelled slots, where the level shows them
    if (EVENTS_VISIBLE) begin
      grants = 0;
      for (int v = 0; v < trial_events[trial] && v < MAX_LISTED; v++) begin
        if (!trial_event_overflow[trial][v]) begin
          if (grants >= trial_cancels[trial] || grants >= 8 ||
              trial_cancel_index[trial][grants] != trial_event_index[trial][v]) begin
            fail($sformatf("%s: a grant event for slot %s, which left uncancelled", trial_text(trial),
                           offset_text(offset_of(trial, trial_event_index[trial][v]))));
          end
          grants = grants + 1;
        end
      end
      if (grants != trial_cancels[trial]) begin
        fail($sformatf("%s: %0d grant events for %0d cancelled slots", trial_text(trial), grants,
                       trial_cancels[trial]));
      end
    end

    // Compare with the model for each cycle that T may be read in, where the enable's cycle is known
    if (trial_offset[trial] < 0) begin
      note($sformatf("%s: enable after %0d refusals; cancelled%s", trial_text(trial), trial_refusals[trial],
                     cancel_list));
      return;
    end
    reads = "";
    any = 0;
    difference = "";
    for (int m = READ_LOW; m <= READ_HIGH; m++) begin
      string this_difference;
      model_fits[trial][m] = model_fits_trial(trial, m, peaks, overflows, this_difference);
      model_peaks[trial][m] = peaks;
      model_overflows[trial][m] = overflows;
      if (model_fits[trial][m]) begin
        reads = {reads, $sformatf(" t%0d", m)};
        any = 1;
      end else if (m == 4) begin
        difference = this_difference;
      end
    end
    note($sformatf("%s: enable after %0d refusals; cancelled%s; fits T read at%s", trial_text(trial),
                   trial_refusals[trial], cancel_list, any ? reads : " no cycle"));
    if (!any) fail($sformatf("%s: no single cycle of T gives these grants (with T of t4: %s)", trial_text(trial),
                             difference));
  endfunction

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

  function automatic bit reply_of(input packet_t request, input packet_t reply);
    return reply.hop == request.hop - 8'(RING_NODES) && reply.op == request.op && reply.addr == request.addr &&
           (request.op == OP_READ || reply.data == request.data);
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
        if (!found && reply_of(request, ring_rx_queue[i])) begin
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

  // Write, sending a refused packet again at once
  task automatic write_reg(input logic [7:0] hop, input logic [15:0] addr, input logic [31:0] data,
                           input string what, output int refusals);
    packet_t reply;
    refusals = 0;
    for (int attempt = 0; attempt < 60; attempt++) begin
      ring_access(hop, OP_WRITE, addr, data, reply);
      if (reply.status != ST_REFUSED) break;
      refusals = refusals + 1;
    end
    if (reply.status != ST_DONE) begin
      fail($sformatf("%s: write of %08h to hop %0d addr %04h answered %0h after %0d refusals", what, data, hop, addr,
                     reply.status, refusals));
    end
  endtask

  task automatic write_once(input logic [7:0] hop, input logic [15:0] addr, input logic [31:0] data, input string what);
    int refusals;
    write_reg(hop, addr, data, what, refusals);
  endtask

  task automatic read_reg(input logic [7:0] hop, input logic [15:0] addr, output logic [31:0] value,
                          input string what);
    packet_t reply;
    ring_access(hop, OP_READ, addr, 32'h0, reply);
    if (reply.status != ST_DONE) fail($sformatf("%s: read of hop %0d addr %04h answered %0h", what, hop, addr,
                                                reply.status));
    value = reply.data;
  endtask

  function automatic logic [31:0] tap_word(input int tap);
    return (tap == CENTRE_TAP) ? {CENTRE_WORD_I, 16'd0} : 32'd0;
  endfunction

  // Pulse table with only the centre tap, written 26 ring cycles apart; any write not answered done is sent again
  task automatic load_table();
    packet_t request;
    bit      done[0:TAPS-1];
    int      again;
    for (int tap = 0; tap < TAPS; tap++) begin
      done[tap] = 0;
      push_packet(make_packet(STAGE_HOP, OP_WRITE, REG_TABLE + 16'(tap), tap_word(tap)));
      push_idle(17);
    end
    while (ring_tx_queue.size() > 0) wait_ring(1);
    wait_ring(200);
    while (ring_rx_queue.size() > 0) begin
      request = ring_rx_queue.pop_front();
      if (request.status == ST_DONE && request.op == OP_WRITE && request.addr[15:9] == 7'b0001_000) begin
        done[request.addr[8:0]] = 1;
      end
    end
    again = 0;
    for (int tap = 0; tap < TAPS; tap++) begin
      if (!done[tap]) begin
        write_once(STAGE_HOP, REG_TABLE + 16'(tap), tap_word(tap), "table");
        again = again + 1;
      end
    end
    note($sformatf("pulse table written, %0d taps, %0d sent again", TAPS, again));
  endtask

  task automatic lock_ring_clk();
    while (ring_tx_queue.size() > 0) wait_ring(1);
    lock_request = 1;
    while (!ring_locked) wait_ring(1);
    wait_ring(1);
    lock_cycle = ring_cycle;
    note($sformatf("ring_clk locked to 2.5 clk periods at ring cycle %0d", lock_cycle));
  endtask

  // One trial
  // Starts with the stage enabled at the pair's old T, idle. The big peak at slot busy is granted and holds an
  // allocator's queue; the stage is then disabled and THRESH = new T posted, and CTRL = 1 is sent and sent again at
  // once each time it is refused. The train of peaks runs from 40 slots after the big peak to w + 30, or further in
  // a search, where the enable can come later. The stage ends enabled at next_thresh, idle.
  task automatic trial(input int busy, input int pair, input int parity, input int offset,
                       input logic [15:0] next_thresh, output int refusals);
    slot_t   slot;
    packet_t disable_packet;
    packet_t thresh_packet;
    packet_t reply;
    longint  disabled_at;
    int      number;
    int      restore_refusals;
    logic [31:0] peaks;
    logic [31:0] overflows;
    number = trial_count;
    if (number >= MAX_TRIALS) begin
      fail("too many trials");
      refusals = -1;
      return;
    end
    trial_count = trial_count + 1;
    trial_busy[number] = busy;
    trial_pair[number] = pair;
    trial_parity[number] = parity;
    trial_offset[number] = offset;
    trial_last[number] = busy + APPLY_DELAY + ((offset >= 0) ? TRAIN_END : SEARCH_TRAIN_END) + 1;

    // Start an even number of ring cycles after the lock, with slots and packets queued together
    while (ring_tx_queue.size() > 0 || slot_queue.size() > 0) wait_ring(1);
    wait_ring(1);
    if ((ring_cycle - lock_cycle) % 2 != 0) wait_ring(1);
    for (int index = 0; index <= trial_last[number]; index++) begin
      slot.trial = number;
      slot.index = index;
      slot.kind = KIND_ZERO;
      slot.value = ZERO_SLOT;
      if (index == busy) begin
        slot.kind = KIND_BIG;
        slot.value = {1'b1, BIG_I, 16'd0};
      end else if (is_train(number, index)) begin
        slot.kind = KIND_TRAIN;
        slot.value = train_sample(number, pair, offset_of(number, index));
      end
      slot_queue.push_back(slot);
    end
    disable_packet = make_packet(STAGE_HOP, OP_WRITE, REG_CTRL, 32'h0);
    thresh_packet = make_packet(STAGE_HOP, OP_WRITE, REG_THRESH, 32'(PAIR_NEW[pair]));
    push_idle(DISABLE_AT);
    push_packet(disable_packet);

    // Disable, post the new T, then enable until accepted
    wait_reply(disable_packet, 1000, reply);
    disabled_at = clk_cycle;
    if (reply.status != ST_DONE) fail($sformatf("%s: disable answered %0h", trial_text(number), reply.status));
    if (disabled_at > trial_start_cycle + longint'(busy + APPLY_DELAY + ABOVE_FROM + STAGE_DELAY)) begin
      fail($sformatf("%s: the disable was answered in cycle %0d of the trial, after the train's first peak above T %0d",
                     trial_text(number), disabled_at - trial_start_cycle, PAIR_OLD[pair]));
    end
    push_packet(thresh_packet);
    wait_reply(thresh_packet, 1000, reply);
    if (reply.status != ST_DONE) fail($sformatf("%s: THRESH = %0d answered %0h", trial_text(number), PAIR_NEW[pair],
                                                reply.status));
    write_reg(STAGE_HOP, REG_CTRL, 32'h1, "trial enable", refusals);
    trial_refusals[number] = refusals;

    // Return to enabled at the next trial's T once the train has passed the stage
    while (slot_queue.size() > 0) wait_clk(1);
    wait_clk(STAGE_DELAY + GRANT_DELAY + 8);
    write_once(STAGE_HOP, REG_CTRL, 32'h0, "trial end: disable");
    write_once(STAGE_HOP, REG_THRESH, 32'(next_thresh), "trial end: T");
    if (!EVENTS_VISIBLE) begin
      write_once(0, REG_SNAPSHOT, 32'h1, "trial end: snapshot");
      read_reg(0, REG_PEAK_COUNT + 16'(STAGE_INDEX), peaks, "trial end: peaks");
      read_reg(0, REG_OVERFLOW_COUNT + 16'(STAGE_INDEX), overflows, "trial end: overflows");
      trial_peak_count[number] = longint'(peaks);
      trial_overflow_count[number] = longint'(overflows);
      trial_counted[number] = 1;
    end
    write_reg(STAGE_HOP, REG_CTRL, 32'h1, "trial end: enable", restore_refusals);
  endtask

  // Find the big peak's slot at which the enable is served in the apply cycle w itself
  // Moving the big peak one slot later moves w one cycle later, while the enable's attempts keep their cycles. The
  // last slot at which the enable is still served at a given attempt therefore puts that attempt in w, and each slot
  // earlier puts it one cycle after w.
  task automatic find_busy(output int busy, output int refusals_at);
    int low;
    int high;
    int middle;
    int refusals;
    int target;
    trial(BUSY_LOW, 0, 0, -1, PAIR_OLD[0], refusals);
    target = refusals + 1;
    note($sformatf("busy search: big peak at slot %0d, enable served after %0d refusals", BUSY_LOW, refusals));
    low = BUSY_LOW;
    high = BUSY_LOW + BUSY_SPAN;
    trial(high, 0, 1, -1, PAIR_OLD[0], refusals);
    note($sformatf("busy search: big peak at slot %0d, enable served after %0d refusals", high, refusals));
    if (refusals <= target) fail($sformatf("busy search: %0d refusals at slot %0d, so the range holds no step past %0d",
                                           refusals, high, target));
    while (high - low > 1) begin
      middle = (low + high) / 2;
      trial(middle, 0, middle % 2, -1, PAIR_OLD[0], refusals);
      note($sformatf("busy search: big peak at slot %0d, enable served after %0d refusals", middle, refusals));
      if (refusals <= target) low = middle;
      else high = middle;
    end
    busy = low;
    refusals_at = target;
    if (busy - BUSY_LOW < SMALL_OFFSETS) fail($sformatf("busy search: the step lies at slot %0d, too close to %0d",
                                                         busy, BUSY_LOW));
    note($sformatf("busy search: with the big peak at slot %0d the enable is served in w after %0d refusals", busy,
                   target));
  endtask

  // Reset and configuration: C = 255, W = 1, the centre tap alone, T = 20,000, enabled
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
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    wait_clk(8);
    wait_ring(8);
    recording = 1;
    note("reset done");
    load_table();
    write_once(STAGE_HOP, REG_HALFLEN, 32'(HALFLEN), "C");
    write_once(STAGE_HOP, REG_WINDOW, 32'd1, "W");
    write_once(STAGE_HOP, REG_THRESH, 32'(PAIR_OLD[0]), "T");
    write_once(STAGE_HOP, REG_CTRL, 32'h1, "enable");
    note($sformatf("%s: C = %0d, W = 1, T = %0d, enabled", STAGE_NAME, HALFLEN, PAIR_OLD[0]));
  endtask

  // Watchdog
  initial begin : watchdog
    #2.5e6;
    fail("watchdog: run still going after 2.5 ms");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic run_bench();
    int    busy;
    int    target;
    int    refusals;
    int    pair;
    int    parity;
    int    offset;
    int    next_pair;
    int    total;
    string reads;
    string offsets;
    bit    any;
    string difference;
    longint peaks_before;
    longint overflows_before;
    longint peaks_found[0:MAX_TRIALS-1];
    longint overflows_found[0:MAX_TRIALS-1];
    note($sformatf("%s, clk period %0.3f ns", LEVEL_NAME, clk_period_ns));
    ring_in_valid = 1'b0;
    ring_in_first = 1'b0;
    ring_in_data = 8'h00;

    // Check the arithmetic against the specification's worked case
    if (error_of(16'd20000, 16'd0, 16'd10000, 16'd10000) != {16'd10001, 16'd0}) begin
      fail("model: e of (20000, 0) at T = 10000 is not (10001, 0)");
    end

    reset_and_configure();
    lock_ring_clk();
    find_busy(busy, target);
    peaks_before = 0;
    overflows_before = 0;
    for (int t = 0; t < MAX_TRIALS; t++) begin
      peaks_found[t] = 0;
      overflows_found[t] = 0;
    end

    // Sweep the enable over the cycles after w, at each parity of the train, for both pairs of thresholds
    total = MAIN_OFFSETS + SMALL_OFFSETS;
    for (int step = 0; step < 2 * total; step++) begin
      pair = (step % total < MAIN_OFFSETS) ? 0 : 1;
      offset = (pair == 0) ? step % total : step % total - MAIN_OFFSETS;
      parity = step / total;
      next_pair = (step + 1 < 2 * total && (step + 1) % total >= MAIN_OFFSETS) ? 1 : 0;
      trial(busy - offset, pair, parity, offset, PAIR_OLD[next_pair], refusals);
      if (refusals != target) fail($sformatf("%s: the enable was served after %0d refusals, not %0d, so not in w + %0d",
                                             trial_text(trial_count - 1), refusals, target, offset));
    end

    // Let the last outputs arrive
    while (slot_queue.size() > 0) wait_clk(1);
    wait_clk(CHAIN_LATENCY + 16);
    if (trials_finished != trial_count) fail($sformatf("%0d of %0d trials judged", trials_finished, trial_count));

    // Hold every trial's counters to three grants: the big peak and the two free allocators
    if (!EVENTS_VISIBLE) begin
      for (int t = 0; t < trial_count; t++) begin
        peaks_found[t] = trial_peak_count[t] - peaks_before;
        overflows_found[t] = trial_overflow_count[t] - overflows_before;
        peaks_before = trial_peak_count[t];
        overflows_before = trial_overflow_count[t];
        if (!trial_counted[t]) fail($sformatf("%s: counters not read", trial_text(t)));
        else if (peaks_found[t] - overflows_found[t] != 3) begin
          fail($sformatf("%s: %0d peaks and %0d overflows counted, so %0d grants, not 3", trial_text(t), peaks_found[t],
                         overflows_found[t], peaks_found[t] - overflows_found[t]));
        end
      end
    end

    // Find the cycles of T that explain every swept trial, counters included
    reads = "";
    any = 0;
    difference = "";
    for (int m = READ_LOW; m <= READ_HIGH; m++) begin
      bit fits;
      fits = 1;
      for (int t = 0; t < trial_count; t++) begin
        if (trial_offset[t] < 0) continue;
        if (!model_fits[t][m]) begin
          if (fits && m == 4) difference = $sformatf("%s gives other grants", trial_text(t));
          fits = 0;
        end else if (!EVENTS_VISIBLE && (peaks_found[t] != longint'(model_peaks[t][m]) ||
                                         overflows_found[t] != longint'(model_overflows[t][m]))) begin
          if (fits && m == 4) difference = $sformatf("%s counts %0d peaks and %0d overflows, %0d and %0d expected",
                                                     trial_text(t), peaks_found[t], overflows_found[t],
                                                     model_peaks[t][m], model_overflows[t][m]);
          fits = 0;
        end
      end
      if (fits) begin
        reads = {reads, $sformatf(" t%0d", m)};
        any = 1;
      end
    end
    if (!any) fail($sformatf("no single cycle of T explains every trial (with T of t4: %s)", difference));
    else note($sformatf("every swept trial fits T read at%s", reads));
    offsets = "";
    for (int k = -16; k <= 8; k++) offsets = {offsets, $sformatf(" %0d:%0d", k, offsets_seen[k])};
    note($sformatf("granted train slots by offset from w:%s", offsets));
    note($sformatf("%0d trials, %0d output slots compared", trial_count, compared));
    if (compared < 50000) fail($sformatf("only %0d output slots compared", compared));
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d failures", error_count);
    end
    $finish;
  endtask
