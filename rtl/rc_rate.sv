// Rate controller
//
// The front gives each block its QP from its own session's base QP, row
// offset and the co-located previous activity, reading the row statistics
// at the first block of a 64-line row. The front holds one block at a time,
// so a block that starts while the one before still waits for its QP waits
// in the start register, with its activity, until that QP has been given.
// The back takes each decision through the row estimate, the slice count
// and the fullness, whose step moves the base QP. A base QP update is held
// until the next block has taken its QP, and a block takes its QP only once
// the update of the block two before it is in, so block k always sees
// exactly the updates of blocks up to k - 2. Everything but the feedback
// queue runs on the unit's gated clock, which the busy flag keeps open
// while a block, a feedback correction or the overshoot level is in flight.

module rc_rate
  import rc_pkg::*;
(
  input  logic                     clk,
  input  logic                     gated_clk,
  input  logic                     reset,
  input  config_t                  configuration,
  input  logic                     restart_valid,
  input  logic [SESSIONS-1:0]      restart_mask,

  input  logic                     block_start,
  input  block_info_t              beat_info,
  input  logic                     prev_activity_valid,
  input  logic [15:0]              prev_activity,

  input  logic                     decision_valid,
  input  logic [ESTIMATE_BITS-1:0] decision_estimate,
  input  block_info_t              decision_info,

  input  logic                     bits_valid,
  input  logic [31:0]              bits_data,

  output logic                     qp_valid,
  output logic [5:0]               qp_block,
  output logic [15:0]              feedback_drops,
  output logic                     feedback_overflow_event,
  output logic                     overshoot_level,
  output logic                     busy
);

  // Configuration tables
  logic [SESSIONS-1:0][8:0]  stats_base;
  logic [SESSIONS-1:0][11:0] target;
  logic [SESSIONS-1:0][19:0] slice_budget;

  // Session state
  logic [SESSIONS-1:0][5:0]                q_table;
  logic [SESSIONS-1:0][1:0]                o_table;
  logic [SESSIONS-1:0]                     restarted;
  logic [SESSIONS-1:0]                     first_frame;
  logic [SESSIONS-1:0]                     front_open;
  logic [SESSIONS-1:0][5:0]                front_open_row;
  logic [SESSIONS-1:0]                     end_waiting;
  logic [SESSIONS-1:0][ESTIMATE_BITS-1:0]  row_estimate;
  logic [SESSIONS-1:0]                     back_open;
  logic [SESSIONS-1:0][5:0]                back_open_row;
  logic [23:0]                             slice_count;

  // Start register
  logic        start_waiting;
  block_info_t start_info;
  logic        start_take;
  logic [1:0]  arrived_class;
  logic        waiting_activity;
  logic [1:0]  waiting_class;

  // Front
  logic        front_busy;
  logic [3:0]  front_session;
  logic [5:0]  front_base;
  logic [1:0]  front_offset;
  logic        have_activity;
  logic [1:0]  activity_adjust;
  logic        offset_wait;
  logic [1:0]  outstanding;
  logic        fire;
  logic [3:0]  start_session;
  logic        start_row;
  logic        start_first_next;
  logic        start_restarted_next;
  logic        start_coincident;
  logic        start_needs_read;
  logic        lookup_valid;
  logic [8:0]  lookup_base;
  logic [5:0]  lookup_row;
  logic [8:0]  start_entry;
  logic        start_done;
  logic [19:0] start_estimate;
  logic [19:0] start_actual;
  logic [20:0] start_high;
  logic [19:0] start_low;
  logic [1:0]  start_offset;
  logic        band_done;
  logic [19:0] band_actual;
  logic        offset_done;
  logic [1:0]  offset_value;
  logic signed [7:0] qa_sum;

  // Held base QP update
  logic        held_valid;
  logic [3:0]  held_session;
  logic [5:0]  held_value;

  // Back, stage A: the decision
  logic                      a_valid;
  logic [ESTIMATE_BITS-1:0]  a_estimate;
  block_info_t               a_info;
  logic [SESSIONS-1:0]       a_select;
  logic [ESTIMATE_BITS-1:0]  a_row_estimate;
  logic [ESTIMATE_BITS-1:0]  a_row_base;
  logic [23:0]               a_slice_base;
  logic                      a_back_open;
  logic [5:0]                a_back_open_row;
  logic [8:0]                a_stats_base;
  logic [19:0]               a_budget;
  logic [5:0]                a_row;

  // Back, stages B to D: sums, write-back, slice check
  logic                      b_valid;
  logic [SESSIONS-1:0]       b_select;
  logic [10:0]               b_estimate_low;
  logic [9:0]                b_estimate_high;
  logic [9:0]                b_estimate_add;
  logic [ESTIMATE_BITS-1:0]  b_estimate_old;
  logic                      b_flush;
  logic                      b_row_end;
  logic [5:0]                b_row;
  logic [8:0]                b_entry;
  logic [12:0]               b_slice_low;
  logic [11:0]               b_slice_high;
  logic [7:0]                b_slice_add;
  logic                      b_slice_last;
  logic [19:0]               b_budget;
  logic [10:0]               c_estimate_high;
  logic [ESTIMATE_BITS-1:0]  c_estimate_new;
  logic [12:0]               c_slice_high;
  logic [23:0]               c_slice_new;
  logic                      d_check;
  logic [19:0]               d_budget;

  // Row-end write request
  logic                      end_request;
  logic [8:0]                end_entry;
  logic [19:0]               end_estimate;

  // Base QP step
  logic                      step_valid;
  logic [3:0]                step_session;
  logic signed [2:0]         step;
  logic [5:0]                step_base;
  logic                      update_valid;
  logic [3:0]                update_session;
  logic signed [7:0]         update_sum;
  logic [5:0]                update_new;
  logic                      update_direct;

  logic [5:0]                overshoot_cycles;

  // Feedback path
  logic        head_valid;
  logic [3:0]  head_session;
  logic [8:0]  head_entry;
  logic [19:0] head_actual;
  logic        head_take;
  logic        candidate_valid;
  logic [3:0]  candidate_session;
  logic [8:0]  candidate_entry;
  logic [19:0] candidate_actual;
  logic        correction_room;
  logic        feedback_take;
  logic        correction_valid;
  logic [3:0]  correction_session;
  logic signed [21:0] correction;

  // Clock request
  logic        feedback_active;
  logic        fullness_active;
  logic        banks_active;

  assign stats_base = configuration.stats_base;
  assign target = configuration.target;
  assign slice_budget = configuration.slice_budget;

  // Clamp to the QP limits
  function automatic logic [5:0] clamp_qp(input logic signed [7:0] value, input logic [5:0] low, input logic [5:0] high);
    if (value < $signed({2'b00, low})) begin
      clamp_qp = low;
    end else if (value > $signed({2'b00, high})) begin
      clamp_qp = high;
    end else begin
      clamp_qp = value[5:0];
    end
  endfunction

  // Start register
  // The front takes a block in the cycle after its start, or when the block
  // before it fires. Blocks start at least 16 cycles apart, so one register
  // is enough.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      start_waiting <= 1'b0;
    end else begin
      start_waiting <= block_start | (start_waiting & ~start_take);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (block_start) begin
      start_info <= beat_info;
    end
  end

  assign start_take = start_waiting & (~front_busy | fire);

  // Block start decode
  assign start_session = start_info.session;
  assign start_row = (start_info.column == 9'd0) & (start_info.block_row[2:0] == 3'd0);
  assign start_restarted_next = restarted[start_session] & ~start_info.frame_first;
  assign start_first_next = start_info.frame_first ? restarted[start_session] : first_frame[start_session];

  // A row-end write is requested only after its block's decision, so a row
  // start that follows it closely would read the word before the write.
  // Both the row that the previous frame left open, which its frame_first
  // block flushes, and a row-end write not yet requested leave zero actual
  // bits, so the offset of such a row is zero without a read.
  assign start_coincident = (end_waiting[start_session] | (start_info.frame_first & front_open[start_session]))
                          & (front_open_row[start_session] == start_info.block_row[8:3]);
  assign start_needs_read = start_row & ~start_restarted_next & ~start_first_next & ~start_coincident;

  // Row-start entry
  // The session's base is selected when the front takes the block and the
  // row is added in the next cycle. The extra cycle on the read stays well
  // inside the QP deadline.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= start_take & start_needs_read;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_take) begin
      lookup_base <= stats_base[start_session];
      lookup_row <= start_info.block_row[8:3];
    end
  end

  assign start_entry = lookup_base + {3'd0, lookup_row};

  // Row offset from the row statistics: the band around the estimate, the
  // comparison, then the write
  always_ff @(posedge gated_clk) begin
    if (start_done) begin
      start_high <= {1'b0, start_estimate} + {4'd0, start_estimate[19:3]};
      start_low <= start_estimate - {3'd0, start_estimate[19:3]};
      band_actual <= start_actual;
    end
  end

  always_comb begin
    if (band_actual == 20'd0) begin
      start_offset = 2'b00;
    end else if ({1'b0, band_actual} > start_high) begin
      start_offset = 2'b01;
    end else if (band_actual < start_low) begin
      start_offset = 2'b11;
    end else begin
      start_offset = 2'b00;
    end
  end

  // Front context
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      front_busy <= 1'b0;
      have_activity <= 1'b0;
      offset_wait <= 1'b0;
      band_done <= 1'b0;
      offset_done <= 1'b0;
    end else begin
      if (start_take) begin
        front_busy <= 1'b1;
      end else if (fire) begin
        front_busy <= 1'b0;
      end

      if (start_take) begin
        have_activity <= waiting_activity | prev_activity_valid;
      end else if (prev_activity_valid & ~start_waiting) begin
        have_activity <= 1'b1;
      end else if (fire) begin
        have_activity <= 1'b0;
      end

      if (start_take) begin
        offset_wait <= start_needs_read;
      end else if (offset_done) begin
        offset_wait <= 1'b0;
      end
      band_done <= start_done & offset_wait;
      offset_done <= band_done;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (band_done) begin
      offset_value <= start_offset;
    end
  end

  // Activity class
  // A block's activity arrives a few cycles after its start, while its start
  // may still wait, so it is kept beside the start register until the take.
  always_comb begin
    if (prev_activity > configuration.activity_high) begin
      arrived_class = 2'b01;
    end else if (prev_activity < configuration.activity_low) begin
      arrived_class = 2'b11;
    end else begin
      arrived_class = 2'b00;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset | start_take) begin
      waiting_activity <= 1'b0;
    end else if (prev_activity_valid & start_waiting) begin
      waiting_activity <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (prev_activity_valid & start_waiting & ~start_take) begin
      waiting_class <= arrived_class;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_take) begin
      front_session <= start_session;
    end
    if (start_take & ~prev_activity_valid) begin
      activity_adjust <= waiting_class;
    end else if (prev_activity_valid & (start_take | ~start_waiting)) begin
      activity_adjust <= arrived_class;
    end
  end

  // QP of the block
  assign fire = front_busy & have_activity & ~offset_wait & ~outstanding[1];
  assign front_base = q_table[front_session];
  assign front_offset = o_table[front_session];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      qp_valid <= 1'b0;
    end else begin
      qp_valid <= fire;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (fire) begin
      qa_sum <= $signed({2'b00, front_base}) + $signed({{6{front_offset[1]}}, front_offset}) + $signed({{6{activity_adjust[1]}}, activity_adjust});
    end
  end

  assign qp_block = clamp_qp(qa_sum, configuration.qp_min, configuration.qp_max);

  // Blocks whose QP is taken but whose base QP update is not yet in
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + {1'b0, fire} - {1'b0, update_valid};
    end
  end

  // Front session state
  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (reset | (restart_valid & restart_mask[s])) begin
        restarted[s] <= 1'b1;
        first_frame[s] <= 1'b0;
        front_open[s] <= 1'b0;
      end else if (start_take & (start_session == 4'(s))) begin
        restarted[s] <= start_restarted_next;
        first_frame[s] <= start_first_next;
        front_open[s] <= ~(start_info.row_last & (start_info.block_row[2:0] == 3'd7));
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_take) begin
      front_open_row[start_session] <= start_info.block_row[8:3];
    end
  end

  // Row-end writes not yet requested
  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (reset | (restart_valid & restart_mask[s])) begin
        end_waiting[s] <= 1'b0;
      end else if (start_take & (start_session == 4'(s)) & start_info.row_last & (start_info.block_row[2:0] == 3'd7)) begin
        end_waiting[s] <= 1'b1;
      end else if (b_valid & b_select[s] & b_row_end) begin
        end_waiting[s] <= 1'b0;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (reset | (restart_valid & restart_mask[s])) begin
        o_table[s] <= 2'b00;
      end else if (start_take & start_row & ~start_needs_read & (start_session == 4'(s))) begin
        o_table[s] <= 2'b00;
      end else if (offset_done & (front_session == 4'(s))) begin
        o_table[s] <= offset_value;
      end
    end
  end

  // Base QP update
  // The step is added in one cycle and clamped and written in the next. A
  // direct write is safe when the next block of the stream has already
  // taken its QP or takes it in this very cycle; otherwise the value waits
  // in the held register for that take.
  assign step_base = q_table[step_session];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      update_valid <= 1'b0;
    end else begin
      update_valid <= step_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    update_session <= step_session;
    update_sum <= $signed({2'b00, step_base}) + $signed({{5{step[2]}}, step});
  end

  assign update_new = clamp_qp(update_sum, configuration.qp_min, configuration.qp_max);
  assign update_direct = outstanding[1] | fire;

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (reset | (restart_valid & restart_mask[s])) begin
        q_table[s] <= configuration.initial_qp;
      end else if (update_valid & update_direct & (update_session == 4'(s))) begin
        q_table[s] <= update_new;
      end else if (fire & held_valid & (held_session == 4'(s))) begin
        q_table[s] <= held_value;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else if (update_valid & ~update_direct) begin
      held_valid <= ~(restart_valid & restart_mask[update_session]);
    end else if (fire | (restart_valid & restart_mask[held_session])) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (update_valid & ~update_direct) begin
      held_session <= update_session;
      held_value <= update_new;
    end
  end

  // Stage A: decision and its session's entries
  // Blocks of one session are at least 16 cycles apart, so the row
  // estimate read here and written two stages later needs no forwarding.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      a_valid <= 1'b0;
    end else begin
      a_valid <= decision_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (decision_valid) begin
      a_estimate <= decision_estimate;
      a_info <= decision_info;
      a_select <= SESSIONS'(1) << decision_info.session;
      a_row_estimate <= row_estimate[decision_info.session];
      a_row_base <= decision_info.frame_first ? '0 : row_estimate[decision_info.session];
      a_slice_base <= decision_info.slice_first ? 24'd0 : slice_count;
      a_back_open <= back_open[decision_info.session];
      a_back_open_row <= back_open_row[decision_info.session];
      a_stats_base <= stats_base[decision_info.session];
      a_budget <= slice_budget[decision_info.session];
    end
  end

  // Stage B: low halves of the row estimate and slice sums
  assign a_row = a_info.block_row[8:3];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      b_valid <= 1'b0;
    end else begin
      b_valid <= a_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (a_valid) begin
      b_select <= a_select;
      b_estimate_low <= {1'b0, a_row_base[9:0]} + {1'b0, a_estimate[9:0]};
      b_estimate_high <= a_row_base[19:10];
      b_estimate_add <= a_estimate[19:10];
      b_estimate_old <= a_row_estimate;
      b_flush <= a_info.frame_first & a_back_open;
      b_row_end <= a_info.row_last & (a_info.block_row[2:0] == 3'd7);
      b_row <= a_row;
      b_entry <= a_stats_base + {3'd0, (a_info.frame_first & a_back_open) ? a_back_open_row : a_row};
      b_slice_low <= {1'b0, a_slice_base[11:0]} + {1'b0, a_estimate[11:0]};
      b_slice_high <= a_slice_base[23:12];
      b_slice_add <= a_estimate[19:12];
      b_slice_last <= a_info.slice_last;
      b_budget <= a_budget;
    end
  end

  // Stage C: high halves, saturate, write back, row-end request
  assign c_estimate_high = {1'b0, b_estimate_high} + {1'b0, b_estimate_add} + {10'd0, b_estimate_low[10]};
  assign c_estimate_new = c_estimate_high[10] ? '1 : {c_estimate_high[9:0], b_estimate_low[9:0]};
  assign c_slice_high = {1'b0, b_slice_high} + {5'd0, b_slice_add} + {12'd0, b_slice_low[12]};
  assign c_slice_new = c_slice_high[12] ? 24'hFF_FFFF : {c_slice_high[11:0], b_slice_low[11:0]};

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (reset | (restart_valid & restart_mask[s])) begin
        back_open[s] <= 1'b0;
        row_estimate[s] <= '0;
      end else if (b_valid & b_select[s]) begin
        back_open[s] <= ~b_row_end;
        row_estimate[s] <= b_row_end ? '0 : c_estimate_new;
        back_open_row[s] <= b_row;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      slice_count <= '0;
      end_request <= 1'b0;
      d_check <= 1'b0;
    end else begin
      if (b_valid) begin
        slice_count <= c_slice_new;
      end
      end_request <= b_valid & (b_row_end | b_flush);
      d_check <= b_valid & b_slice_last;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (b_valid) begin
      end_entry <= b_entry;
      end_estimate <= b_flush ? b_estimate_old : c_estimate_new;
      d_budget <= b_budget;
    end
  end

  // Stage D: slice over budget
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      overshoot_cycles <= '0;
      overshoot_level <= 1'b0;
    end else begin
      if (d_check & (slice_count > {4'd0, d_budget})) begin
        overshoot_cycles <= 6'd32;
      end else if (overshoot_cycles != 6'd0) begin
        overshoot_cycles <= overshoot_cycles - 6'd1;
      end
      overshoot_level <= (overshoot_cycles != 6'd0);
    end
  end

  // Fullness and step
  rc_fullness u_fullness (
    .clk                (gated_clk),
    .reset              (reset),
    .target             (target),
    .threshold          (configuration.fullness_threshold),
    .restart_valid      (restart_valid),
    .restart_mask       (restart_mask),
    .block_valid        (decision_valid),
    .block_session      (decision_info.session),
    .block_estimate     (decision_estimate),
    .feedback_take      (feedback_take),
    .correction_room    (correction_room),
    .correction_valid   (correction_valid),
    .correction_session (correction_session),
    .correction         (correction),
    .step_valid         (step_valid),
    .step_session       (step_session),
    .step               (step),
    .active             (fullness_active)
  );

  // Feedback queue and candidate
  rc_feedback_queue u_feedback_queue (
    .clk                     (clk),
    .reset                   (reset),
    .stats_base              (stats_base),
    .bits_valid              (bits_valid),
    .bits_data               (bits_data),
    .head_valid              (head_valid),
    .head_session            (head_session),
    .head_entry              (head_entry),
    .head_actual             (head_actual),
    .head_take               (head_take),
    .feedback_drops          (feedback_drops),
    .feedback_overflow_event (feedback_overflow_event),
    .active                  (feedback_active)
  );

  assign head_take = head_valid & (~candidate_valid | feedback_take);

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= head_take | (candidate_valid & ~feedback_take);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (head_take) begin
      candidate_session <= head_session;
      candidate_entry <= head_entry;
      candidate_actual <= head_actual;
    end
  end

  // Row-statistics banks
  rc_stats_banks u_stats_banks (
    .clk                (gated_clk),
    .reset              (reset),
    .start_request      (lookup_valid),
    .start_entry        (start_entry),
    .start_done         (start_done),
    .start_estimate     (start_estimate),
    .start_actual       (start_actual),
    .end_request        (end_request),
    .end_entry          (end_entry),
    .end_estimate       (end_estimate),
    .feedback_valid     (candidate_valid & correction_room),
    .feedback_session   (candidate_session),
    .feedback_entry     (candidate_entry),
    .feedback_actual    (candidate_actual),
    .feedback_take      (feedback_take),
    .correction_valid   (correction_valid),
    .correction_session (correction_session),
    .correction         (correction),
    .active             (banks_active)
  );

  // Clock request
  // Inputs count as work, because the gate enable that follows lags them
  // by two cycles. A held base QP update and a waiting activity change
  // only along with other work or a restart, so neither counts.
  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
    end else begin
      busy <= block_start | prev_activity_valid | decision_valid | restart_valid
            | start_waiting | waiting_activity | front_busy | lookup_valid | band_done | offset_done | qp_valid
            | update_valid | a_valid | b_valid | end_request | d_check
            | (overshoot_cycles != 6'd0) | overshoot_level | candidate_valid
            | feedback_active | fullness_active | banks_active;
    end
  end

endmodule
