// Reciprocal square root normaliser and table

module cfr_rsqrt (
  input  logic        clk,
  input  logic        table_clk,
  input  logic        cube_clk,
  input  logic        rst_n,
  input  logic [30:0] power,
  output logic [3:0]  shift,
  output logic [15:0] mantissa,
  output logic [15:0] y0,
  output logic [16:0] c3
);

  logic [31:0] word;
  logic [45:0] extended;
  logic [3:0]  shift_next;
  logic [15:0] mantissa_next;
  logic [5:0]  index;
  logic [5:0]  cube_index;
  logic [32:0] table_word_now;
  logic [32:0] table_word_late;

  // Count leading zero bit pairs, at most 15
  assign word = {1'b0, power};

  always_comb begin
    shift_next = 4'd15;
    for (integer pair = 14; pair >= 0; pair = pair - 1) begin
      if (word[31-2*pair -: 2] != 2'b00) begin
        shift_next = 4'(pair);
      end
    end
  end

  // Shift left by two bits a pair and keep the top 16 bits
  assign extended = {word, 14'd0};
  assign mantissa_next = extended[6'd45 - {1'b0, shift_next, 1'b0} -: 16];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift <= 4'd0;
      mantissa <= 16'd0;
    end else begin
      shift <= shift_next;
      mantissa <= mantissa_next;
    end
  end

  // Look up y0 and c3 = y0^3 / 2^31 by the top six mantissa bits.
  // y0 = round(2^15 / sqrt((index + 0.5) / 64)), rounded half up in both columns.
  // Indices under 16 are reached only by a zero power and hold zero.
  assign index = mantissa[15:10];

  function automatic logic [32:0] table_word(input logic [5:0] entry);
    case (entry)
      6'd16: return {16'd64535, 17'd125157};
      6'd17: return {16'd62664, 17'd114584};
      6'd18: return {16'd60947, 17'd105421};
      6'd19: return {16'd59364, 17'd97418};
      6'd20: return {16'd57898, 17'd90378};
      6'd21: return {16'd56535, 17'd84144};
      6'd22: return {16'd55265, 17'd78600};
      6'd23: return {16'd54076, 17'd73635};
      6'd24: return {16'd52961, 17'd69173};
      6'd25: return {16'd51912, 17'd65144};
      6'd26: return {16'd50923, 17'd61491};
      6'd27: return {16'd49989, 17'd58169};
      6'd28: return {16'd49104, 17'd55134};
      6'd29: return {16'd48265, 17'd52356};
      6'd30: return {16'd47467, 17'd49802};
      6'd31: return {16'd46707, 17'd47448};
      6'd32: return {16'd45983, 17'd45275};
      6'd33: return {16'd45292, 17'd43265};
      6'd34: return {16'd44630, 17'd41395};
      6'd35: return {16'd43997, 17'd39659};
      6'd36: return {16'd43390, 17'd38040};
      6'd37: return {16'd42808, 17'd36530};
      6'd38: return {16'd42248, 17'd35115};
      6'd39: return {16'd41710, 17'd33790};
      6'd40: return {16'd41192, 17'd32547};
      6'd41: return {16'd40693, 17'd31378};
      6'd42: return {16'd40211, 17'd30276};
      6'd43: return {16'd39746, 17'd29238};
      6'd44: return {16'd39297, 17'd28258};
      6'd45: return {16'd38863, 17'd27332};
      6'd46: return {16'd38443, 17'd26456};
      6'd47: return {16'd38036, 17'd25624};
      6'd48: return {16'd37642, 17'd24836};
      6'd49: return {16'd37260, 17'd24088};
      6'd50: return {16'd36889, 17'd23375};
      6'd51: return {16'd36529, 17'd22698};
      6'd52: return {16'd36179, 17'd22052};
      6'd53: return {16'd35840, 17'd21438};
      6'd54: return {16'd35509, 17'd20849};
      6'd55: return {16'd35188, 17'd20289};
      6'd56: return {16'd34875, 17'd19752};
      6'd57: return {16'd34571, 17'd19240};
      6'd58: return {16'd34274, 17'd18748};
      6'd59: return {16'd33985, 17'd18278};
      6'd60: return {16'd33703, 17'd17827};
      6'd61: return {16'd33427, 17'd17393};
      6'd62: return {16'd33159, 17'd16978};
      6'd63: return {16'd32897, 17'd16578};
      default: return 33'd0;
    endcase
  endfunction

  // Look c3 up a cycle after y0, where D needs it, so that the 6-bit index waits instead of c3
  assign table_word_now = table_word(index);
  assign table_word_late = table_word(cube_index);

  always_ff @(posedge table_clk or negedge rst_n) begin
    if (!rst_n) begin
      y0 <= 16'd0;
      cube_index <= 6'd0;
    end else begin
      y0 <= table_word_now[32:17];
      cube_index <= index;
    end
  end

  always_ff @(posedge cube_clk or negedge rst_n) begin
    if (!rst_n) begin
      c3 <= 17'd0;
    end else begin
      c3 <= table_word_late[16:0];
    end
  end

endmodule
