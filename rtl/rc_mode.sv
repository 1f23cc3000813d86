// Mode decision among skip, palette and transform
//
// Hash, palette, SATD and block markers arrive ahead of the level sums and
// wait in small queues until the block's sums come. The cost of every
// candidate QP is formed first, then the cheapest candidate is found by
// comparing every pair while the palette cost is compared with each
// candidate. The palette comparison and the color count are registered
// before the final select, which stays a few gates deep.

module rc_mode
  import rc_pkg::*;
#(
  parameter int NUM_QP = 3
) (
  input  logic                                  clk,
  input  logic                                  reset,
  input  config_t                               configuration,

  input  logic                                  block_start,
  input  block_info_t                           beat_info,

  input  logic                                  hash_valid,
  input  logic                                  hash_match,

  input  logic                                  palette_valid,
  input  logic [3:0]                            palette_colors,
  input  logic [6:0]                            palette_escapes,

  input  logic                                  transform_valid,
  input  logic [20:0]                           satd,

  input  logic                                  sums_valid,
  input  logic [5:0]                            qp_block_out,
  input  logic [NUM_QP-1:0][5:0]                candidate_qp,
  input  logic [NUM_QP-1:0][BITS_SUM_BITS-1:0]  bits_sum,
  input  logic [NUM_QP-1:0][DIST_SUM_BITS-1:0]  dist_sum,

  output logic                                  decision_valid,
  output logic [63:0]                           decision_data,
  output logic [ESTIMATE_BITS-1:0]              decision_estimate,
  output block_info_t                           decision_info,
  output logic [15:0]                           tie_count,

  output logic                                  busy
);

  typedef struct packed {
    block_info_t              info;
    logic                     hash_match;
    logic [3:0]               colors;
    logic [6:0]               escapes;
    logic [15:0]              satd_scaled;
    logic [5:0]               qp_block;
    logic [ESTIMATE_BITS-1:0] palette_estimate;
  } carried_t;

  // Palette bits, 30 n + 64 b(n) from a table plus 30 e
  logic [8:0]  color_bits;
  logic [11:0] palette_bits;

  always_comb begin
    case (palette_colors)
      4'd0: color_bits = 9'd0;
      4'd1: color_bits = 9'd30;
      4'd2: color_bits = 9'd124;
      4'd3: color_bits = 9'd218;
      4'd4: color_bits = 9'd248;
      4'd5: color_bits = 9'd342;
      4'd6: color_bits = 9'd372;
      4'd7: color_bits = 9'd402;
      default: color_bits = 9'd432;
    endcase
  end

  assign palette_bits = 12'(color_bits) + {palette_escapes, 5'd0} - {4'd0, palette_escapes, 1'b0};

  // Early results
  logic        info_filled;
  logic        hash_filled;
  logic        palette_filled;
  block_info_t info_head;
  logic        hash_head;
  logic [3:0]  colors_head;
  logic [6:0]  escapes_head;
  logic [11:0] palette_bits_head;
  logic [15:0] satd_scaled;

  // Block markers can run two blocks ahead, because a block's first beat
  // leaves the input a few cycles before the sums of the block two earlier.
  rc_result_queue #(
    .ENTRY(block_info_t),
    .DEPTH(3)
  ) u_info_queue (
    .clk(clk),
    .reset(reset),
    .push(block_start),
    .push_data(beat_info),
    .pop(sums_valid),
    .head(info_head),
    .filled(info_filled)
  );

  rc_result_queue #(
    .ENTRY(logic),
    .DEPTH(2)
  ) u_hash_queue (
    .clk(clk),
    .reset(reset),
    .push(hash_valid),
    .push_data(hash_match),
    .pop(sums_valid),
    .head(hash_head),
    .filled(hash_filled)
  );

  rc_result_queue #(
    .ENTRY(logic [22:0]),
    .DEPTH(2)
  ) u_palette_queue (
    .clk(clk),
    .reset(reset),
    .push(palette_valid),
    .push_data({palette_colors, palette_escapes, palette_bits}),
    .pop(sums_valid),
    .head({colors_head, escapes_head, palette_bits_head}),
    .filled(palette_filled)
  );

  always_ff @(posedge clk) begin
    if (transform_valid) begin
      satd_scaled <= satd[20] ? 16'hFFFF : satd[19:4];
    end
  end

  // Costs
  logic                                cost_valid;
  logic [NUM_QP-1:0][COST_BITS-1:0]    transform_cost;
  logic [NUM_QP-1:0][5:0]              transform_qp;
  logic [NUM_QP-1:0][ESTIMATE_BITS-1:0] transform_estimate;
  logic [COST_BITS-1:0]                palette_cost;
  carried_t                            cost_carried;

  always_ff @(posedge clk) begin
    if (reset) begin
      cost_valid <= 1'b0;
    end else begin
      cost_valid <= sums_valid;
    end
  end

  // Rate shift, one-hot
  // The shift is decoded a cycle early from candidate_qp, which the levels
  // unit sets at least two cycles before sums_valid and then holds, so the
  // decode register needs no enable.
  logic [NUM_QP-1:0][6:0] rate_shift;

  for (genvar j = 0; j < NUM_QP; j++) begin : g_shift
    always_ff @(posedge clk) begin
      for (int k = 0; k < 7; k++) begin
        rate_shift[j][k] <= candidate_qp[j][5:3] == 3'(k);
      end
    end
  end

  for (genvar j = 0; j < NUM_QP; j++) begin : g_cost
    logic [COST_BITS-1:0] shifted_bits;

    always_comb begin
      shifted_bits = '0;
      for (int k = 0; k < 7; k++) begin
        shifted_bits = shifted_bits | (rate_shift[j][k] ? COST_BITS'(bits_sum[j]) << k : '0);
      end
    end

    always_ff @(posedge clk) begin
      transform_cost[j] <= COST_BITS'(dist_sum[j]) + shifted_bits;
      transform_qp[j] <= candidate_qp[j];
      transform_estimate[j] <= ESTIMATE_BITS'(bits_sum[j]) + ESTIMATE_BITS'(8);
    end
  end

  always_ff @(posedge clk) begin
    palette_cost <= COST_BITS'(palette_bits_head) << qp_block_out[5:3];
    cost_carried.info <= info_head;
    cost_carried.hash_match <= hash_head;
    cost_carried.colors <= colors_head;
    cost_carried.escapes <= escapes_head;
    cost_carried.satd_scaled <= satd_scaled;
    cost_carried.qp_block <= qp_block_out;
    cost_carried.palette_estimate <= ESTIMATE_BITS'(palette_bits_head) + ESTIMATE_BITS'(8);
  end

  // Pairwise order and palette comparison
  // A later candidate wins over an earlier one only when strictly cheaper,
  // so the smallest index wins a tie.
  logic [NUM_QP-1:0][NUM_QP-1:0] cheaper;
  logic [NUM_QP-1:0]             palette_lower;
  logic [NUM_QP-1:0]             palette_tied;

  for (genvar i = 0; i < NUM_QP; i++) begin : g_compare
    for (genvar j = 0; j < NUM_QP; j++) begin : g_pair
      if (j > i) begin : g_later
        assign cheaper[i][j] = transform_cost[j] < transform_cost[i];
      end else begin : g_earlier
        assign cheaper[i][j] = 1'b0;
      end
    end

    assign palette_lower[i] = palette_cost < transform_cost[i];
    assign palette_tied[i] = palette_cost == transform_cost[i];
  end

  // Above four candidates the comparisons take their own stage, which
  // puts one more cycle on the decision.
  logic                                 order_valid;
  logic [NUM_QP-1:0][NUM_QP-1:0]        order_cheaper;
  logic [NUM_QP-1:0]                    order_lower;
  logic [NUM_QP-1:0]                    order_tied;
  logic [NUM_QP-1:0][5:0]               order_qp;
  logic [NUM_QP-1:0][ESTIMATE_BITS-1:0] order_estimate;
  carried_t                             order_carried;

  if (NUM_QP > 4) begin : g_order_stage
    always_ff @(posedge clk) begin
      if (reset) begin
        order_valid <= 1'b0;
      end else begin
        order_valid <= cost_valid;
      end
    end

    always_ff @(posedge clk) begin
      order_cheaper <= cheaper;
      order_lower <= palette_lower;
      order_tied <= palette_tied;
      order_qp <= transform_qp;
      order_estimate <= transform_estimate;
      order_carried <= cost_carried;
    end
  end else begin : g_order_direct
    assign order_valid = cost_valid;
    assign order_cheaper = cheaper;
    assign order_lower = palette_lower;
    assign order_tied = palette_tied;
    assign order_qp = transform_qp;
    assign order_estimate = transform_estimate;
    assign order_carried = cost_carried;
  end

  // Winner
  logic [NUM_QP-1:0]        winner;
  logic                     best_lower;
  logic                     best_tied;
  logic [5:0]               best_qp;
  logic [ESTIMATE_BITS-1:0] best_estimate;

  for (genvar j = 0; j < NUM_QP; j++) begin : g_winner
    logic [NUM_QP-1:0] wins;

    for (genvar i = 0; i < NUM_QP; i++) begin : g_over
      if (i < j) begin : g_earlier
        assign wins[i] = order_cheaper[i][j];
      end else if (i > j) begin : g_later
        assign wins[i] = !order_cheaper[j][i];
      end else begin : g_self
        assign wins[i] = 1'b1;
      end
    end

    assign winner[j] = &wins;
  end

  // The palette is below the best candidate when it is below every one, and
  // equal to it when it is below none and equal to one, so neither compare
  // waits for the winner.
  assign best_lower = &order_lower;
  assign best_tied = &(order_lower | order_tied) && |order_tied;

  // Registered comparison
  // The winner is registered one-hot with every candidate's QP and estimate,
  // and the final select picks among them.
  logic                                 choice_valid;
  logic                                 palette_less;
  logic                                 palette_equal;
  logic [NUM_QP-1:0]                    choice_winner;
  logic [NUM_QP-1:0][5:0]               choice_qp;
  logic [NUM_QP-1:0][ESTIMATE_BITS-1:0] choice_estimate;
  carried_t                             choice_carried;

  always_ff @(posedge clk) begin
    if (reset) begin
      choice_valid <= 1'b0;
    end else begin
      choice_valid <= order_valid;
    end
  end

  always_ff @(posedge clk) begin
    palette_less <= best_lower;
    palette_equal <= best_tied;
    choice_winner <= winner;
    choice_qp <= order_qp;
    choice_estimate <= order_estimate;
    choice_carried <= order_carried;
  end

  // Best candidate
  always_comb begin
    best_qp = '0;
    best_estimate = '0;
    for (int j = 0; j < NUM_QP; j++) begin
      best_qp = best_qp | (choice_winner[j] ? choice_qp[j] : 6'd0);
      best_estimate = best_estimate | (choice_winner[j] ? choice_estimate[j] : '0);
    end
  end

  // Final select
  // Only registered comparison results and the registered color count feed
  // this select, so a palette win on a tie with few colors can be added in
  // front of it with a few gates.
  logic                     skip;
  logic                     palette;
  logic                     tie;
  logic [1:0]               mode;
  logic [5:0]               qp;
  logic [ESTIMATE_BITS-1:0] estimate;

  assign skip = configuration.skip_enable && choice_carried.hash_match;
  assign palette = !skip && configuration.palette_enable && palette_less;
  assign tie = !skip && configuration.palette_enable && palette_equal;

  assign mode = skip ? MODE_SKIP : palette ? MODE_PALETTE : MODE_TRANSFORM;
  assign qp = skip || palette ? choice_carried.qp_block : best_qp;
  assign estimate = skip ? ESTIMATE_BITS'(1) : palette ? choice_carried.palette_estimate : best_estimate;

  // Tie counter
  // Counting ties keeps the equal compare in the netlist.
  always_ff @(posedge clk) begin
    if (reset) begin
      decision_valid <= 1'b0;
      tie_count <= 16'd0;
    end else begin
      decision_valid <= choice_valid;
      if (choice_valid && tie) begin
        tie_count <= tie_count + 16'd1;
      end
    end
  end

  // Decision registers
  logic [1:0]  decision_mode;
  logic [5:0]  decision_qp;
  logic [3:0]  decision_colors;
  logic [6:0]  decision_escapes;
  logic        decision_tie;
  logic        decision_match;
  logic [15:0] decision_satd;

  always_ff @(posedge clk) begin
    if (choice_valid) begin
      decision_mode <= mode;
      decision_qp <= qp;
      decision_colors <= choice_carried.colors;
      decision_escapes <= choice_carried.escapes;
      decision_tie <= tie;
      decision_match <= choice_carried.hash_match;
      decision_estimate <= estimate;
      decision_satd <= choice_carried.satd_scaled;
      decision_info <= choice_carried.info;
    end
  end

  // Decision word
  assign decision_data[1:0] = decision_mode;
  assign decision_data[7:2] = decision_qp;
  assign decision_data[11:8] = decision_info.session;
  assign decision_data[15:12] = decision_colors;
  assign decision_data[22:16] = decision_escapes;
  assign decision_data[23] = decision_tie;
  assign decision_data[24] = decision_match;
  assign decision_data[25] = decision_info.slice_last;
  assign decision_data[26] = decision_info.row_last;
  assign decision_data[27] = decision_info.frame_first;
  assign decision_data[47:28] = decision_estimate;
  assign decision_data[63:48] = decision_satd;

  // Gate request
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= block_start || hash_valid || palette_valid || transform_valid || sums_valid || info_filled || hash_filled || palette_filled || cost_valid || order_valid || choice_valid;
    end
  end

endmodule
