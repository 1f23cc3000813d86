// Palette estimator
//
// Each beat's four colors are compared in one stage with the color table,
// with the group still in the update stage and with each other. The update
// stage then resolves the four colors in pixel order in one cycle: a color
// already present is a hit, the first occurrence of a new color takes the
// next free entry, and with the table full every new color is an escape.

module rc_palette (
  input  logic          clk,
  input  logic          reset,

  input  logic          beat_valid,
  input  logic [119:0]  beat_data,
  input  logic [3:0]    beat_index,

  output logic          palette_valid,
  output logic [3:0]    palette_colors,
  output logic [6:0]    palette_escapes,
  output logic          busy
);

  localparam int ENTRIES = 8;
  localparam int GROUP = 4;

  logic [29:0]              color [GROUP];
  logic                     first;
  logic                     table_usable;
  logic                     previous_usable;
  logic [GROUP-1:0]         table_hit;
  logic [GROUP-1:0]         previous_match [GROUP];
  logic [GROUP-1:0]         group_match [GROUP];

  logic                     update_valid;
  logic                     update_first;
  logic                     update_last;
  logic [29:0]              update_color [GROUP];
  logic [GROUP-1:0]         update_table_hit;
  logic [GROUP-1:0]         update_previous_match [GROUP];
  logic [GROUP-1:0]         update_group_match [GROUP];
  logic [GROUP-1:0]         previous_allocated;

  logic [29:0]              entry [ENTRIES];
  logic [3:0]               color_count;
  logic [GROUP-1:0]         room;
  logic [ENTRIES-1:0]       base_select;
  logic [GROUP-1:0]         present;
  logic [GROUP-1:0]         repeated;
  logic [GROUP-1:0]         candidate;
  logic [1:0]               rank [GROUP];
  logic [2:0]               candidate_count;
  logic [3:0]               count_sum;
  logic [GROUP-1:0]         allocate;
  logic [GROUP-1:0]         escape;
  logic [ENTRIES-1:0]       entry_write;
  logic [29:0]              entry_data [ENTRIES];

  logic                     tally_valid;
  logic                     tally_first;
  logic                     tally_last;
  logic [GROUP-1:0]         tally_escape;
  logic [2:0]               escape_count;
  logic [6:0]               escape_total;

  // Compare stage
  // While a block's first group sits in the update stage the table still
  // holds the previous block, so the next group ignores the table and
  // relies on the previous-group compare.
  assign first = (beat_index == 4'd0);
  assign table_usable = ~first & ~(update_valid & update_first);
  assign previous_usable = ~first & update_valid;

  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      color[i] = beat_data[30 * i +: 30];
    end
  end

  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      table_hit[i] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        table_hit[i] = table_hit[i] | ((color[i] == entry[e]) & (color_count > 4'(e)));
      end
      table_hit[i] = table_hit[i] & table_usable;
      for (int k = 0; k < GROUP; k++) begin
        previous_match[i][k] = (color[i] == update_color[k]) & previous_usable;
        group_match[i][k] = (k < i) ? (color[i] == color[k]) : 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= beat_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      update_first <= first;
      update_last <= (beat_index == 4'd15);
      update_table_hit <= table_hit;
      for (int i = 0; i < GROUP; i++) begin
        update_color[i] <= color[i];
        update_previous_match[i] <= previous_match[i];
        update_group_match[i] <= group_match[i];
      end
    end
  end

  // Update stage
  // Room and the first free entry depend only on registers, so the loop
  // is left with the hit merge, the ranking of new colors and the writes.
  always_comb begin
    for (int k = 0; k < GROUP; k++) begin
      room[k] = update_first | (color_count <= 4'(ENTRIES - 1 - k));
    end
    for (int e = 0; e < ENTRIES; e++) begin
      base_select[e] = update_first ? (e == 0) : (color_count == 4'(e));
    end
  end

  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      present[i] = update_table_hit[i] | (|(update_previous_match[i] & previous_allocated));
      repeated[i] = |update_group_match[i];
      candidate[i] = ~present[i] & ~repeated[i];
    end
  end

  always_comb begin
    rank[0] = 2'd0;
    for (int i = 1; i < GROUP; i++) begin
      rank[i] = rank[i - 1] + {1'b0, candidate[i - 1]};
    end
  end

  // A repeat of a color within the group shares the outcome of its first
  // occurrence, so a repeat of an escaped color is an escape too.
  always_comb begin
    for (int i = 0; i < GROUP; i++) begin
      allocate[i] = candidate[i] & room[rank[i]];
    end
    for (int i = 0; i < GROUP; i++) begin
      escape[i] = ~present[i] & ~allocate[i] & ~(|(update_group_match[i] & allocate));
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_write[e] = 1'b0;
      entry_data[e] = update_color[0];
      for (int i = 0; i < GROUP; i++) begin
        for (int r = 0; r < GROUP; r++) begin
          if ((e >= r) && allocate[i] && (rank[i] == 2'(r)) && base_select[(e - r) % ENTRIES]) begin
            entry_write[e] = 1'b1;
            entry_data[e] = update_color[i];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (update_valid & entry_write[e]) begin
        entry[e] <= entry_data[e];
      end
    end
  end

  // Color count, saturated at a full table
  always_comb begin
    candidate_count = '0;
    for (int i = 0; i < GROUP; i++) begin
      candidate_count = candidate_count + {2'd0, candidate[i]};
    end
  end

  assign count_sum = (update_first ? 4'd0 : color_count) + {1'b0, candidate_count};

  always_ff @(posedge clk) begin
    if (update_valid) begin
      previous_allocated <= allocate;
      color_count <= (count_sum > 4'(ENTRIES)) ? 4'(ENTRIES) : count_sum;
    end
  end

  // Escape tally
  always_ff @(posedge clk) begin
    if (reset) begin
      tally_valid <= 1'b0;
    end else begin
      tally_valid <= update_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      tally_first <= update_first;
      tally_last <= update_last;
      tally_escape <= escape;
    end
  end

  always_comb begin
    escape_count = '0;
    for (int i = 0; i < GROUP; i++) begin
      escape_count = escape_count + {2'd0, tally_escape[i]};
    end
  end

  always_ff @(posedge clk) begin
    if (tally_valid) begin
      escape_total <= (tally_first ? 7'd0 : escape_total) + {4'd0, escape_count};
    end
  end

  always_ff @(posedge clk) begin
    if (tally_valid & tally_last) begin
      palette_colors <= color_count;
    end
  end

  assign palette_escapes = escape_total;

  always_ff @(posedge clk) begin
    if (reset) begin
      palette_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      palette_valid <= tally_valid & tally_last;
      busy <= update_valid | tally_valid | palette_valid;
    end
  end

endmodule
