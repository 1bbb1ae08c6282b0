// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

`include "scan_shift_chains.svh"

  localparam integer MARGIN = 600;
  localparam integer CYCLES = LONGEST + MARGIN;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Shift with the resets held inactive at the pins
`ifdef TOP_LEVEL
  cfr_top dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_in_valid   (1'b0),
    .smp_in_i       (16'd0),
    .smp_in_q       (16'd0),
    .smp_out_valid  (),
    .smp_out_i      (),
    .smp_out_q      (),
    .obs_in         (72'd0),
    .obs_out        (),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_first (),
    .ring_out_data  ()
  );
`else
  cfr_stage dut (
    .clk            (clk),
    .ring_clk       (ring_clk),
    .rst_n          (1'b1),
    .ring_rst_n     (1'b1),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .smp_in_valid   (1'b0),
    .smp_in_i       (16'd0),
    .smp_in_q       (16'd0),
    .smp_out_valid  (),
    .smp_out_i      (),
    .smp_out_q      (),
    .obs_in         (72'd0),
    .obs_out        (),
    .ring_in_valid  (1'b0),
    .ring_in_first  (1'b0),
    .ring_in_data   (8'd0),
    .ring_out_valid (),
    .ring_out_first (),
    .ring_out_data  (),
    .evt_peak       (),
    .evt_overflow   ()
  );
`endif

  bit sent [CHAINS * CYCLES];
  bit received [CHAINS * CYCLES];
  integer watched_zeros [WATCHED > 0 ? WATCHED : 1];
  integer reset_lows [RESET_PORTS > 0 ? RESET_PORTS : 1];
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] next_state(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // Count the cycles in which a chain's output matches its input delayed by a given count
  function automatic integer mismatches(input integer chain, input integer delay);
    integer count = 0;
    for (integer cycle = delay; cycle < CYCLES; cycle++) begin
      if ((received[chain * CYCLES + cycle] ^ chain_inverted(chain)) != sent[chain * CYCLES + cycle - delay]) count++;
    end
    return count;
  endfunction

  integer failures = 0;
  integer seed = 1;

  initial begin
    if ($value$plusargs("seed=%d", seed)) $display("scan shift: seed %0d", seed);
    for (integer chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9e3779b9 ^ (seed * 32'h01000193) ^ (chain * 32'h0005bd1e) ^ 32'h1;
    end
    for (integer index = 0; index < WATCHED; index++) watched_zeros[index] = 0;
    for (integer index = 0; index < RESET_PORTS; index++) reset_lows[index] = 0;
    $display("scan shift: %0d chains, longest %0d, shifting %0d cycles", CHAINS, LONGEST, CYCLES);

    // Shift: new data while the clocks are low, sample just before the rising edge
    for (integer cycle = 0; cycle < CYCLES; cycle++) begin
      for (integer chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = next_state(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        sent[chain * CYCLES + cycle] = lfsr[chain][0];
      end
      #15;
      for (integer chain = 0; chain < CHAINS; chain++) received[chain * CYCLES + cycle] = scan_out[chain];
      for (integer index = 0; index < WATCHED; index++) begin
        if (cycle >= watched_position(index) && watched[index] == 1'b0) watched_zeros[index]++;
      end
      for (integer index = 0; index < RESET_PORTS; index++) begin
        if (reset_ports[index] !== 1'b1) reset_lows[index]++;
      end
      #5;
      clk = 1'b1;
      ring_clk = 1'b1;
      #20;
      clk = 1'b0;
      ring_clk = 1'b0;
      if (cycle % 500 == 499) $display("scan shift: %0d cycles", cycle + 1);
    end

    // Judge each chain at its traced length, and search for the delay that fits when that fails
    for (integer chain = 0; chain < CHAINS; chain++) begin
      automatic integer length = chain_length(chain);
      automatic integer errors = mismatches(chain, length);
      if (errors == 0) begin
        $display("scan shift: chain %2d length %4d: %0d bits back intact after %0d cycles", chain, length,
                 CYCLES - length, length);
      end else begin
        automatic integer found = -1;
        for (integer delay = 0; delay <= CYCLES - 64 && found < 0; delay++) begin
          if (mismatches(chain, delay) == 0) found = delay;
        end
        if (found >= 0) begin
          $display("FAIL chain %0d: traced length %0d, but its data comes back after %0d cycles", chain, length, found);
        end else begin
          $display("FAIL chain %0d: traced length %0d, %0d of %0d bits wrong, and no delay fits", chain, length, errors,
                   CYCLES - length);
        end
        failures++;
      end
    end

    // Shifted data passes through each reset retiming register and never resets a partition
    for (integer index = 0; index < WATCHED; index++) begin
      $display("scan shift: %s held a shifted 0 in %0d of %0d cycles", watched_name(index), watched_zeros[index],
               CYCLES - watched_position(index));
      if (watched_zeros[index] == 0) begin
        $display("FAIL the pattern never put a 0 into %s", watched_name(index));
        failures++;
      end
    end
    for (integer index = 0; index < RESET_PORTS; index++) begin
      if (reset_lows[index] != 0) begin
        $display("FAIL %s was asserted in %0d shift cycles", reset_port_name(index), reset_lows[index]);
        failures++;
      end
    end
    if (RESET_PORTS > 0) $display("scan shift: %0d partition reset ports checked every cycle", RESET_PORTS);

    if (failures == 0) $display("SCAN SHIFT PASS");
    else $display("SCAN SHIFT FAIL: %0d problems", failures);
    $finish;
  end

endmodule
