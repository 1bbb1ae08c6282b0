// Two-cycle radix-4 Booth multiplier

module cfr_mult #(
  parameter integer A_WIDTH = 16,
  parameter integer B_WIDTH = 16,
  parameter integer A_SIGNED = 1,
  parameter integer B_SIGNED = 1
) (
  input  logic                       clk,
  input  logic                       product_clk,
  input  logic                       rst_n,
  input  logic [A_WIDTH-1:0]         a,
  input  logic [B_WIDTH-1:0]         b,
  output logic [A_WIDTH+B_WIDTH-1:0] p
);

  localparam integer P_WIDTH = A_WIDTH + B_WIDTH;

  // Recode the operand that gives fewer digits. An unsigned operand takes a zero above its top bit.
  localparam integer A_DIGITS = (A_WIDTH + ((A_SIGNED != 0) ? 0 : 1) + 1) / 2;
  localparam integer B_DIGITS = (B_WIDTH + ((B_SIGNED != 0) ? 0 : 1) + 1) / 2;
  localparam integer RECODE_A = (A_DIGITS < B_DIGITS) ? 1 : 0;
  localparam integer DIGITS = (RECODE_A != 0) ? A_DIGITS : B_DIGITS;
  localparam integer M_WIDTH = (RECODE_A != 0) ? B_WIDTH : A_WIDTH;
  localparam integer M_SIGNED = (RECODE_A != 0) ? B_SIGNED : A_SIGNED;
  localparam integer R_WIDTH = (RECODE_A != 0) ? A_WIDTH : B_WIDTH;
  localparam integer R_SIGNED = (RECODE_A != 0) ? A_SIGNED : B_SIGNED;

  // A partial product is the multiplicand, signed, times -2 to +2
  localparam integer PP_WIDTH = M_WIDTH + ((M_SIGNED != 0) ? 0 : 1) + 1;

  // One row for each digit and one for the sign constant
  localparam integer ROWS = DIGITS + 1;

  // Sign constant: each row's sign bit is inverted, which adds 2^top, so subtract that for every row
  function automatic logic [P_WIDTH-1:0] sign_constant(input integer digits);
    logic [P_WIDTH-1:0] total;
    logic [P_WIDTH-1:0] weight;
    total = '0;
    for (integer k = 0; k < digits; k++) begin
      weight = '0;
      if (2 * k + PP_WIDTH - 1 < P_WIDTH) begin
        weight[2 * k + PP_WIDTH - 1] = 1'b1;
      end
      total = total - weight;
    end
    return total;
  endfunction

  localparam logic [P_WIDTH-1:0] SIGN_CONSTANT = sign_constant(DIGITS);

  // Bits of each first row that can be nonzero. The last digit's negation goes into the constant row, whose bits
  // start at PP_WIDTH - 1, above it.
  function automatic logic [P_WIDTH-1:0] first_mask(input integer row);
    logic [P_WIDTH-1:0] mask;
    for (integer column = 0; column < P_WIDTH; column++) begin
      if (row < DIGITS) begin
        mask[column] = (column >= 2 * row && column < 2 * row + PP_WIDTH) || (row > 0 && column == 2 * row - 2);
      end else begin
        mask[column] = SIGN_CONSTANT[column] || column == 2 * (DIGITS - 1);
      end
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

  logic [M_WIDTH-1:0]         multiplicand;
  logic [R_WIDTH-1:0]         multiplier;
  logic                       multiplicand_sign;
  logic                       multiplier_sign;
  logic [PP_WIDTH-1:0]        multiplicand_single;
  logic [PP_WIDTH-1:0]        multiplicand_double;
  logic [2*DIGITS:0]          recoded;
  logic [DIGITS*PP_WIDTH-1:0] partials;
  logic [DIGITS-1:0]          negative;
  logic [ROWS*P_WIDTH-1:0]    first_rows;
  logic [2*P_WIDTH-1:0]       last_rows;
  logic [P_WIDTH-1:0]         sum_row;
  logic [P_WIDTH-1:0]         carry_row;

  // Pick the operands
  if (RECODE_A != 0) begin : gen_recode_a
    assign multiplicand = b;
    assign multiplier = a;
  end else begin : gen_recode_b
    assign multiplicand = a;
    assign multiplier = b;
  end

  // Extend both operands by their sign, or by zero where unsigned
  assign multiplicand_sign = (M_SIGNED != 0) & multiplicand[M_WIDTH-1];
  assign multiplier_sign = (R_SIGNED != 0) & multiplier[R_WIDTH-1];

  for (genvar bit_index = 0; bit_index < PP_WIDTH; bit_index++) begin : gen_multiplicand
    if (bit_index < M_WIDTH) begin : gen_bit
      assign multiplicand_single[bit_index] = multiplicand[bit_index];
    end else begin : gen_sign
      assign multiplicand_single[bit_index] = multiplicand_sign;
    end
  end

  assign multiplicand_double = {multiplicand_single[PP_WIDTH-2:0], 1'b0};

  assign recoded[0] = 1'b0;

  for (genvar bit_index = 0; bit_index < 2 * DIGITS; bit_index++) begin : gen_multiplier
    if (bit_index < R_WIDTH) begin : gen_bit
      assign recoded[bit_index+1] = multiplier[bit_index];
    end else begin : gen_sign
      assign recoded[bit_index+1] = multiplier_sign;
    end
  end

  // Recode each digit from three multiplier bits and select its partial product. A negative digit inverts the
  // row, and its +1 goes in at the row's lowest column through the row below.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : gen_digit
    logic [2:0] triple;
    logic       single;
    logic       double;

    assign triple = recoded[2*digit+2 -: 3];
    assign single = triple[1] ^ triple[0];
    assign double = (triple == 3'b011) | (triple == 3'b100);
    assign negative[digit] = triple[2] & ~(triple[1] & triple[0]);
    assign partials[digit*PP_WIDTH +: PP_WIDTH] = (({PP_WIDTH{single}} & multiplicand_single)
                                                   | ({PP_WIDTH{double}} & multiplicand_double))
                                                  ^ {PP_WIDTH{negative[digit]}};
  end

  // Place the rows: each partial product with its sign bit inverted, the lower digit's negation two columns below
  // it, and the constant row last
  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    for (genvar column = 0; column < P_WIDTH; column++) begin : gen_column
      if (row == DIGITS) begin : gen_constant
        if (column == 2 * (DIGITS - 1)) begin : gen_negative
          assign first_rows[row*P_WIDTH+column] = negative[DIGITS-1];
        end else begin : gen_fixed
          assign first_rows[row*P_WIDTH+column] = SIGN_CONSTANT[column];
        end
      end else if (column >= 2 * row && column < 2 * row + PP_WIDTH - 1) begin : gen_partial
        assign first_rows[row*P_WIDTH+column] = partials[row*PP_WIDTH+column-2*row];
      end else if (column == 2 * row + PP_WIDTH - 1) begin : gen_sign
        assign first_rows[row*P_WIDTH+column] = ~partials[row*PP_WIDTH+PP_WIDTH-1];
      end else if (row > 0 && column == 2 * row - 2) begin : gen_negative
        assign first_rows[row*P_WIDTH+column] = negative[row-1];
      end else begin : gen_zero
        assign first_rows[row*P_WIDTH+column] = 1'b0;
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
