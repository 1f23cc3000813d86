// Hadamard cost path: row and column transforms of Y, Cb and Cr, SATD and activity
//
// Each pair of beats is one row. A four-point transform of each half and a
// final butterfly write the row into the transpose registers. Alternate
// blocks write their rows into rows and into columns of the registers, so a
// block's rows fill the slots that the column reads of the block before it
// have just freed. Three column transforms a cycle give 24 magnitudes a cycle
// for eight cycles, and their sums give the SATD and the luma activity.

module rc_transform
  import rc_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,

  input  logic                                  beat_valid,
  input  logic [119:0]                          beat_data,
  input  logic [3:0]                            beat_index,

  output logic                                  coef_valid,
  output logic                                  coef_first,
  output logic                                  coef_last,
  output logic [LANES-1:0][MAGNITUDE_BITS-1:0]  coef_magnitude,

  output logic                                  transform_valid,
  output logic [20:0]                           satd,
  output logic [15:0]                           activity,

  output logic                                  busy
);

  // Beat registers
  logic         input_valid;
  logic [119:0] input_data;
  logic [3:0]   input_index;
  logic         block_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= beat_data;
    input_index <= beat_index;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      block_open <= 1'b0;
    end else if (input_valid) begin
      block_open <= input_index != 4'd15;
    end
  end

  // Half-row transforms
  logic [2:0][3:0][10:0] half_samples;
  logic [2:0][3:0][12:0] half_result;
  logic [2:0][3:0][12:0] left_half;
  logic [2:0][3:0][12:0] right_half;
  logic                  row_write;
  logic [2:0]            row_index;

  for (genvar c = 0; c < 3; c++) begin : g_half
    for (genvar i = 0; i < 4; i++) begin : g_sample
      assign half_samples[c][i] = {1'b0, input_data[30 * i + 10 * c +: 10]};
    end

    rc_hadamard4 #(
      .WIDTH(11)
    ) u_hadamard (
      .x(half_samples[c]),
      .y(half_result[c])
    );
  end

  // Only the left half waits for its partner, so only it holds.
  always_ff @(posedge clk) begin
    if (input_valid && !input_index[0]) begin
      left_half <= half_result;
    end
  end

  always_ff @(posedge clk) begin
    right_half <= half_result;
    row_index <= input_index[3:1];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      row_write <= 1'b0;
    end else begin
      row_write <= input_valid && input_index[0];
    end
  end

  // Final row butterfly
  // Entry 0 of a row is unsigned (0 to 8184) and every other entry is signed,
  // so thirteen bits hold each one and the read side extends by column.
  logic [7:0][2:0][12:0] row_value;

  for (genvar c = 0; c < 3; c++) begin : g_row
    for (genvar u = 0; u < 4; u++) begin : g_pair
      logic [13:0] sum;
      logic [13:0] difference;

      assign sum = signed'(left_half[c][u]) + signed'(right_half[c][u]);
      assign difference = signed'(left_half[c][u]) - signed'(right_half[c][u]);
      assign row_value[u][c] = sum[12:0];
      assign row_value[u + 4][c] = difference[12:0];
    end
  end

  // Transpose registers
  logic                        write_orientation;
  wire  [7:0][7:0][2:0][12:0]  stored;

  for (genvar i = 0; i < 8; i++) begin : g_slot_row
    for (genvar j = 0; j < 8; j++) begin : g_slot
      logic [2:0][12:0] entry;
      logic             selected;

      assign selected = write_orientation ? row_index == 3'(j) : row_index == 3'(i);

      always_ff @(posedge clk) begin
        if (row_write && selected) begin
          entry <= write_orientation ? row_value[i] : row_value[j];
        end
      end

      assign stored[i][j] = entry;
    end
  end

  // Column reads
  // Column 0 is read in the cycle that writes row 7, with row 7 taken
  // straight from the butterfly, so the read register adds no cycle.
  // Each component has its own copy of the column select, because every
  // select bit steers several hundred mux inputs.
  logic                  last_row_write;
  logic                  column_active;
  logic [2:0][2:0]       column_select;
  logic [2:0]            column_orientation;
  logic [2:0][7:0][12:0] read_next;
  logic [2:0][7:0][12:0] read_entry;
  logic                  read_valid;
  logic                  read_first;
  logic                  read_last;
  logic [2:0][7:0][13:0] column_value;

  assign last_row_write = row_write && row_index == 3'd7;

  // Column counter
  always_ff @(posedge clk) begin
    if (reset) begin
      write_orientation <= 1'b0;
      column_active <= 1'b0;
      column_select <= '0;
    end else begin
      if (last_row_write) begin
        write_orientation <= !write_orientation;
        column_active <= 1'b1;
      end else if (column_select[0] == 3'd7) begin
        column_active <= 1'b0;
      end
      for (int c = 0; c < 3; c++) begin
        if (last_row_write || column_active) begin
          column_select[c] <= column_select[c] + 3'd1;
        end
      end
    end
  end

  // The read orientation follows the writes between blocks and holds while
  // a block's columns are read, since the next block writes the other way.
  always_ff @(posedge clk) begin
    if (!last_row_write && !column_active) begin
      column_orientation <= {3{write_orientation}};
    end
  end

  // Read muxes
  for (genvar c = 0; c < 3; c++) begin : g_read
    for (genvar r = 0; r < 8; r++) begin : g_entry
      logic [7:0][12:0] along_row;
      logic [7:0][12:0] along_column;
      logic [12:0]      selected;

      for (genvar u = 0; u < 8; u++) begin : g_candidate
        assign along_row[u] = stored[r][u][c];
        assign along_column[u] = stored[u][r][c];
      end

      assign selected = column_orientation[c] ? along_column[column_select[c]] : along_row[column_select[c]];

      if (r == 7) begin : g_bypass
        assign read_next[c][r] = last_row_write ? row_value[0][c] : selected;
      end else begin : g_stored
        assign read_next[c][r] = selected;
      end
    end
  end

  // Read registers
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= last_row_write || column_active;
    end
  end

  always_ff @(posedge clk) begin
    read_entry <= read_next;
    read_first <= column_select[0] == 3'd0;
    read_last <= column_select[0] == 3'd7;
  end

  // Extension, unsigned in column 0
  for (genvar c = 0; c < 3; c++) begin : g_extend
    for (genvar r = 0; r < 8; r++) begin : g_entry
      assign column_value[c][r] = {!read_first && read_entry[c][r][12], read_entry[c][r]};
    end
  end

  // Column pipeline control
  logic first_valid;
  logic first_first;
  logic first_last;
  logic second_valid;
  logic second_first;
  logic second_last;
  logic third_valid;
  logic third_first;
  logic third_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      third_valid <= 1'b0;
      coef_valid <= 1'b0;
    end else begin
      first_valid <= read_valid;
      second_valid <= first_valid;
      third_valid <= second_valid;
      coef_valid <= third_valid;
    end
  end

  always_ff @(posedge clk) begin
    first_first <= read_first;
    first_last <= read_last;
    second_first <= first_first;
    second_last <= first_last;
    third_first <= second_first;
    third_last <= second_last;
    coef_first <= third_first;
    coef_last <= third_last;
  end

  // Column transforms
  for (genvar c = 0; c < 3; c++) begin : g_column
    rc_column_transform u_column (
      .clk(clk),
      .column(column_value[c]),
      .magnitude(coef_magnitude[8 * c +: 8])
    );
  end

  // Pair sums
  // Luma lanes 0 to 3 form group 0, so the DC magnitude is taken out of the
  // activity by subtracting lane 0 of the first column two stages later.
  logic              pair_valid;
  logic              pair_first;
  logic              pair_last;
  logic [11:0][13:0] pair_sum;
  logic [12:0]       pair_dc;

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= coef_valid;
    end
  end

  always_ff @(posedge clk) begin
    pair_first <= coef_first;
    pair_last <= coef_last;
    pair_dc <= coef_first ? coef_magnitude[0] : 13'd0;
    for (int k = 0; k < 12; k++) begin
      pair_sum[k] <= 14'(coef_magnitude[2 * k]) + 14'(coef_magnitude[2 * k + 1]);
    end
  end

  // Group sums
  logic             group_valid;
  logic             group_first;
  logic             group_last;
  logic [5:0][14:0] group_sum;
  logic [12:0]      group_dc;

  always_ff @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    group_first <= pair_first;
    group_last <= pair_last;
    group_dc <= pair_dc;
    for (int g = 0; g < 6; g++) begin
      group_sum[g] <= 15'(pair_sum[2 * g]) + 15'(pair_sum[2 * g + 1]);
    end
  end

  // Half sums
  logic             half_valid;
  logic             half_first;
  logic             half_last;
  logic [1:0][16:0] half_sum;
  logic [15:0]      luma_sum;

  always_ff @(posedge clk) begin
    if (reset) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= group_valid;
    end
  end

  always_ff @(posedge clk) begin
    half_first <= group_first;
    half_last <= group_last;
    half_sum[0] <= 17'(group_sum[0]) + 17'(group_sum[1]) + 17'(group_sum[2]);
    half_sum[1] <= 17'(group_sum[3]) + 17'(group_sum[4]) + 17'(group_sum[5]);
    luma_sum <= 16'(group_sum[0]) + 16'(group_sum[1]) - 16'(group_dc);
  end

  // Block accumulators
  // The activity saturates at each step, which gives the same result as
  // saturating the final sum because every addend is positive.
  logic [16:0] activity_next;

  assign activity_next = (half_first ? 17'd0 : 17'(activity)) + 17'(luma_sum);

  always_ff @(posedge clk) begin
    if (half_valid) begin
      satd <= (half_first ? 21'd0 : satd) + 21'(half_sum[0]) + 21'(half_sum[1]);
      activity <= activity_next[16] ? 16'hFFFF : activity_next[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      transform_valid <= 1'b0;
    end else begin
      transform_valid <= half_valid && half_last;
    end
  end

  // Gate request
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= beat_valid || input_valid || block_open || row_write || column_active || read_valid || first_valid || second_valid || third_valid || coef_valid || pair_valid || group_valid || half_valid;
    end
  end

endmodule
