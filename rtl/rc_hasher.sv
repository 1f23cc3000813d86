// Block hasher and previous-row buffers
//
// Two row buffers, each a hash macro and an activity macro, take turns:
// the previous-row stream fills one while the blocks of the current row
// look up their co-located hash and activity in the other, and the two swap
// on the first beat of a column-0 block. The CRC-32 of each block is built
// a beat per cycle, with each beat's data term computed a stage ahead so
// that the loop holds only the state advance and one XOR.

module rc_hasher
  import rc_pkg::*;
(
  input  logic          clk,
  input  logic          gated_clk,
  input  logic          reset,

  input  logic          prev_valid,
  output logic          prev_ready,
  input  logic [63:0]   prev_data,
  input  logic          image_valid,

  input  logic          beat_valid,
  input  logic [119:0]  beat_data,
  input  logic [3:0]    beat_index,
  input  block_info_t   beat_info,

  output logic          row_ready,
  output logic          prev_activity_valid,
  output logic [15:0]   prev_activity,
  output logic          hash_valid,
  output logic [31:0]   hash_value,
  output logic          hash_match,
  output logic          busy
);

  localparam int ROW_WORDS = 360;
  localparam int HASH_WORDS = 240;
  localparam logic [31:0] POLYNOMIAL = 32'h04C1_1DB7;

  // CRC-32 of one beat, bit 119 first, not reflected
  function automatic logic [31:0] crc_serial(input logic [31:0] state, input logic [119:0] data);
    logic [31:0] result;
    logic        feedback;
    result = state;
    for (int i = 119; i >= 0; i--) begin
      feedback = result[31] ^ data[i];
      result = {result[30:0], 1'b0} ^ (feedback ? POLYNOMIAL : 32'd0);
    end
    return result;
  endfunction

  // Columns of the beat's linear map
  function automatic logic [31:0] state_mask(input int bit_number);
    logic [31:0] mask;
    logic [31:0] response;
    for (int i = 0; i < 32; i++) begin
      response = crc_serial(32'd1 << i, 120'd0);
      mask[i] = response[bit_number];
    end
    return mask;
  endfunction

  function automatic logic [119:0] data_mask(input int bit_number);
    logic [119:0] mask;
    logic [31:0]  response;
    for (int i = 0; i < 120; i++) begin
      response = crc_serial(32'd0, 120'd1 << i);
      mask[i] = response[bit_number];
    end
    return mask;
  endfunction

  localparam logic [31:0] FIRST_STATE = crc_serial(32'hFFFF_FFFF, 120'd0);

  logic          port_valid;
  logic [63:0]   port_data;
  logic          ready;
  logic [8:0]    word_count;
  logic [8:0]    word_count_next;
  logic          fill_side;
  logic          swap;
  logic          write_hash;
  logic          write_activity;
  logic [7:0]    activity_word;

  logic          lookup;
  logic          lookup_side;
  logic [8:0]    column;
  logic [1:0]    side_lookup;
  logic [1:0]    hash_enable;
  logic [1:0]    activity_enable;
  logic [7:0]    hash_address [2];
  logic [7:0]    activity_address [2];
  logic [63:0]   hash_word [2];
  logic [63:0]   activity_word_data [2];

  logic          block_side;
  logic          block_half;
  logic [1:0]    block_lane;
  logic [2:0]    lookup_delay;
  logic [63:0]   activity_selected;
  logic [31:0]   expected_hash;

  logic          term_valid;
  logic          term_first;
  logic          term_last;
  logic [31:0]   term;
  logic [31:0]   beat_term;
  logic [31:0]   advanced;
  logic [31:0]   crc_next;

  // Previous-row port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= prev_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (prev_valid & ready) begin
      port_data <= prev_data;
    end
  end

  assign prev_ready = ready & ~reset;

  // Row buffer fill and swap
  // prev_ready is registered and cannot see the word taken on its own
  // edge, so it drops while one more word would complete the row.
  assign swap = beat_valid & (beat_index == 4'd0) & (beat_info.column == 9'd0);
  assign word_count_next = swap ? 9'd0 : word_count + {8'd0, port_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      word_count <= '0;
      fill_side <= 1'b0;
      row_ready <= 1'b0;
      ready <= 1'b0;
    end else begin
      word_count <= word_count_next;
      fill_side <= fill_side ^ swap;
      row_ready <= (word_count_next == 9'(ROW_WORDS));
      ready <= image_valid & (word_count_next + {8'd0, ready} < 9'(ROW_WORDS));
    end
  end

  assign write_hash = port_valid & (word_count < 9'(HASH_WORDS));
  assign write_activity = port_valid & (word_count >= 9'(HASH_WORDS));
  assign activity_word = 8'(word_count - 9'(HASH_WORDS));

  // Co-located lookup on the first beat
  // The swap and the lookup of a column-0 block fall in one cycle, so the
  // lookup takes the side that is being swapped in.
  assign lookup = beat_valid & (beat_index == 4'd0);
  assign lookup_side = swap ? fill_side : ~fill_side;
  assign column = beat_info.column;

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      side_lookup[side] = lookup & (lookup_side == side[0]);
      hash_enable[side] = (write_hash & (fill_side == side[0])) | side_lookup[side];
      activity_enable[side] = (write_activity & (fill_side == side[0])) | side_lookup[side];
      hash_address[side] = side_lookup[side] ? column[8:1] : word_count[7:0];
      activity_address[side] = side_lookup[side] ? {1'b0, column[8:2]} : activity_word;
    end
  end

  rc_sram_256x64 u_hash_side0 (
    .clk          (clk),
    .reset        (reset),
    .enable       (hash_enable[0]),
    .write_enable (~side_lookup[0]),
    .address      (hash_address[0]),
    .write_data   (port_data),
    .read_data    (hash_word[0]),
    .active       ()
  );

  rc_sram_256x64 u_hash_side1 (
    .clk          (clk),
    .reset        (reset),
    .enable       (hash_enable[1]),
    .write_enable (~side_lookup[1]),
    .address      (hash_address[1]),
    .write_data   (port_data),
    .read_data    (hash_word[1]),
    .active       ()
  );

  rc_sram_256x64 u_activity_side0 (
    .clk          (clk),
    .reset        (reset),
    .enable       (activity_enable[0]),
    .write_enable (~side_lookup[0]),
    .address      (activity_address[0]),
    .write_data   (port_data),
    .read_data    (activity_word_data[0]),
    .active       ()
  );

  rc_sram_256x64 u_activity_side1 (
    .clk          (clk),
    .reset        (reset),
    .enable       (activity_enable[1]),
    .write_enable (~side_lookup[1]),
    .address      (activity_address[1]),
    .write_data   (port_data),
    .read_data    (activity_word_data[1]),
    .active       ()
  );

  // Lookup results
  // Read data stays in the wrapper until the macro's next read, whose word
  // lands three cycles after the compare at the earliest, so the hash is
  // compared straight from the wrapper without a holding register.
  always_ff @(posedge gated_clk) begin
    if (lookup) begin
      block_side <= lookup_side;
      block_half <= column[0];
      block_lane <= column[1:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      lookup_delay <= '0;
      prev_activity_valid <= 1'b0;
    end else begin
      lookup_delay <= {lookup_delay[1:0], lookup};
      prev_activity_valid <= lookup_delay[2];
    end
  end

  assign activity_selected = activity_word_data[block_side];

  always_ff @(posedge gated_clk) begin
    if (lookup_delay[2]) begin
      prev_activity <= activity_selected[16 * block_lane +: 16];
    end
  end

  assign expected_hash = block_half ? hash_word[block_side][63:32] : hash_word[block_side][31:0];

  // Data term of each beat
  for (genvar j = 0; j < 32; j++) begin : g_term
    localparam logic [119:0] MASK = data_mask(j);
    assign beat_term[j] = ^(beat_data & MASK);
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= beat_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (beat_valid) begin
      term_first <= (beat_index == 4'd0);
      term_last <= (beat_index == 4'd15);
      term <= beat_term;
    end
  end

  // CRC loop and compare
  for (genvar j = 0; j < 32; j++) begin : g_advance
    localparam logic [31:0] MASK = state_mask(j);
    assign advanced[j] = ^(hash_value & MASK);
  end

  assign crc_next = (term_first ? FIRST_STATE : advanced) ^ term;

  always_ff @(posedge gated_clk) begin
    if (term_valid) begin
      hash_value <= crc_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (term_valid & term_last) begin
      hash_match <= (crc_next == expected_hash);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= term_valid & term_last;
    end
  end

  // Clock request
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= term_valid | hash_valid | (lookup_delay != 3'd0) | prev_activity_valid;
    end
  end

endmodule
