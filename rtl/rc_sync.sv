// Two-flip-flop synchronizer with a synchronous reset value

module rc_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             reset,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;

  // Bits are synchronized one by one, so a multi-bit data_in must change
  // one bit at a time (a Gray code or a level held until acknowledged).
  always_ff @(posedge clk) begin
    if (reset) begin
      first_stage <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      first_stage <= data_in;
      data_out <= first_stage;
    end
  end

endmodule
