// Row-statistics banks and their held requests
//
// Bit 0 of an entry number picks the bank and bits 8 to 1 the address.
// Each bank serves one access a cycle in a fixed order: a row-start read,
// a row-end write, a waiting feedback write, then a new feedback read. A
// row-start or row-end request waits here until its bank has served it.

module rc_stats_banks (
  input  logic               clk,
  input  logic               reset,

  input  logic               start_request,
  input  logic [8:0]         start_entry,
  output logic               start_done,
  output logic [19:0]        start_estimate,
  output logic [19:0]        start_actual,

  input  logic               end_request,
  input  logic [8:0]         end_entry,
  input  logic [19:0]        end_estimate,

  input  logic               feedback_valid,
  input  logic [3:0]         feedback_session,
  input  logic [8:0]         feedback_entry,
  input  logic [19:0]        feedback_actual,
  output logic               feedback_take,

  output logic               correction_valid,
  output logic [3:0]         correction_session,
  output logic signed [21:0] correction,
  output logic               active
);

  logic        start_pending;
  logic [8:0]  start_entry_q;
  logic        end_pending;
  logic [8:0]  end_entry_q;
  logic [19:0] end_estimate_q;
  logic [2:0]  start_stage;
  logic [2:0]  start_stage_bank;

  logic               start_here0;
  logic               start_here1;
  logic               end_here0;
  logic               end_here1;
  logic               read_here0;
  logic               read_here1;
  logic [63:0]        read_data0;
  logic [63:0]        read_data1;
  logic [63:0]        start_word;
  logic               correction_valid0;
  logic               correction_valid1;
  logic [3:0]         correction_session0;
  logic [3:0]         correction_session1;
  logic signed [21:0] correction0;
  logic signed [21:0] correction1;
  logic               active0;
  logic               active1;

  // Held requests
  always_ff @(posedge clk) begin
    if (reset) begin
      start_pending <= 1'b0;
      end_pending <= 1'b0;
    end else begin
      start_pending <= start_request | (start_pending & ~start_here0 & ~start_here1);
      end_pending <= end_request | (end_pending & ~end_here0 & ~end_here1);
    end
  end

  always_ff @(posedge clk) begin
    if (start_request) begin
      start_entry_q <= start_entry;
    end
    if (end_request) begin
      end_entry_q <= end_entry;
      end_estimate_q <= end_estimate;
    end
  end

  // Banks
  rc_stats_bank u_stats_bank0 (
    .clk                (clk),
    .reset              (reset),
    .start_request      (start_pending & ~start_entry_q[0]),
    .start_address      (start_entry_q[8:1]),
    .start_here         (start_here0),
    .end_request        (end_pending & ~end_entry_q[0]),
    .end_address        (end_entry_q[8:1]),
    .end_estimate       (end_estimate_q),
    .end_here           (end_here0),
    .feedback_valid     (feedback_valid & ~feedback_entry[0]),
    .feedback_session   (feedback_session),
    .feedback_address   (feedback_entry[8:1]),
    .feedback_actual    (feedback_actual),
    .read_here          (read_here0),
    .read_data          (read_data0),
    .correction_valid   (correction_valid0),
    .correction_session (correction_session0),
    .correction         (correction0),
    .active             (active0)
  );

  rc_stats_bank u_stats_bank1 (
    .clk                (clk),
    .reset              (reset),
    .start_request      (start_pending & start_entry_q[0]),
    .start_address      (start_entry_q[8:1]),
    .start_here         (start_here1),
    .end_request        (end_pending & end_entry_q[0]),
    .end_address        (end_entry_q[8:1]),
    .end_estimate       (end_estimate_q),
    .end_here           (end_here1),
    .feedback_valid     (feedback_valid & feedback_entry[0]),
    .feedback_session   (feedback_session),
    .feedback_address   (feedback_entry[8:1]),
    .feedback_actual    (feedback_actual),
    .read_here          (read_here1),
    .read_data          (read_data1),
    .correction_valid   (correction_valid1),
    .correction_session (correction_session1),
    .correction         (correction1),
    .active             (active1)
  );

  assign feedback_take = read_here0 | read_here1;

  // One feedback read is issued a cycle, so at most one bank returns a
  // correction in any cycle
  assign correction_valid = correction_valid0 | correction_valid1;
  assign correction_session = correction_valid1 ? correction_session1 : correction_session0;
  assign correction = correction_valid1 ? correction1 : correction0;

  // Row-start read data
  always_ff @(posedge clk) begin
    if (reset) begin
      start_stage <= '0;
      start_done <= 1'b0;
    end else begin
      start_stage <= {start_stage[1:0], start_here0 | start_here1};
      start_done <= start_stage[2];
    end
  end

  always_ff @(posedge clk) begin
    start_stage_bank <= {start_stage_bank[1:0], start_here1};
  end

  assign start_word = start_stage_bank[2] ? read_data1 : read_data0;

  always_ff @(posedge clk) begin
    if (start_stage[2]) begin
      start_estimate <= start_word[19:0];
      start_actual <= start_word[39:20];
    end
  end

  // Work in flight
  assign active = start_pending | end_pending | (start_stage != 3'd0) | start_done | active0 | active1;

endmodule
