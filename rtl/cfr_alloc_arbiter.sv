// Allocator arbiter

module cfr_alloc_arbiter #(
  parameter integer ALLOCATORS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  enable,
  input  logic [7:0]            halflen,
  input  logic                  peak,
  input  logic [ALLOCATORS-1:0] queue_full,
  output logic [ALLOCATORS-1:0] grant,
  output logic                  evt_peak,
  output logic                  evt_overflow
);

  logic [9*ALLOCATORS-1:0] age;
  logic [ALLOCATORS-1:0]   free;
  logic                    request;

  assign request = enable & peak;

  for (genvar a = 0; a < ALLOCATORS; a++) begin : gen_age
    logic [8:0] count;
    logic       aged;

    // Count the cycles since the last grant, saturating at 511
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= 9'd511;
      end else if (grant[a]) begin
        count <= 9'd1;
      end else begin
        count <= count + {8'd0, ~&count};
      end
    end

    assign age[9*a +: 9] = count;

    // Register the age test a cycle ahead, to keep the compare out of the grant
    // path: the age reaches 2C + 1 in the next cycle when it is 2C now. C only
    // changes while the stage is disabled, at least a cycle before any grant.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        aged <= 1'b1;
      end else begin
        aged <= ~grant[a] & (count >= {halflen, 1'b0});
      end
    end

    // Free once the last grant is at least 2C + 1 cycles old and the queue has room
    assign free[a] = aged & ~queue_full[a];
  end

  // Grant the lowest free allocator
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (integer a = 0; a < ALLOCATORS; a = a + 1) begin
      grant[a] = request & free[a] & ~taken;
      taken = taken | free[a];
    end
  end

  // Register the events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_peak <= 1'b0;
      evt_overflow <= 1'b0;
    end else begin
      evt_peak <= request;
      evt_overflow <= request & ~|free;
    end
  end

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

  // Check that a grant goes only to a free allocator, never past a lower free one,
  // and only for a peak of an enabled stage
  for (genvar a = 0; a < ALLOCATORS; a++) begin : gen_check
    grant_to_free: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
      !grant[a] || (enable && peak && !queue_full[a] && ({1'b0, age[9*a +: 9]} >= {1'b0, halflen, 1'b1})));

    for (genvar b = 0; b < a; b++) begin : gen_lower
      grant_to_lowest: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
        !grant[a] || queue_full[b] || ({1'b0, age[9*b +: 9]} < {1'b0, halflen, 1'b1}));
    end
  end

  one_grant: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    $onehot0(grant));

  peak_granted_when_free: assert property (@(posedge clk) disable iff (!rst_n || !checks_on)
    !(enable && peak && (free != '0)) || (grant != '0));
`endif

endmodule
