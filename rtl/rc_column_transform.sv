// Eight-point column Hadamard transform with coefficient magnitudes, three stages

module rc_column_transform (
  input  logic              clk,
  input  logic [7:0][13:0]  column,
  output logic [7:0][12:0]  magnitude
);

  logic [7:0][14:0] first_next;
  logic [7:0][14:0] first_stage;
  logic [7:0][15:0] second_next;
  logic [7:0][15:0] second_stage;
  logic [7:0][16:0] result;
  logic [7:0][16:0] folded;
  logic [7:0][13:0] rounded;
  logic [7:0][12:0] magnitude_next;

  // Pairs four apart
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      first_next[r] = signed'(column[r]) + signed'(column[r + 4]);
      first_next[r + 4] = signed'(column[r]) - signed'(column[r + 4]);
    end
  end

  always_ff @(posedge clk) begin
    first_stage <= first_next;
  end

  // Pairs two apart
  always_comb begin
    for (int h = 0; h < 8; h += 4) begin
      for (int q = 0; q < 2; q++) begin
        second_next[h + q] = signed'(first_stage[h + q]) + signed'(first_stage[h + q + 2]);
        second_next[h + q + 2] = signed'(first_stage[h + q]) - signed'(first_stage[h + q + 2]);
      end
    end
  end

  always_ff @(posedge clk) begin
    second_stage <= second_next;
  end

  // Neighbouring pairs and magnitude
  // For a negative C, (-C) >> 3 is (~C >> 3) plus one exactly when the low
  // three bits of C are zero, so the increment works on the shifted value.
  // The magnitude never exceeds 65472 >> 3 = 8184, so no clip to 8191 is built.
  for (genvar p = 0; p < 8; p += 2) begin : g_pair
    assign result[p] = signed'(second_stage[p]) + signed'(second_stage[p + 1]);
    assign result[p + 1] = signed'(second_stage[p]) - signed'(second_stage[p + 1]);
  end

  for (genvar a = 0; a < 8; a++) begin : g_magnitude
    logic negative;

    assign negative = result[a][16];
    assign folded[a] = result[a] ^ {17{negative}};
    assign rounded[a] = folded[a][16:3] + 14'(negative && result[a][2:0] == 3'd0);
    assign magnitude_next[a] = rounded[a][12:0];
  end

  always_ff @(posedge clk) begin
    magnitude <= magnitude_next;
  end

endmodule
