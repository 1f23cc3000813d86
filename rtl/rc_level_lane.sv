// One coefficient lane: the magnitude is normalized once and each candidate QP's estimator gives its class

module rc_level_lane #(
  parameter int NUM_QP = 3
) (
  input  logic                     clk,
  input  logic [12:0]              magnitude,
  input  logic [NUM_QP-1:0][3:0]   step_position,
  input  logic [NUM_QP-1:0][11:0]  step_fraction,
  output logic [NUM_QP-1:0][2:0]   level,
  output logic [9:0]               magnitude_low
);

  // Leading one and fraction
  // A zero magnitude takes position 0, which is below every ladder, so it
  // needs no flag of its own.
  logic [3:0]  position_next;
  logic [12:0] aligned;
  logic [3:0]  position;
  logic [11:0] fraction;
  logic [9:0]  normal_low;

  always_comb begin
    position_next = 4'd0;
    for (int b = 1; b < 13; b++) begin
      if (magnitude[b]) begin
        position_next = 4'(b);
      end
    end
  end

  assign aligned = magnitude << (4'd12 - position_next);

  always_ff @(posedge clk) begin
    position <= position_next;
    fraction <= aligned[11:0];
    normal_low <= magnitude[9:0];
  end

  // Low bits for a class-0 distortion, in step with the level
  always_ff @(posedge clk) begin
    magnitude_low <= normal_low;
  end

  // Bottom rung
  // The magnitude passes QSTEP >> 1 exactly when 2m + 1 passes QSTEP, and
  // the fraction of 2m + 1 is the magnitude's with a one appended.
  logic [11:0] fraction_odd;

  assign fraction_odd = fraction | (12'h800 >> position);

  // Estimators
  // The ladder of a QP is QSTEP >> 1 and then QSTEP << (k - 1), so its seven
  // rungs have leading ones at consecutive bit positions. Every rung whose
  // leading one lies below the magnitude's is passed, and only the rung at
  // the same position needs a compare of the bits below the leading one.
  for (genvar j = 0; j < NUM_QP; j++) begin : g_estimator
    logic [4:0] rung;
    logic       above;
    logic       above_odd;
    logic [2:0] level_next;

    assign rung = {1'b0, position} - {1'b0, step_position[j]};
    assign above = fraction >= step_fraction[j];
    assign above_odd = fraction_odd >= step_fraction[j];

    assign level_next = rung[4] ? 3'd0
                      : rung == 5'd0 ? {2'd0, above_odd}
                      : rung >= 5'd7 ? 3'd7
                      : rung[2:0] + {2'd0, above};

    always_ff @(posedge clk) begin
      level[j] <= level_next;
    end
  end

endmodule
