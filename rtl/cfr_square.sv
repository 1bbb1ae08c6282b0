// Two-cycle folded squarer

module cfr_square #(
  parameter integer WIDTH = 16,
  parameter integer SIGNED = 1
) (
  input  logic               clk,
  input  logic               product_clk,
  input  logic               rst_n,
  input  logic [WIDTH-1:0]   a,
  output logic [2*WIDTH-1:0] p
);

  localparam integer P_WIDTH = 2 * WIDTH;

  // Each pair a_i a_j (i < j) is taken once at twice its weight, in the row of a_i beside a_i itself. Row i spans
  // columns 2i to i + WIDTH, so rows i and i + ROWS never overlap and share one row of the array.
  localparam integer ROWS = (WIDTH + 1) / 2 + 1;

  // Row of a_i that holds a column of a shared row, or -1
  function automatic integer term_owner(input integer row, input integer column);
    integer owner;
    owner = -1;
    for (integer low = row; low < WIDTH; low = low + ROWS) begin
      if (column == 2 * low || (column >= 2 * low + 2 && column <= low + WIDTH)) begin
        owner = low;
      end
    end
    return owner;
  endfunction

  // Bits of each first row that can be nonzero
  function automatic logic [P_WIDTH-1:0] first_mask(input integer row);
    logic [P_WIDTH-1:0] mask;
    for (integer column = 0; column < P_WIDTH; column++) begin
      mask[column] = term_owner(row, column) >= 0
                     || (SIGNED != 0 && row == 0 && (column == WIDTH + 1 || column == P_WIDTH - 1));
    end
    return mask;
  endfunction

  // Rows at each level of the carry-save tree: every three rows become a sum row and a carry row
  function automatic integer rows_at(input integer level);
    integer count;
    count = ROWS;
    for (integer step = 0; step < level; step++) begin
      count = count / 3 * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic integer level_count(input integer rows);
    integer count;
    integer levels;
    count = rows;
    levels = 0;
    while (count > 2) begin
      count = count / 3 * 2 + count % 3;
      levels = levels + 1;
    end
    return levels;
  endfunction

  // Bits of a row that can be nonzero, so that a column with fewer inputs gets a half adder or a wire
  function automatic logic [P_WIDTH-1:0] live_mask(input integer level, input integer row);
    logic [ROWS*P_WIDTH-1:0] masks;
    logic [ROWS*P_WIDTH-1:0] next;
    logic [P_WIDTH-1:0]      x;
    logic [P_WIDTH-1:0]      y;
    logic [P_WIDTH-1:0]      z;
    integer                  count;
    for (integer index = 0; index < ROWS; index++) begin
      masks[index*P_WIDTH +: P_WIDTH] = first_mask(index);
    end
    count = ROWS;
    for (integer step = 0; step < level; step++) begin
      next = '0;
      for (integer group = 0; group < count / 3; group++) begin
        x = masks[(3*group)*P_WIDTH +: P_WIDTH];
        y = masks[(3*group+1)*P_WIDTH +: P_WIDTH];
        z = masks[(3*group+2)*P_WIDTH +: P_WIDTH];
        next[(2*group)*P_WIDTH +: P_WIDTH] = x | y | z;
        next[(2*group+1)*P_WIDTH +: P_WIDTH] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (integer rest = 0; rest < count % 3; rest++) begin
        next[(2*(count/3)+rest)*P_WIDTH +: P_WIDTH] = masks[(3*(count/3)+rest)*P_WIDTH +: P_WIDTH];
      end
      masks = next;
      count = count / 3 * 2 + count % 3;
    end
    return masks[row*P_WIDTH +: P_WIDTH];
  endfunction

  localparam integer LEVELS = level_count(ROWS);

  logic [ROWS*P_WIDTH-1:0] first_rows;
  logic [2*P_WIDTH-1:0]    last_rows;
  logic [P_WIDTH-1:0]      sum_row;
  logic [P_WIDTH-1:0]      carry_row;

  // Place the partial products. Where a is signed, a_i a_top weighs -2^(i + WIDTH), so it is inverted and the
  // constant 2^(2 WIDTH - 1) + 2^WIDTH, which that inversion needs, is added. Its 2^WIDTH goes with the pair
  // a_0 a_top, which then stays as it is and adds its inverse one column higher.
  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    for (genvar column = 0; column < P_WIDTH; column++) begin : gen_column
      localparam integer LOW = term_owner(row, column);
      localparam integer HIGH = column - LOW - 1;

      if (SIGNED != 0 && row == 0 && column == WIDTH + 1) begin : gen_inverse
        assign first_rows[row*P_WIDTH+column] = ~(a[0] & a[WIDTH-1]);
      end else if (SIGNED != 0 && row == 0 && column == P_WIDTH - 1) begin : gen_constant
        assign first_rows[row*P_WIDTH+column] = 1'b1;
      end else if (LOW < 0) begin : gen_zero
        assign first_rows[row*P_WIDTH+column] = 1'b0;
      end else if (column == 2 * LOW) begin : gen_square
        assign first_rows[row*P_WIDTH+column] = a[LOW];
      end else if (SIGNED != 0 && HIGH == WIDTH - 1 && LOW > 0) begin : gen_negative
        assign first_rows[row*P_WIDTH+column] = ~(a[LOW] & a[HIGH]);
      end else begin : gen_pair
        assign first_rows[row*P_WIDTH+column] = a[LOW] & a[HIGH];
      end
    end
  end

  // Reduce the rows to two with full and half adders, three rows at a time
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam integer COUNT = rows_at(level);
    localparam integer GROUPS = COUNT / 3;
    localparam integer NEXT_COUNT = rows_at(level + 1);

    logic [COUNT*P_WIDTH-1:0]      source;
    logic [NEXT_COUNT*P_WIDTH-1:0] result;

    if (level == 0) begin : gen_first
      assign source = first_rows;
    end else begin : gen_later
      assign source = gen_level[level-1].result;
    end

    for (genvar group = 0; group < GROUPS; group++) begin : gen_group
      localparam logic [P_WIDTH-1:0] LIVE_X = live_mask(level, 3 * group);
      localparam logic [P_WIDTH-1:0] LIVE_Y = live_mask(level, 3 * group + 1);
      localparam logic [P_WIDTH-1:0] LIVE_Z = live_mask(level, 3 * group + 2);

      assign result[(2*group+1)*P_WIDTH] = 1'b0;

      for (genvar column = 0; column < P_WIDTH; column++) begin : gen_column
        localparam integer INPUTS = (LIVE_X[column] ? 1 : 0) + (LIVE_Y[column] ? 1 : 0) + (LIVE_Z[column] ? 1 : 0);

        logic x;
        logic y;
        logic z;
        logic sum;
        logic carry;

        assign x = source[(3*group)*P_WIDTH+column];
        assign y = source[(3*group+1)*P_WIDTH+column];
        assign z = source[(3*group+2)*P_WIDTH+column];

        if (INPUTS == 3) begin : gen_full
          assign sum = x ^ y ^ z;
          assign carry = (x & y) | (z & (x ^ y));
        end else if (INPUTS == 2) begin : gen_half
          if (LIVE_X[column] == 1'b0) begin : gen_yz
            assign sum = y ^ z;
            assign carry = y & z;
          end else if (LIVE_Y[column] == 1'b0) begin : gen_xz
            assign sum = x ^ z;
            assign carry = x & z;
          end else begin : gen_xy
            assign sum = x ^ y;
            assign carry = x & y;
          end
        end else if (INPUTS == 1) begin : gen_wire
          assign sum = x | y | z;
          assign carry = 1'b0;
        end else begin : gen_empty
          assign sum = 1'b0;
          assign carry = 1'b0;
        end

        assign result[(2*group)*P_WIDTH+column] = sum;
        if (column + 1 < P_WIDTH) begin : gen_carry
          assign result[(2*group+1)*P_WIDTH+column+1] = carry;
        end
      end
    end

    // Pass the rows left over to the next level
    if (COUNT % 3 != 0) begin : gen_rest
      assign result[NEXT_COUNT*P_WIDTH-1:2*GROUPS*P_WIDTH] = source[COUNT*P_WIDTH-1:3*GROUPS*P_WIDTH];
    end
  end

  if (LEVELS == 0) begin : gen_no_tree
    assign last_rows = first_rows[2*P_WIDTH-1:0];
  end else begin : gen_tree
    assign last_rows = gen_level[LEVELS-1].result;
  end

  // Register the two rows
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_row <= '0;
      carry_row <= '0;
    end else begin
      sum_row <= last_rows[P_WIDTH-1:0];
      carry_row <= last_rows[2*P_WIDTH-1:P_WIDTH];
    end
  end

  // Add them
  always_ff @(posedge product_clk or negedge rst_n) begin
    if (!rst_n) begin
      p <= '0;
    end else begin
      p <= sum_row + carry_row;
    end
  end

endmodule
