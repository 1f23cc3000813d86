// Main side of the status crossing, sending the status words over and over

module rc_status_sender
  import rc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic [15:0] tie_count,
  input  logic [15:0] feedback_drops,
  input  logic        feedback_overflow_event,
  output logic        status_request,
  output status_t     status_data,
  input  logic        status_acknowledge
);

  logic       status_acknowledge_sync;
  logic       overflow_seen;
  logic [5:0] low_count;
  logic       low_long;
  logic       send;

  rc_sync u_acknowledge_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (status_acknowledge),
    .data_out (status_acknowledge_sync)
  );

  // Request low time
  // A ring reset drops the acknowledge early, so the request stays low for
  // 48 cycles after a main reset and between transfers. The ring side then
  // always sees it fall before the status word changes.
  always_ff @(posedge clk) begin
    if (reset | status_request) begin
      low_count <= '0;
    end else if (~low_long) begin
      low_count <= low_count + 6'd1;
    end
  end

  assign low_long = (low_count == 6'd48);
  assign send = low_long & ~status_request & ~status_acknowledge_sync;

  // Request
  always_ff @(posedge clk) begin
    if (reset) begin
      status_request <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      if (send) begin
        status_request <= 1'b1;
      end else if (status_acknowledge_sync) begin
        status_request <= 1'b0;
      end
      overflow_seen <= ~send & (overflow_seen | feedback_overflow_event);
    end
  end

  // Status word, held while the request is high
  always_ff @(posedge clk) begin
    if (send) begin
      status_data.tie_count <= tie_count;
      status_data.feedback_drops <= feedback_drops;
      status_data.feedback_overflow <= overflow_seen | feedback_overflow_event;
    end
  end

endmodule
