// Reset synchronizers for both domains and the clock-gate force stretch

module rc_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic ring_clk,
  input  logic ring_rst_n,
  output logic main_reset,
  output logic ring_reset,
  output logic gate_force
);

  logic [1:0] main_stages;
  logic [1:0] ring_stages;
  logic [4:0] force_count;

  // Main reset synchronizer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      main_stages <= 2'b00;
    end else begin
      main_stages <= {main_stages[0], 1'b1};
    end
  end

  assign main_reset = ~main_stages[1];

  // Ring reset synchronizer
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_stages <= 2'b00;
    end else begin
      ring_stages <= {ring_stages[0], 1'b1};
    end
  end

  assign ring_reset = ~ring_stages[1];

  // Gate force stretch
  // Every unit gate stays open through the reset and 16 cycles after it,
  // so that a unit that was idle still sees edges while in reset.
  always_ff @(posedge clk) begin
    if (main_reset) begin
      force_count <= 5'd16;
    end else if (force_count != 5'd0) begin
      force_count <= force_count - 5'd1;
    end
  end

  assign gate_force = main_reset | (force_count != 5'd0);

endmodule
