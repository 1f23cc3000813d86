// Rustaq-RC screen-content analysis and rate-control block

module rustaq_rc
  import rc_pkg::*;
#(
  parameter int NUM_QP = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [127:0] pix_data,

  input  logic         prev_valid,
  output logic         prev_ready,
  input  logic [63:0]  prev_data,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [63:0]  dec_data,

  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [63:0]  wb_data,

  input  logic         bits_valid,
  input  logic [31:0]  bits_data,

  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Resets and clock gates
  logic main_reset;
  logic ring_reset;
  logic gate_force;
  logic gclk_hasher;
  logic gclk_palette;
  logic gclk_transform;
  logic gclk_levels;
  logic gclk_mode;
  logic gclk_rate;
  logic input_busy;
  logic hasher_busy;
  logic palette_busy;
  logic transform_busy;
  logic levels_busy;
  logic mode_busy;
  logic rate_busy;

  // Configuration and status
  config_t     configuration;
  logic        image_valid;
  logic        image_apply;
  logic        block_boundary;
  logic        restart_valid;
  logic [15:0] restart_mask;
  logic [15:0] tie_count;
  logic [15:0] feedback_drops;
  logic        feedback_overflow_event;
  logic        overshoot_level;

  // Beats and block starts
  logic          beat_valid;
  logic [119:0]  beat_data;
  logic [3:0]    beat_index;
  block_info_t   beat_info;
  logic          block_start;
  logic          row_ready;
  logic          output_room;

  // Unit results
  logic                                  prev_activity_valid;
  logic [15:0]                           prev_activity;
  logic                                  hash_valid;
  logic [31:0]                           hash_value;
  logic                                  hash_match;
  logic                                  palette_valid;
  logic [3:0]                            palette_colors;
  logic [6:0]                            palette_escapes;
  logic                                  coef_valid;
  logic                                  coef_first;
  logic                                  coef_last;
  logic [LANES-1:0][MAGNITUDE_BITS-1:0]  coef_magnitude;
  logic                                  transform_valid;
  logic [20:0]                           satd;
  logic [15:0]                           activity;
  logic                                  qp_valid;
  logic [5:0]                            qp_block;
  logic                                  sums_valid;
  logic [5:0]                            qp_block_out;
  logic [NUM_QP-1:0][5:0]                candidate_qp;
  logic [NUM_QP-1:0][BITS_SUM_BITS-1:0]  bits_sum;
  logic [NUM_QP-1:0][DIST_SUM_BITS-1:0]  dist_sum;
  logic                                  decision_valid;
  logic [63:0]                           decision_data;
  logic [ESTIMATE_BITS-1:0]              decision_estimate;
  block_info_t                           decision_info;

  // Scan chains are stitched after placement
  assign scan_out = '0;

  rc_reset u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .main_reset (main_reset),
    .ring_reset (ring_reset),
    .gate_force (gate_force)
  );

  rc_gates u_gates (
    .clk            (clk),
    .gate_force     (gate_force),
    .test_mode      (test_mode),
    .input_busy     (input_busy),
    .hasher_busy    (hasher_busy),
    .palette_busy   (palette_busy),
    .transform_busy (transform_busy),
    .levels_busy    (levels_busy),
    .mode_busy      (mode_busy),
    .rate_busy      (rate_busy),
    .image_apply    (image_apply),
    .gclk_hasher    (gclk_hasher),
    .gclk_palette   (gclk_palette),
    .gclk_transform (gclk_transform),
    .gclk_levels    (gclk_levels),
    .gclk_mode      (gclk_mode),
    .gclk_rate      (gclk_rate)
  );

  rc_input u_input (
    .clk            (clk),
    .reset          (main_reset),
    .pix_valid      (pix_valid),
    .pix_ready      (pix_ready),
    .pix_data       (pix_data),
    .image_valid    (image_valid),
    .image_apply    (image_apply),
    .block_boundary (block_boundary),
    .row_ready      (row_ready),
    .output_room    (output_room),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_index     (beat_index),
    .beat_info      (beat_info),
    .block_start    (block_start),
    .input_busy     (input_busy)
  );

  rc_hasher u_hasher (
    .clk                 (clk),
    .gated_clk           (gclk_hasher),
    .reset               (main_reset),
    .prev_valid          (prev_valid),
    .prev_ready          (prev_ready),
    .prev_data           (prev_data),
    .image_valid         (image_valid),
    .beat_valid          (beat_valid),
    .beat_data           (beat_data),
    .beat_index          (beat_index),
    .beat_info           (beat_info),
    .row_ready           (row_ready),
    .prev_activity_valid (prev_activity_valid),
    .prev_activity       (prev_activity),
    .hash_valid          (hash_valid),
    .hash_value          (hash_value),
    .hash_match          (hash_match),
    .busy                (hasher_busy)
  );

  rc_palette u_palette (
    .clk             (gclk_palette),
    .reset           (main_reset),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_index      (beat_index),
    .palette_valid   (palette_valid),
    .palette_colors  (palette_colors),
    .palette_escapes (palette_escapes),
    .busy            (palette_busy)
  );

  rc_transform u_transform (
    .clk             (gclk_transform),
    .reset           (main_reset),
    .beat_valid      (beat_valid),
    .beat_data       (beat_data),
    .beat_index      (beat_index),
    .coef_valid      (coef_valid),
    .coef_first      (coef_first),
    .coef_last       (coef_last),
    .coef_magnitude  (coef_magnitude),
    .transform_valid (transform_valid),
    .satd            (satd),
    .activity        (activity),
    .busy            (transform_busy)
  );

  rc_levels #(
    .NUM_QP (NUM_QP)
  ) u_levels (
    .clk            (gclk_levels),
    .reset          (main_reset),
    .coef_valid     (coef_valid),
    .coef_first     (coef_first),
    .coef_last      (coef_last),
    .coef_magnitude (coef_magnitude),
    .qp_valid       (qp_valid),
    .qp_block       (qp_block),
    .sums_valid     (sums_valid),
    .qp_block_out   (qp_block_out),
    .candidate_qp   (candidate_qp),
    .bits_sum       (bits_sum),
    .dist_sum       (dist_sum),
    .busy           (levels_busy)
  );

  rc_mode #(
    .NUM_QP (NUM_QP)
  ) u_mode (
    .clk               (gclk_mode),
    .reset             (main_reset),
    .configuration     (configuration),
    .block_start       (block_start),
    .beat_info         (beat_info),
    .hash_valid        (hash_valid),
    .hash_match        (hash_match),
    .palette_valid     (palette_valid),
    .palette_colors    (palette_colors),
    .palette_escapes   (palette_escapes),
    .transform_valid   (transform_valid),
    .satd              (satd),
    .sums_valid        (sums_valid),
    .qp_block_out      (qp_block_out),
    .candidate_qp      (candidate_qp),
    .bits_sum          (bits_sum),
    .dist_sum          (dist_sum),
    .decision_valid    (decision_valid),
    .decision_data     (decision_data),
    .decision_estimate (decision_estimate),
    .decision_info     (decision_info),
    .tie_count         (tie_count),
    .busy              (mode_busy)
  );

  rc_rate u_rate (
    .clk                     (clk),
    .gated_clk               (gclk_rate),
    .reset                   (main_reset),
    .configuration           (configuration),
    .restart_valid           (restart_valid),
    .restart_mask            (restart_mask),
    .block_start             (block_start),
    .beat_info               (beat_info),
    .prev_activity_valid     (prev_activity_valid),
    .prev_activity           (prev_activity),
    .decision_valid          (decision_valid),
    .decision_estimate       (decision_estimate),
    .decision_info           (decision_info),
    .bits_valid              (bits_valid),
    .bits_data               (bits_data),
    .qp_valid                (qp_valid),
    .qp_block                (qp_block),
    .feedback_drops          (feedback_drops),
    .feedback_overflow_event (feedback_overflow_event),
    .overshoot_level         (overshoot_level),
    .busy                    (rate_busy)
  );

  rc_output u_output (
    .clk             (clk),
    .reset           (main_reset),
    .block_start     (block_start),
    .beat_info       (beat_info),
    .hash_valid      (hash_valid),
    .hash_value      (hash_value),
    .hash_match      (hash_match),
    .transform_valid (transform_valid),
    .activity        (activity),
    .decision_valid  (decision_valid),
    .decision_data   (decision_data),
    .dec_valid       (dec_valid),
    .dec_ready       (dec_ready),
    .dec_data        (dec_data),
    .wb_valid        (wb_valid),
    .wb_ready        (wb_ready),
    .wb_data         (wb_data),
    .output_room     (output_room)
  );

  rc_ring u_ring (
    .clk                     (clk),
    .reset                   (main_reset),
    .ring_clk                (ring_clk),
    .ring_reset              (ring_reset),
    .ring_in_valid           (ring_in_valid),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_data           (ring_out_data),
    .configuration           (configuration),
    .image_valid             (image_valid),
    .image_apply             (image_apply),
    .block_boundary          (block_boundary),
    .restart_valid           (restart_valid),
    .restart_mask            (restart_mask),
    .tie_count               (tie_count),
    .feedback_drops          (feedback_drops),
    .feedback_overflow_event (feedback_overflow_event),
    .overshoot_level         (overshoot_level)
  );

endmodule
