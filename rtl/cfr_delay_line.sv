// Look-ahead delay line

module cfr_delay_line (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  logic [8:0]  write_addr;
  logic [8:0]  read_addr;
  logic [31:0] write_data;
  logic [31:0] read_data;
  logic [31:0] captured;
  logic        filled;

  // Step both addresses from one counter. The read address trails the write
  // address by 274, which with the write and read registers gives 277 cycles.
  // The address and data registers have no asynchronous clear, so that rst_n
  // never moves the macro's pins between edges. rst_n clears the counter at an
  // edge instead, and a counter that takes a mixed value at the edge where rst_n
  // falls only reaches words that the fill flag hides.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_addr <= 9'd0;
      read_addr <= 9'd238;
    end else begin
      write_addr <= write_addr + 9'd1;
      read_addr <= write_addr + 9'd239;
    end
  end

  // Register the word for port A. An empty slot arrives with I = 0, so setting
  // bit 15 alone writes the empty-slot code 0x8000.
  always_ff @(posedge clk) begin
    write_data <= {in_i[15] | ~in_valid, in_i[14:0], in_q};
  end

  cfr_sram_dp512x32 u_sram (
    .clk(clk),
    .write_enable(1'b1),
    .write_addr(write_addr),
    .write_data(write_data),
    .read_enable(1'b1),
    .read_addr(read_addr),
    .read_data(read_data)
  );

  // Capture port B at the macro's pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured <= 32'd0;
    end else begin
      captured <= read_data;
    end
  end

  // Hold the output empty for 277 cycles after reset. The first write after
  // reset stores the word that the data register took during the reset, so the
  // flag opens only with the read after that word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filled <= 1'b0;
    end else begin
      filled <= filled | (write_addr == 9'd276);
    end
  end

  // Decode the empty-slot code
  assign out_valid = filled & (captured[31:16] != 16'h8000);
  assign out_i = captured[31:16];
  assign out_q = captured[15:0];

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

  // Check that the two ports never meet
  ports_apart: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    (write_addr != read_addr) && (9'(write_addr - read_addr) == 9'd274));
`endif

endmodule
