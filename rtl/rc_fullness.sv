// Session fullness and its base QP step
//
// Block updates and feedback corrections take turns through one update
// pipeline: operand select with the estimate less the target, table read
// with the sum of both operands, the add to the old fullness in two halves,
// then saturation and write-back. Two updates of one session are issued at
// least four cycles apart, so every read sees the previous write and no
// result is forwarded around the adder. A correction of the block's own
// session waiting at the head of the queue joins the block's update in one
// sum.

module rc_fullness
  import rc_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic [SESSIONS-1:0][11:0]   target,
  input  logic [15:0]                 threshold,
  input  logic                        restart_valid,
  input  logic [SESSIONS-1:0]         restart_mask,

  input  logic                        block_valid,
  input  logic [3:0]                  block_session,
  input  logic [ESTIMATE_BITS-1:0]    block_estimate,

  input  logic                        feedback_take,
  output logic                        correction_room,
  input  logic                        correction_valid,
  input  logic [3:0]                  correction_session,
  input  logic signed [21:0]          correction,

  output logic                        step_valid,
  output logic [3:0]                  step_session,
  output logic signed [2:0]           step,
  output logic                        active
);

  localparam int QUEUE = 4;

  logic [SESSIONS-1:0][FULLNESS_BITS-1:0] f_table;

  // Block waiting to issue
  logic                      block_pending;
  logic [3:0]                block_session_q;
  logic [SESSIONS-1:0]       block_select;
  logic [ESTIMATE_BITS-1:0]  block_estimate_q;
  logic [12:0]               block_target;

  // Correction queue and credits
  logic [QUEUE-1:0][3:0]     queue_session;
  logic [QUEUE-1:0][21:0]    queue_value;
  logic [2:0]                queue_write;
  logic [2:0]                queue_read;
  logic                      queue_valid;
  logic [3:0]                head_session;
  logic signed [21:0]        head_value;
  logic [2:0]                outstanding;

  // Issue
  logic                      head_busy;
  logic                      block_busy;
  logic                      issue_block;
  logic                      issue_join;
  logic                      issue_correction;
  logic                      queue_pop;

  // Operands
  logic                      p_valid;
  logic                      p_block;
  logic [3:0]                p_session;
  logic [SESSIONS-1:0]       p_select;
  logic signed [22:0]        p_first;
  logic signed [22:0]        p_second;
  logic signed [23:0]        p_old;

  // Sum
  logic                      u_valid;
  logic                      u_keep;
  logic                      u_block;
  logic [3:0]                u_session;
  logic [SESSIONS-1:0]       u_select;
  logic signed [23:0]        u_old;
  logic signed [22:0]        u_total;

  // Low half of the add
  logic                      v_valid;
  logic                      v_keep;
  logic                      v_block;
  logic [3:0]                v_session;
  logic [SESSIONS-1:0]       v_select;
  logic [12:0]               v_low;
  logic signed [11:0]        v_old_high;
  logic signed [10:0]        v_total_high;

  // Write-back
  logic                      w_valid;
  logic                      w_keep;
  logic                      w_block;
  logic [3:0]                w_session;
  logic [SESSIONS-1:0]       w_select;
  logic signed [24:0]        w_sum;
  logic signed [23:0]        w_new;
  logic [15:0]               threshold_q;
  logic signed [16:0]        threshold_negative;

  // Block waiting to issue
  always_ff @(posedge clk) begin
    if (reset) begin
      block_pending <= 1'b0;
    end else begin
      block_pending <= block_valid | (block_pending & ~issue_block);
    end
  end

  always_ff @(posedge clk) begin
    if (block_valid) begin
      block_session_q <= block_session;
      block_select <= SESSIONS'(1) << block_session;
      block_estimate_q <= block_estimate;
      block_target <= {1'b0, target[block_session]};
    end
  end

  // Correction queue
  // Reads are issued only against free queue slots, so a correction always
  // finds room when it comes back from the banks.
  assign queue_valid = (queue_write != queue_read);
  assign head_session = queue_session[queue_read[1:0]];
  assign head_value = queue_value[queue_read[1:0]];
  assign correction_room = (outstanding < 3'(QUEUE));

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write <= '0;
      queue_read <= '0;
      outstanding <= '0;
    end else begin
      queue_write <= queue_write + {2'd0, correction_valid};
      queue_read <= queue_read + {2'd0, queue_pop};
      outstanding <= outstanding + {2'd0, feedback_take} - {2'd0, queue_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (correction_valid) begin
      queue_session[queue_write[1:0]] <= correction_session;
      queue_value[queue_write[1:0]] <= correction;
    end
  end

  // Issue
  // A session in the operand, sum or low-half stage is still to be
  // written back.
  assign block_busy = (p_valid & (p_session == block_session_q))
                    | (u_valid & (u_session == block_session_q))
                    | (v_valid & (v_session == block_session_q));
  assign head_busy = (p_valid & (p_session == head_session))
                   | (u_valid & (u_session == head_session))
                   | (v_valid & (v_session == head_session));
  assign issue_block = block_pending & ~block_busy;
  assign issue_join = issue_block & queue_valid & (head_session == block_session_q);
  assign issue_correction = ~block_pending & queue_valid & ~head_busy;
  assign queue_pop = issue_join | issue_correction;

  always_ff @(posedge clk) begin
    if (reset) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= issue_block | issue_correction;
    end
  end

  always_ff @(posedge clk) begin
    p_block <= issue_block;
    if (issue_block) begin
      p_session <= block_session_q;
      p_select <= block_select;
      p_first <= $signed({3'd0, block_estimate_q}) - $signed({10'd0, block_target});
      p_second <= issue_join ? $signed({head_value[21], head_value}) : 23'sd0;
    end else begin
      p_session <= head_session;
      p_select <= SESSIONS'(1) << head_session;
      p_first <= $signed({head_value[21], head_value});
      p_second <= 23'sd0;
    end
  end

  // Table read and the sum of the operands
  always_comb begin
    p_old = '0;
    for (int s = 0; s < SESSIONS; s++) begin
      p_old = p_old | (p_select[s] ? f_table[s] : '0);
    end
  end

  // An update in flight when its session restarts is dropped, as if it
  // had come before the restart
  always_ff @(posedge clk) begin
    if (reset) begin
      u_valid <= 1'b0;
    end else begin
      u_valid <= p_valid;
    end
  end

  always_ff @(posedge clk) begin
    u_keep <= ~(restart_valid & |(restart_mask & p_select));
    u_block <= p_block;
    u_session <= p_session;
    u_select <= p_select;
    u_old <= p_old;
    u_total <= p_first + p_second;
  end

  // Add to the old fullness, low half
  always_ff @(posedge clk) begin
    if (reset) begin
      v_valid <= 1'b0;
    end else begin
      v_valid <= u_valid;
    end
  end

  always_ff @(posedge clk) begin
    v_keep <= u_keep & ~(restart_valid & |(restart_mask & u_select));
    v_block <= u_block;
    v_session <= u_session;
    v_select <= u_select;
    v_low <= {1'b0, u_old[11:0]} + {1'b0, u_total[11:0]};
    v_old_high <= u_old[23:12];
    v_total_high <= u_total[22:12];
  end

  // High half
  always_ff @(posedge clk) begin
    if (reset) begin
      w_valid <= 1'b0;
    end else begin
      w_valid <= v_valid;
    end
  end

  always_ff @(posedge clk) begin
    w_keep <= v_keep & ~(restart_valid & |(restart_mask & v_select));
    w_block <= v_block;
    w_session <= v_session;
    w_select <= v_select;
    w_sum[24:12] <= $signed({v_old_high[11], v_old_high}) + $signed({{2{v_total_high[10]}}, v_total_high}) + $signed({12'd0, v_low[12]});
    w_sum[11:0] <= v_low[11:0];
  end

  // Saturate and write back
  always_comb begin
    if (w_sum > 25'sh07F_FFFF) begin
      w_new = 24'sh7F_FFFF;
    end else if (w_sum < -25'sh080_0000) begin
      w_new = -24'sh80_0000;
    end else begin
      w_new = w_sum[23:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (reset | (restart_valid & restart_mask[s])) begin
        f_table[s] <= '0;
      end else if (w_valid & w_keep & w_select[s]) begin
        f_table[s] <= w_new;
      end
    end
  end

  // Step of the base QP
  // The thresholds lie well inside the fullness range, so the unsaturated
  // sum compares with them exactly as the saturated value would. T and -T
  // are registered to keep the configuration image and its negation off
  // the compare, so they follow a new image one cycle late.
  always_ff @(posedge clk) begin
    threshold_q <= threshold;
    threshold_negative <= -$signed({1'b0, threshold});
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      step_valid <= 1'b0;
    end else begin
      step_valid <= w_valid & w_block;
    end
  end

  always_ff @(posedge clk) begin
    step_session <= w_session;
    if (w_sum > $signed({8'd0, threshold_q, 1'b0})) begin
      step <= 3'sd2;
    end else if (w_sum > $signed({9'd0, threshold_q})) begin
      step <= 3'sd1;
    end else if (w_sum < $signed({threshold_negative, 1'b0})) begin
      step <= -3'sd2;
    end else if (w_sum < threshold_negative) begin
      step <= -3'sd1;
    end else begin
      step <= 3'sd0;
    end
  end

  // Work in flight
  assign active = block_pending | queue_valid | p_valid | u_valid | v_valid | w_valid | step_valid;

endmodule
