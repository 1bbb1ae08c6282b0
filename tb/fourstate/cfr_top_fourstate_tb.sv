// cfr_top four-state reset check
`timescale 1ns/1ps

module cfr_top_fourstate_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [17:0] scan_out;
  logic        smp_in_valid = 1'b0;
  logic [15:0] smp_in_i = 16'h0;
  logic [15:0] smp_in_q = 16'h0;
  logic        smp_out_valid;
  logic [15:0] smp_out_i;
  logic [15:0] smp_out_q;
  logic [71:0] obs_in = 72'h0;
  logic [71:0] obs_out;
  logic        ring_in_valid = 1'b0;
  logic        ring_in_first = 1'b0;
  logic [7:0]  ring_in_data = 8'h0;
  logic        ring_out_valid;
  logic        ring_out_first;
  logic [7:0]  ring_out_data;

  cfr_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (18'h0),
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

  always #4.069 clk = ~clk;

  initial begin
    #3.1;
    forever #10.0 ring_clk = ~ring_clk;
  end

  integer failures = 0;
  integer clk_checks = 0;
  integer ring_checks = 0;
  integer ring_packets = 0;
  reg     clk_checking = 1'b0;
  reg     ring_checking = 1'b0;

  task report(input [8*48-1:0] what);
    begin
      failures = failures + 1;
      if (failures <= 20) $display("FOURSTATE FAIL: %0s unknown at %0t", what, $time);
    end
  endtask

  // Check the outputs of each clock at its falling edge
  always @(negedge clk) begin
    if (clk_checking) begin
      clk_checks = clk_checks + 1;
      if ($isunknown(smp_out_valid)) report("smp_out_valid");
      else if (!smp_out_valid && $isunknown({smp_out_i, smp_out_q})) report("I or Q of an empty output slot");
      if ($isunknown(obs_out)) report("obs_out");
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      ring_checks = ring_checks + 1;
      if ($isunknown(ring_out_valid)) report("ring_out_valid");
      if ($isunknown(ring_out_first)) report("ring_out_first");
      if (ring_out_valid === 1'b1 && ring_out_first === 1'b1) ring_packets = ring_packets + 1;
    end
  end

  // Drive samples and the observation bus after each falling edge
  integer sample_count = 0;
  always @(negedge clk) begin
    obs_in <= {obs_in[70:0], ~obs_in[71] ^ obs_in[50]};
    if (rst_n) begin
      sample_count = sample_count + 1;
      smp_in_valid <= (sample_count % 4 != 0);
      smp_in_i <= 16'(sample_count * 37);
      smp_in_q <= 16'(-sample_count * 53);
    end
  end

  task send_packet(input [71:0] bytes);
    integer i;
    begin
      for (i = 8; i >= 0; i = i - 1) begin
        @(negedge ring_clk);
        ring_in_valid <= 1'b1;
        ring_in_first <= (i == 8);
        ring_in_data <= bytes[i*8 +: 8];
      end
      @(negedge ring_clk);
      ring_in_valid <= 1'b0;
      ring_in_first <= 1'b0;
      repeat (60) @(negedge ring_clk);
    end
  endtask

  initial begin
    if ($test$plusargs("noreset")) begin
      $display("fourstate: resets left high, so the check must fail");
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
    end
    $display("fourstate: resets low, SRAMs and flip-flops start unknown");
    repeat (3) @(negedge clk);
    clk_checking = 1'b1;
    repeat (2) @(negedge ring_clk);
    ring_checking = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    $display("fourstate: resets released at %0t", $time);

    // Ring traffic through every node, and a chain's length of samples behind it
    repeat (6) @(negedge ring_clk);
    send_packet({8'd0, 8'h00, 16'h0000, 32'h0, 8'h0});
    send_packet({8'd0, 8'h01, 16'h0002, 32'h0000_3000, 8'h0});
    send_packet({8'd1, 8'h01, 16'h1005, 32'h1234_5678, 8'h0});
    send_packet({8'd4, 8'h00, 16'h0001, 32'h0, 8'h0});
    send_packet({8'd7, 8'h00, 16'h0000, 32'h0, 8'h0});
    $display("fourstate: %0d packets seen at ring_out", ring_packets);
    repeat (1200) @(negedge clk);
    $display("fourstate: %0d clk and %0d ring_clk cycles checked", clk_checks, ring_checks);
    if (ring_packets != 5) begin
      failures = failures + 1;
      $display("FOURSTATE FAIL: %0d packets came back at ring_out, expected 5", ring_packets);
    end
    if (failures == 0) $display("FOURSTATE PASS");
    else $display("FOURSTATE FAIL: %0d failures", failures);
    $finish;
  end

endmodule
