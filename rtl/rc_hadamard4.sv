// Four-point natural-order Hadamard transform, two butterfly levels

module rc_hadamard4 #(
  parameter int WIDTH = 11
) (
  input  logic [3:0][WIDTH-1:0]   x,
  output logic [3:0][WIDTH+1:0]   y
);

  logic signed [WIDTH+1:0] sum_even;
  logic signed [WIDTH+1:0] sum_odd;
  logic signed [WIDTH+1:0] difference_even;
  logic signed [WIDTH+1:0] difference_odd;

  // Pairs two apart
  assign sum_even = signed'(x[0]) + signed'(x[2]);
  assign sum_odd = signed'(x[1]) + signed'(x[3]);
  assign difference_even = signed'(x[0]) - signed'(x[2]);
  assign difference_odd = signed'(x[1]) - signed'(x[3]);

  // Neighbouring pairs
  assign y[0] = sum_even + sum_odd;
  assign y[1] = sum_even - sum_odd;
  assign y[2] = difference_even + difference_odd;
  assign y[3] = difference_even - difference_odd;

endmodule
