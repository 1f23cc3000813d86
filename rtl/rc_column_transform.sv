// Eight-point column Hadamard transform with coefficient magnitudes, four stages
//
// Every value is kept as a signed high part and a 9-bit low part, and each
// stage adds the low parts of one butterfly level while it finishes the high
// parts of the level before, with the low carry from a register. No adder
// in a stage is wider than nine bits, at the cost of one cycle.

module rc_column_transform (
  input  logic              clk,
  input  logic [7:0][13:0]  column,
  output logic [7:0][12:0]  magnitude
);

  localparam int LOW = 9;

  // Pairs four apart, low parts
  logic [7:0][4:0]     column_high;
  logic [7:0][LOW:0]   first_low_next;
  logic [7:0][4:0]     input_high;
  logic [7:0][LOW-1:0] first_low;
  logic [7:0]          first_carry;

  always_comb begin
    for (int r = 0; r < 8; r++) begin
      column_high[r] = column[r][13:LOW];
    end
    for (int r = 0; r < 4; r++) begin
      first_low_next[r] = (LOW + 1)'(column[r][LOW-1:0]) + (LOW + 1)'(column[r + 4][LOW-1:0]);
      first_low_next[r + 4] = (LOW + 1)'(column[r][LOW-1:0]) + {1'b0, ~column[r + 4][LOW-1:0]} + (LOW + 1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    input_high <= column_high;
    for (int r = 0; r < 8; r++) begin
      first_low[r] <= first_low_next[r][LOW-1:0];
      first_carry[r] <= first_low_next[r][LOW];
    end
  end

  // Pairs four apart, high parts, and pairs two apart, low parts
  // A difference adds the inverted high part and the low carry, which stands
  // for the borrow of the low part.
  logic [7:0][5:0]     first_high_next;
  logic [7:0][LOW:0]   second_low_next;
  logic [7:0][5:0]     first_high;
  logic [7:0][LOW-1:0] second_low;
  logic [7:0]          second_carry;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      first_high_next[r] = {input_high[r][4], input_high[r]} + {input_high[r + 4][4], input_high[r + 4]} + 6'(first_carry[r]);
      first_high_next[r + 4] = {input_high[r][4], input_high[r]} + ~{input_high[r + 4][4], input_high[r + 4]} + 6'(first_carry[r + 4]);
    end
    for (int h = 0; h < 8; h += 4) begin
      for (int q = 0; q < 2; q++) begin
        second_low_next[h + q] = (LOW + 1)'(first_low[h + q]) + (LOW + 1)'(first_low[h + q + 2]);
        second_low_next[h + q + 2] = (LOW + 1)'(first_low[h + q]) + {1'b0, ~first_low[h + q + 2]} + (LOW + 1)'(1);
      end
    end
  end

  always_ff @(posedge clk) begin
    first_high <= first_high_next;
    for (int r = 0; r < 8; r++) begin
      second_low[r] <= second_low_next[r][LOW-1:0];
      second_carry[r] <= second_low_next[r][LOW];
    end
  end

  // Pairs two apart, high parts, and neighbouring pairs, low parts
  // For a negative C, (-C) >> 3 is (~C >> 3) plus one exactly when the low
  // three bits of C are zero. Both forms of the low magnitude bits are made
  // here, and the increment reaches the high part only when the low part is zero.
  logic [7:0][6:0]     second_high_next;
  logic [7:0][LOW:0]   result_low;
  logic [7:0][6:0]     second_high;
  logic [7:0][5:0]     positive_low;
  logic [7:0][5:0]     negative_low;
  logic [7:0]          low_zero;
  logic [7:0]          result_carry;

  always_comb begin
    for (int h = 0; h < 8; h += 4) begin
      for (int q = 0; q < 2; q++) begin
        second_high_next[h + q] = {first_high[h + q][5], first_high[h + q]} + {first_high[h + q + 2][5], first_high[h + q + 2]} + 7'(second_carry[h + q]);
        second_high_next[h + q + 2] = {first_high[h + q][5], first_high[h + q]} + ~{first_high[h + q + 2][5], first_high[h + q + 2]} + 7'(second_carry[h + q + 2]);
      end
    end
    for (int p = 0; p < 8; p += 2) begin
      result_low[p] = (LOW + 1)'(second_low[p]) + (LOW + 1)'(second_low[p + 1]);
      result_low[p + 1] = (LOW + 1)'(second_low[p]) + {1'b0, ~second_low[p + 1]} + (LOW + 1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    second_high <= second_high_next;
    for (int a = 0; a < 8; a++) begin
      positive_low[a] <= result_low[a][LOW-1:3];
      negative_low[a] <= ~result_low[a][LOW-1:3] + 6'(result_low[a][2:0] == 3'd0);
      low_zero[a] <= result_low[a][LOW-1:0] == '0;
      result_carry[a] <= result_low[a][LOW];
    end
  end

  // Neighbouring pairs, high parts, and magnitude
  // The magnitude never exceeds 65472 >> 3 = 8184, so no clip to 8191 is built.
  logic [7:0][7:0]  result_high;
  logic [7:0][12:0] magnitude_next;

  for (genvar p = 0; p < 8; p += 2) begin : g_pair
    assign result_high[p] = {second_high[p][6], second_high[p]} + {second_high[p + 1][6], second_high[p + 1]} + 8'(result_carry[p]);
    assign result_high[p + 1] = {second_high[p][6], second_high[p]} + ~{second_high[p + 1][6], second_high[p + 1]} + 8'(result_carry[p + 1]);
  end

  for (genvar a = 0; a < 8; a++) begin : g_magnitude
    logic       negative;
    logic [6:0] negative_high;

    assign negative = result_high[a][7];
    assign negative_high = ~result_high[a][6:0] + 7'(low_zero[a]);
    assign magnitude_next[a] = negative ? {negative_high, negative_low[a]} : {result_high[a][6:0], positive_low[a]};
  end

  always_ff @(posedge clk) begin
    magnitude <= magnitude_next;
  end

endmodule
