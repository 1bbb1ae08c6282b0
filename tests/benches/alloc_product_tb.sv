// Allocator product against release 2.0
`timescale 1ns/1ps

module alloc_product_tb;

  localparam int CORNERS = 9;
  localparam int COMBINATIONS = CORNERS * CORNERS * CORNERS * CORNERS;
  localparam int TABLE_WORDS = 512;
  localparam int CENTRE_TAP = 255;
  localparam logic signed [15:0] CORNER [CORNERS] = '{
    -16'sd32768, -16'sd32767, -16'sd16384, -16'sd1, 16'sd0, 16'sd1, 16'sd16384, 16'sd32766, 16'sd32767
  };

  // Edges from a tap's address register to the allocator's product, sum and output registers
  localparam int PRODUCT_EDGES = 4;
  localparam int SUM_EDGES = 5;
  localparam int OUTPUT_EDGES = 6;
  localparam int READ_EDGES = 2;

  localparam int RANDOM_HALFLENS = 8;
  localparam int RANDOM_HALFLEN [RANDOM_HALFLENS] = '{51, 52, 64, 77, 128, 200, 254, 255};

  // Spec bounds of the three products and the two parts
  localparam longint K_LIMIT = 64'sd2147483648;
  localparam longint K2_LIMIT = 64'sd2147483648 - 64'sd32768;
  localparam longint REAL_LIMIT = 64'sd2147483648 - 64'sd32768;
  localparam longint IMAGINARY_LOW = -64'sd2147483648 + 64'sd65536;
  localparam longint IMAGINARY_HIGH = 64'sd2147483648;

  // Clock and shared inputs

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  halflen = 8'd51;
  logic        grant = 1'b0;
  logic [15:0] e_i = 16'd0;
  logic [15:0] e_q = 16'd0;
  logic        tbl_we = 1'b0;
  logic        tbl_re = 1'b0;
  logic [8:0]  tbl_addr = 9'd0;
  logic [31:0] tbl_wdata = 32'd0;

  always #4.069 clk = ~clk;

  // Outputs of the mainline and of release 2.0

  logic        queue_full;
  logic        busy;
  logic [31:0] tbl_rdata;
  logic [15:0] product_i;
  logic [15:0] product_q;

  logic        release_queue_full;
  logic        release_busy;
  logic [31:0] release_tbl_rdata;
  logic [15:0] release_product_i;
  logic [15:0] release_product_q;

  cfr_allocator dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .halflen    (halflen),
    .grant      (grant),
    .e_i        (e_i),
    .e_q        (e_q),
    .queue_full (queue_full),
    .busy       (busy),
    .tbl_we     (tbl_we),
    .tbl_re     (tbl_re),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (tbl_rdata),
    .product_i  (product_i),
    .product_q  (product_q)
  );

  r20_cfr_allocator release_dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .halflen    (halflen),
    .grant      (grant),
    .e_i        (e_i),
    .e_q        (e_q),
    .queue_full (release_queue_full),
    .busy       (release_busy),
    .tbl_we     (tbl_we),
    .tbl_re     (tbl_re),
    .tbl_addr   (tbl_addr),
    .tbl_wdata  (tbl_wdata),
    .tbl_rdata  (release_tbl_rdata),
    .product_i  (release_product_i),
    .product_q  (release_product_q)
  );

  // Bench state

  longint      edges = 0;
  bit          failed = 1'b0;
  logic [31:0] table_words [TABLE_WORDS];
  logic [63:0] taps [longint];
  logic [31:0] reads [longint];
  longint      last_grant = -100000;
  int unsigned random_state = 32'h2545f491;
  bit          corner_seen [COMBINATIONS];
  int          corner_count = 0;
  longint      tap_count = 0;
  longint      read_count = 0;
  longint      full_cycles = 0;
  longint      pulse_count = 0;
  longint      largest_k1 = 0;
  longint      largest_k2 = 0;
  longint      largest_k3 = 0;
  longint      largest_real = 0;
  longint      lowest_imaginary = 0;
  longint      highest_imaginary = 0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [15:0] corner_value(int index);
    return CORNER[index];
  endfunction

  function automatic int corner_index(logic [15:0] value);
    for (int index = 0; index < CORNERS; index++) begin
      if (value == CORNER[index]) return index;
    end
    return -1;
  endfunction

  function automatic logic [31:0] corner_pair(int index);
    return {corner_value(index / CORNERS), corner_value(index % CORNERS)};
  endfunction

  // Half of the values from the corner set, the rest uniform
  function automatic logic [15:0] mixed_value();
    int unsigned draw;
    draw = next_random();
    if (draw[0]) return corner_value(int'(draw[31:8] % CORNERS));
    return draw[23:8];
  endfunction

  function automatic longint signed_value(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic string pair_text(logic [31:0] word);
    return $sformatf("(%0d, %0d)", signed_value(word[31:16]), signed_value(word[15:0]));
  endfunction

  function automatic string tap_text(logic [63:0] entry);
    return $sformatf("h = %s, e = %s", pair_text(entry[63:32]), pair_text(entry[31:0]));
  endfunction

  function automatic longint round_saturate(longint sum);
    longint rounded;
    rounded = (sum + 64'sd16384) >>> 15;
    if (rounded > 32767) return 32767;
    if (rounded < -32767) return -32767;
    return rounded;
  endfunction

  // Report only the first failure, since the statements after $finish still run in this time step
  task automatic fail(string message);
    if (!failed) $display("ALLOC PRODUCT FAIL edge %0d: %s", edges, message);
    failed = 1'b1;
    $finish;
  endtask

  // Compare every output port and both sums of the two designs
  task automatic compare_designs();
    string context_text;
    context_text = taps.exists(edges - SUM_EDGES) ? {" (", tap_text(taps[edges - SUM_EDGES]), ")"} : "";
    if (queue_full !== release_queue_full) begin
      fail($sformatf("queue_full mismatch: mainline %b, release 2.0 %b", queue_full, release_queue_full));
    end
    if (busy !== release_busy) begin
      fail($sformatf("busy mismatch: mainline %b, release 2.0 %b", busy, release_busy));
    end
    if (tbl_rdata !== release_tbl_rdata) begin
      fail($sformatf("tbl_rdata mismatch: mainline %h, release 2.0 %h", tbl_rdata, release_tbl_rdata));
    end
    if (dut.sum_i !== release_dut.sum_i) begin
      fail($sformatf("sum_i mismatch: mainline %h, release 2.0 %h%s", dut.sum_i, release_dut.sum_i, context_text));
    end
    if (dut.sum_q !== release_dut.sum_q) begin
      fail($sformatf("sum_q mismatch: mainline %h, release 2.0 %h%s", dut.sum_q, release_dut.sum_q, context_text));
    end
    context_text = taps.exists(edges - OUTPUT_EDGES) ? {" (", tap_text(taps[edges - OUTPUT_EDGES]), ")"} : "";
    if (product_i !== release_product_i) begin
      fail($sformatf("product_i mismatch: mainline %h, release 2.0 %h%s", product_i, release_product_i, context_text));
    end
    if (product_q !== release_product_q) begin
      fail($sformatf("product_q mismatch: mainline %h, release 2.0 %h%s", product_q, release_product_q, context_text));
    end
  endtask

  // Check the three products against the identity of the spec and its bounds
  task automatic check_products(logic [63:0] entry);
    longint h_i, h_q, e_in_phase, e_quadrature, k1, k2, k3, real_part, imaginary_part;
    h_i = signed_value(entry[63:48]);
    h_q = signed_value(entry[47:32]);
    e_in_phase = signed_value(entry[31:16]);
    e_quadrature = signed_value(entry[15:0]);
    k1 = e_in_phase * (h_i + h_q);
    k2 = h_i * (e_quadrature - e_in_phase);
    k3 = h_q * (e_in_phase + e_quadrature);
    real_part = h_i * e_in_phase - h_q * e_quadrature;
    imaginary_part = h_i * e_quadrature + h_q * e_in_phase;

    if (k1 - k3 != real_part || k1 + k2 != imaginary_part) begin
      fail($sformatf("identity mismatch: k1 %0d, k2 %0d, k3 %0d against %0d, %0d (%s)",
                     k1, k2, k3, real_part, imaginary_part, tap_text(entry)));
    end
    if (k1 > K_LIMIT || -k1 > K_LIMIT || k3 > K_LIMIT || -k3 > K_LIMIT || k2 > K2_LIMIT || -k2 > K2_LIMIT
        || real_part > REAL_LIMIT || -real_part > REAL_LIMIT
        || imaginary_part < IMAGINARY_LOW || imaginary_part > IMAGINARY_HIGH) begin
      fail($sformatf("bound mismatch: k1 %0d, k2 %0d, k3 %0d, parts %0d, %0d (%s)",
                     k1, k2, k3, real_part, imaginary_part, tap_text(entry)));
    end
    if (dut.product_k1 !== 33'(k1) || dut.product_k2 !== 33'(k2) || dut.product_k3 !== 33'(k3)) begin
      fail($sformatf("product mismatch: k1 %h, k2 %h, k3 %h against %h, %h, %h (%s)",
                     dut.product_k1, dut.product_k2, dut.product_k3, 33'(k1), 33'(k2), 33'(k3), tap_text(entry)));
    end

    largest_k1 = (k1 > largest_k1) ? k1 : ((-k1 > largest_k1) ? -k1 : largest_k1);
    largest_k2 = (k2 > largest_k2) ? k2 : ((-k2 > largest_k2) ? -k2 : largest_k2);
    largest_k3 = (k3 > largest_k3) ? k3 : ((-k3 > largest_k3) ? -k3 : largest_k3);
    largest_real = (real_part > largest_real) ? real_part : ((-real_part > largest_real) ? -real_part : largest_real);
    lowest_imaginary = (imaginary_part < lowest_imaginary) ? imaginary_part : lowest_imaginary;
    highest_imaginary = (imaginary_part > highest_imaginary) ? imaginary_part : highest_imaginary;
  endtask

  // Check the sums against the four-product form
  task automatic check_sums(logic [63:0] entry);
    longint real_part, imaginary_part;
    real_part = signed_value(entry[63:48]) * signed_value(entry[31:16])
                - signed_value(entry[47:32]) * signed_value(entry[15:0]);
    imaginary_part = signed_value(entry[63:48]) * signed_value(entry[15:0])
                     + signed_value(entry[47:32]) * signed_value(entry[31:16]);
    if (dut.sum_i !== 33'(real_part) || dut.sum_q !== 33'(imaginary_part)) begin
      fail($sformatf("sum mismatch against the four products: %h, %h against %h, %h (%s)",
                     dut.sum_i, dut.sum_q, 33'(real_part), 33'(imaginary_part), tap_text(entry)));
    end
  endtask

  // Check the output against p = sat((h e + 2^14) >>> 15) and count the operands
  task automatic check_output(logic [63:0] entry);
    longint real_part, imaginary_part;
    int     h_i_index, h_q_index, e_i_index, e_q_index;
    real_part = signed_value(entry[63:48]) * signed_value(entry[31:16])
                - signed_value(entry[47:32]) * signed_value(entry[15:0]);
    imaginary_part = signed_value(entry[63:48]) * signed_value(entry[15:0])
                     + signed_value(entry[47:32]) * signed_value(entry[31:16]);
    if (product_i !== 16'(round_saturate(real_part)) || product_q !== 16'(round_saturate(imaginary_part))) begin
      fail($sformatf("product port mismatch against the specification: %0d, %0d against %0d, %0d (%s)",
                     signed_value(product_i), signed_value(product_q), round_saturate(real_part),
                     round_saturate(imaginary_part), tap_text(entry)));
    end

    tap_count++;
    h_i_index = corner_index(entry[63:48]);
    h_q_index = corner_index(entry[47:32]);
    e_i_index = corner_index(entry[31:16]);
    e_q_index = corner_index(entry[15:0]);
    if (h_i_index >= 0 && h_q_index >= 0 && e_i_index >= 0 && e_q_index >= 0) begin
      int combination;
      combination = ((h_i_index * CORNERS + h_q_index) * CORNERS + e_i_index) * CORNERS + e_q_index;
      if (!corner_seen[combination]) begin
        corner_seen[combination] = 1'b1;
        corner_count++;
      end
    end
  endtask

  // Advance one clk cycle and check the state after its rising edge
  task automatic step();
    @(negedge clk);
    edges++;
    compare_designs();
    if (queue_full) full_cycles++;

    if (taps.exists(edges - PRODUCT_EDGES)) check_products(taps[edges - PRODUCT_EDGES]);
    if (taps.exists(edges - SUM_EDGES)) check_sums(taps[edges - SUM_EDGES]);
    if (taps.exists(edges - OUTPUT_EDGES)) begin
      check_output(taps[edges - OUTPUT_EDGES]);
      taps.delete(edges - OUTPUT_EDGES);
    end else if (product_i !== 16'd0 || product_q !== 16'd0) begin
      fail($sformatf("product mismatch: %h, %h in a cycle without a tap", product_i, product_q));
    end

    if (reads.exists(edges)) begin
      if (tbl_rdata !== reads[edges]) begin
        fail($sformatf("tbl_rdata mismatch against the table: %h against %h", tbl_rdata, reads[edges]));
      end
      reads.delete(edges);
      read_count++;
    end
  endtask

  // Drive the unused table inputs with noise, which neither design may take
  task automatic idle(int cycles);
    repeat (cycles) begin
      tbl_addr = 9'(next_random());
      tbl_wdata = next_random();
      step();
    end
  endtask

  task automatic wait_idle();
    while (busy || release_busy || taps.num() != 0 || reads.num() != 0) idle(1);
    idle(4);
  endtask

  // Grant a pulse; the next rising edge takes it
  task automatic grant_pulse(logic [31:0] error);
    longint grant_edge;
    int     half;
    if (queue_full) fail("grant refused: the queue is full");
    grant_edge = edges + 1;
    half = int'(halflen);
    if (grant_edge - last_grant < 2 * half + 1) fail("grant refused: fewer than 2C + 1 cycles since the last");
    for (int tap = CENTRE_TAP - half; tap <= CENTRE_TAP + half; tap++) begin
      if (taps.exists(grant_edge + tap)) fail("bench error: two taps in one cycle");
      taps[grant_edge + tap] = {table_words[tap], error};
    end
    last_grant = grant_edge;
    pulse_count++;
    grant = 1'b1;
    {e_i, e_q} = error;
    idle(1);
    grant = 1'b0;
    {e_i, e_q} = next_random();
  endtask

  // Grant pulses 2C + 1 cycles apart, or up to extra cycles later
  task automatic run_pulses(logic [31:0] errors [$], int extra);
    foreach (errors[index]) begin
      grant_pulse(errors[index]);
      idle(2 * int'(halflen) + ((extra > 0) ? int'(next_random() % (extra + 1)) : 0));
    end
  endtask

  // Write the whole table, then read it back
  task automatic load_table(logic [31:0] words [TABLE_WORDS]);
    wait_idle();
    for (int address = 0; address < TABLE_WORDS; address++) begin
      tbl_we = 1'b1;
      tbl_addr = 9'(address);
      tbl_wdata = words[address];
      table_words[address] = words[address];
      step();
    end
    tbl_we = 1'b0;
    idle(3);
    for (int address = 0; address < TABLE_WORDS; address++) begin
      tbl_re = 1'b1;
      tbl_addr = 9'(address);
      reads[edges + 1 + READ_EDGES] = table_words[address];
      step();
    end
    tbl_re = 1'b0;
    idle(READ_EDGES + 4);
  endtask

  task automatic set_halflen(int half);
    wait_idle();
    halflen = 8'(half);
    idle(2);
    while (edges + 1 - last_grant < 2 * half + 1) idle(1);
  endtask

  task automatic report(string phase);
    $display("alloc product: %s done at edge %0d, %0d pulses, %0d taps, %0d corner combinations, %0d full cycles",
             phase, edges, pulse_count, tap_count, corner_count, full_cycles);
  endtask

  logic [31:0] words [TABLE_WORDS];
  logic [31:0] errors [$];
  int          seed;
  string       kind;

  initial begin
    if ($value$plusargs("seed=%d", seed)) random_state = (seed == 0) ? 32'h2545f491 : seed;
    $display("alloc product: seed %0d", random_state);

    // Reset
    repeat (4) step();
    rst_n = 1'b1;
    idle(4);

    // Put the 81 corner taps at the start of the window of C = 51, then grant each corner error
    set_halflen(51);
    for (int address = 0; address < TABLE_WORDS; address++) words[address] = next_random();
    for (int index = 0; index < CORNERS * CORNERS; index++) words[CENTRE_TAP - 51 + index] = corner_pair(index);
    load_table(words);
    errors.delete();
    for (int index = 0; index < CORNERS * CORNERS; index++) errors.push_back(corner_pair(index));
    repeat (20) errors.push_back(next_random());
    run_pulses(errors, 0);
    report("corner taps and errors at C = 51");

    // Spread six copies of the corner taps over the window of C = 255
    set_halflen(255);
    for (int address = 0; address < TABLE_WORDS; address++) begin
      words[address] = (address < 6 * CORNERS * CORNERS) ? corner_pair((address * 37) % (CORNERS * CORNERS))
                                                          : next_random();
    end
    load_table(words);
    errors.delete();
    for (int index = CORNERS * CORNERS - 1; index >= 0; index--) errors.push_back(corner_pair(index));
    repeat (10) errors.push_back({mixed_value(), mixed_value()});
    run_pulses(errors, 40);
    report("corner taps and errors at C = 255");

    // Run random taps and errors at several C, then taps and errors half from the corner set
    for (int load = 0; load < 2; load++) begin
      kind = (load == 0) ? "random" : "mixed";
      for (int address = 0; address < TABLE_WORDS; address++) begin
        words[address] = (load == 0) ? next_random() : {mixed_value(), mixed_value()};
      end
      for (int index = 0; index < RANDOM_HALFLENS; index++) begin
        set_halflen(RANDOM_HALFLEN[index]);
        if (index == 0) load_table(words);
        errors.delete();
        repeat (30) errors.push_back((load == 0) ? next_random() : {mixed_value(), mixed_value()});
        run_pulses(errors, (index % 2 == 0) ? 0 : 2 * RANDOM_HALFLEN[index]);
        report($sformatf("%s taps and errors at C = %0d", kind, RANDOM_HALFLEN[index]));
      end
    end
    wait_idle();

    // Judge the run
    if (corner_count != COMBINATIONS) begin
      fail($sformatf("coverage: %0d of %0d corner combinations seen", corner_count, COMBINATIONS));
    end
    if (full_cycles == 0) fail("coverage: the queue was never full");
    $display("alloc product: %0d table words read back, largest |k1| %0d, |k2| %0d, |k3| %0d, |real| %0d, imaginary %0d to %0d",
             read_count, largest_k1, largest_k2, largest_k3, largest_real, lowest_imaginary, highest_imaginary);
    if (!failed) $display("ALLOC PRODUCT PASS: %0d taps, %0d corner combinations", tap_count, corner_count);
    $finish;
  end

endmodule
