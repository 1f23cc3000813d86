// Level estimators and per-QP bit and distortion sums
//
// Each block's QP arrives from the rate controller ahead of its
// coefficients, and its candidate QPs wait in a two-entry queue. Before the
// block's first coefficient the head's ladder constants are copied into
// every lane group. Twenty-four lanes classify 24 magnitudes a cycle against
// each candidate, and adder trees sum bits and distortion over the eight
// coefficient cycles of the block.

module rc_levels
  import rc_pkg::*;
#(
  parameter int NUM_QP = 3
) (
  input  logic                                    clk,
  input  logic                                    reset,

  input  logic                                    qp_valid,
  input  logic [5:0]                              qp_block,

  input  logic                                    coef_valid,
  input  logic                                    coef_first,
  input  logic                                    coef_last,
  input  logic [LANES-1:0][MAGNITUDE_BITS-1:0]    coef_magnitude,

  output logic                                    sums_valid,
  output logic [5:0]                              qp_block_out,
  output logic [NUM_QP-1:0][5:0]                  candidate_qp,
  output logic [NUM_QP-1:0][BITS_SUM_BITS-1:0]    bits_sum,
  output logic [NUM_QP-1:0][DIST_SUM_BITS-1:0]    dist_sum,

  output logic                                    busy
);

  localparam int CANDIDATE_OFFSET = (NUM_QP - 1) / 2;
  localparam int GROUPS = 3;
  localparam int GROUP_LANES = LANES / GROUPS;
  localparam int QUARTER_COPIES = 4;
  localparam int QUARTER_LANES = LANES / QUARTER_COPIES;
  localparam int TRIPLES = LANES / 3;
  localparam int ENTRY_BITS = 6 + 6 * NUM_QP;

  // Candidate QPs
  logic                    candidate_valid;
  logic [NUM_QP-1:0][7:0]  shifted_qp;
  logic [NUM_QP-1:0][5:0]  candidate_next;
  logic [5:0]              candidate_base;
  logic [NUM_QP-1:0][5:0]  candidate;

  for (genvar j = 0; j < NUM_QP; j++) begin : g_candidate
    assign shifted_qp[j] = 8'(qp_block) + 8'(j) - 8'(CANDIDATE_OFFSET);
    assign candidate_next[j] = shifted_qp[j][7] ? 6'd0 : shifted_qp[j] > 8'd51 ? 6'd51 : shifted_qp[j][5:0];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= qp_valid;
    end
  end

  always_ff @(posedge clk) begin
    candidate_base <= qp_block;
    candidate <= candidate_next;
  end

  // Candidate queue
  // Two entries are enough: a QP comes no earlier than its block's first
  // beat, and by then the block two ahead has left the lanes.
  logic [1:0][ENTRY_BITS-1:0]  queue_entry;
  logic                        write_pointer;
  logic                        read_pointer;
  logic [1:0]                  queue_count;
  logic [5:0]                  head_qp;
  logic [NUM_QP-1:0][5:0]      head_candidate;
  logic                        head_loaded;
  logic                        load_copies;
  logic                        block_done;

  assign {head_qp, head_candidate} = queue_entry[read_pointer];
  assign load_copies = queue_count != 2'd0 && !head_loaded;

  always_ff @(posedge clk) begin
    if (candidate_valid) begin
      queue_entry[write_pointer] <= {candidate_base, candidate};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queue_count <= 2'd0;
      head_loaded <= 1'b0;
    end else begin
      write_pointer <= write_pointer ^ candidate_valid;
      read_pointer <= read_pointer ^ block_done;
      queue_count <= queue_count + 2'(candidate_valid) - 2'(block_done);
      head_loaded <= block_done ? 1'b0 : head_loaded || load_copies;
    end
  end

  // Ladder constants
  // Position is that of the leading one of QSTEP >> 1, and the fraction holds
  // the bits of QSTEP below its leading one, left-aligned.
  logic [NUM_QP-1:0][10:0] head_qstep;
  logic [NUM_QP-1:0][3:0]  head_position;
  logic [NUM_QP-1:0][11:0] head_fraction;

  for (genvar j = 0; j < NUM_QP; j++) begin : g_ladder
    logic [10:0] step;
    logic [3:0]  position;
    logic [12:0] aligned;

    assign step = qstep(head_candidate[j]);

    always_comb begin
      position = 4'd1;
      for (int b = 3; b < 11; b++) begin
        if (step[b]) begin
          position = 4'(b - 1);
        end
      end
    end

    assign aligned = 13'(step) << (4'd11 - position);
    assign head_qstep[j] = step;
    assign head_position[j] = position;
    assign head_fraction[j] = aligned[11:0];
  end

  // Ladder copies
  // The constants reach 24 lanes times NUM_QP estimators, so each group of
  // eight lanes gets its own registered copy, and each group of six lanes
  // its own copy of QSTEP >> 2.
  logic [GROUPS-1:0][NUM_QP-1:0][3:0]     group_position;
  logic [GROUPS-1:0][NUM_QP-1:0][11:0]    group_fraction;
  logic [QUARTER_COPIES-1:0][NUM_QP-1:0][8:0] quarter_step;

  for (genvar g = 0; g < GROUPS; g++) begin : g_copy
    always_ff @(posedge clk) begin
      if (load_copies) begin
        group_position[g] <= head_position;
        group_fraction[g] <= head_fraction;
      end
    end
  end

  for (genvar g = 0; g < QUARTER_COPIES; g++) begin : g_quarter
    for (genvar j = 0; j < NUM_QP; j++) begin : g_candidate
      always_ff @(posedge clk) begin
        if (load_copies) begin
          quarter_step[g][j] <= head_qstep[j][10:2];
        end
      end
    end
  end

  // Lanes
  logic [LANES-1:0][NUM_QP-1:0][2:0] lane_level;
  logic [LANES-1:0][9:0]             lane_low;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    rc_level_lane #(
      .NUM_QP(NUM_QP)
    ) u_lane (
      .clk(clk),
      .magnitude(coef_magnitude[l]),
      .step_position(group_position[l / GROUP_LANES]),
      .step_fraction(group_fraction[l / GROUP_LANES]),
      .level(lane_level[l]),
      .magnitude_low(lane_low[l])
    );
  end

  // Lane pipeline control
  // The ladder stays in place until the last coefficient has left the triple
  // sums, which read QSTEP >> 2, and only then does the queue move on.
  logic normal_valid;
  logic normal_first;
  logic normal_last;
  logic level_valid;
  logic level_first;
  logic level_last;

  always_ff @(posedge clk) begin
    if (reset) begin
      normal_valid <= 1'b0;
      level_valid <= 1'b0;
    end else begin
      normal_valid <= coef_valid;
      level_valid <= normal_valid;
    end
  end

  always_ff @(posedge clk) begin
    normal_first <= coef_first;
    normal_last <= coef_last;
    level_first <= normal_first;
    level_last <= normal_last;
  end

  assign block_done = level_valid && level_last;

  always_ff @(posedge clk) begin
    if (block_done) begin
      qp_block_out <= head_qp;
      candidate_qp <= head_candidate;
    end
  end

  // Triple sums
  // Bits less one are 2L + 1 for a nonzero class and 0 otherwise, which is
  // the class with a nonzero flag appended.
  logic                                  triple_valid;
  logic                                  triple_first;
  logic                                  triple_last;
  logic [NUM_QP-1:0][LANES-1:0][3:0]     lane_bits;
  logic [NUM_QP-1:0][LANES-1:0][9:0]     lane_distortion;
  logic [NUM_QP-1:0][TRIPLES-1:0][5:0]   triple_bits;
  logic [NUM_QP-1:0][TRIPLES-1:0][11:0]  triple_distortion;

  for (genvar j = 0; j < NUM_QP; j++) begin : g_lane_cost
    for (genvar l = 0; l < LANES; l++) begin : g_cost
      logic nonzero;

      assign nonzero = lane_level[l][j] != 3'd0;
      assign lane_bits[j][l] = {lane_level[l][j], nonzero};
      assign lane_distortion[j][l] = nonzero ? 10'(quarter_step[l / QUARTER_LANES][j]) : lane_low[l];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      triple_valid <= 1'b0;
    end else begin
      triple_valid <= level_valid;
    end
  end

  always_ff @(posedge clk) begin
    triple_first <= level_first;
    triple_last <= level_last;
  end

  for (genvar j = 0; j < NUM_QP; j++) begin : g_triple
    for (genvar t = 0; t < TRIPLES; t++) begin : g_sum
      localparam int BASE = 3 * t;

      always_ff @(posedge clk) begin
        triple_bits[j][t] <= 6'(lane_bits[j][BASE]) + 6'(lane_bits[j][BASE + 1]) + 6'(lane_bits[j][BASE + 2]);
        triple_distortion[j][t] <= 12'(lane_distortion[j][BASE]) + 12'(lane_distortion[j][BASE + 1]) + 12'(lane_distortion[j][BASE + 2]);
      end
    end
  end

  // Half sums of twelve lanes
  logic                               half_valid;
  logic                               half_first;
  logic                               half_last;
  logic [NUM_QP-1:0][1:0][7:0]        half_bits;
  logic [NUM_QP-1:0][1:0][13:0]       half_distortion;

  always_ff @(posedge clk) begin
    if (reset) begin
      half_valid <= 1'b0;
    end else begin
      half_valid <= triple_valid;
    end
  end

  always_ff @(posedge clk) begin
    half_first <= triple_first;
    half_last <= triple_last;
  end

  for (genvar j = 0; j < NUM_QP; j++) begin : g_half
    for (genvar h = 0; h < 2; h++) begin : g_sum
      localparam int BASE = 4 * h;

      always_ff @(posedge clk) begin
        half_bits[j][h] <= 8'(triple_bits[j][BASE]) + 8'(triple_bits[j][BASE + 1]) + 8'(triple_bits[j][BASE + 2]) + 8'(triple_bits[j][BASE + 3]);
        half_distortion[j][h] <= 14'(triple_distortion[j][BASE]) + 14'(triple_distortion[j][BASE + 1]) + 14'(triple_distortion[j][BASE + 2]) + 14'(triple_distortion[j][BASE + 3]);
      end
    end
  end

  // Block accumulators
  // Every coefficient costs at least one bit, so the bit sum starts at 192.
  logic [NUM_QP-1:0][17:0] distortion_total;

  for (genvar j = 0; j < NUM_QP; j++) begin : g_total
    always_ff @(posedge clk) begin
      if (half_valid) begin
        bits_sum[j] <= (half_first ? 12'd192 : bits_sum[j]) + 12'(half_bits[j][0]) + 12'(half_bits[j][1]);
        distortion_total[j] <= (half_first ? 18'd0 : distortion_total[j]) + 18'(half_distortion[j][0]) + 18'(half_distortion[j][1]);
      end
    end

    assign dist_sum[j] = DIST_SUM_BITS'(distortion_total[j]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      sums_valid <= 1'b0;
    end else begin
      sums_valid <= half_valid && half_last;
    end
  end

  // Gate request
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= qp_valid || candidate_valid || queue_count != 2'd0 || coef_valid || normal_valid || level_valid || triple_valid || half_valid;
    end
  end

endmodule
