// Unit clock gates with their enable flip-flops on the root clock

module rc_gates (
  input  logic clk,
  input  logic gate_force,
  input  logic test_mode,
  input  logic input_busy,
  input  logic hasher_busy,
  input  logic palette_busy,
  input  logic transform_busy,
  input  logic levels_busy,
  input  logic mode_busy,
  input  logic rate_busy,
  input  logic image_apply,
  output logic gclk_hasher,
  output logic gclk_palette,
  output logic gclk_transform,
  output logic gclk_levels,
  output logic gclk_mode,
  output logic gclk_rate
);

  logic hasher_enable;
  logic palette_enable;
  logic transform_enable;
  logic levels_enable;
  logic mode_enable;
  logic rate_enable;

  // Enable flip-flops
  // Mode takes block_start and the block's position straight from the
  // input, so it wakes with the input like the first units do.
  // The rate controller's own busy lags its work by two cycles, so the
  // units that feed it wake it a cycle before a block start, an activity
  // or a decision arrives. image_apply opens it for the restart and the
  // new configuration that follow a cycle later.
  always_ff @(posedge clk) begin
    hasher_enable <= gate_force | input_busy | hasher_busy;
    palette_enable <= gate_force | input_busy | palette_busy;
    transform_enable <= gate_force | input_busy | transform_busy;
    levels_enable <= gate_force | input_busy | transform_busy | levels_busy;
    mode_enable <= gate_force | input_busy | hasher_busy | palette_busy | transform_busy | levels_busy | mode_busy;
    rate_enable <= gate_force | input_busy | hasher_busy | mode_busy | image_apply | rate_busy;
  end

  // Clock gates
  rc_clock_gate u_gate_hasher (
    .clk         (clk),
    .enable      (hasher_enable),
    .test_enable (test_mode),
    .gated_clk   (gclk_hasher)
  );

  rc_clock_gate u_gate_palette (
    .clk         (clk),
    .enable      (palette_enable),
    .test_enable (test_mode),
    .gated_clk   (gclk_palette)
  );

  rc_clock_gate u_gate_transform (
    .clk         (clk),
    .enable      (transform_enable),
    .test_enable (test_mode),
    .gated_clk   (gclk_transform)
  );

  rc_clock_gate u_gate_levels (
    .clk         (clk),
    .enable      (levels_enable),
    .test_enable (test_mode),
    .gated_clk   (gclk_levels)
  );

  rc_clock_gate u_gate_mode (
    .clk         (clk),
    .enable      (mode_enable),
    .test_enable (test_mode),
    .gated_clk   (gclk_mode)
  );

  rc_clock_gate u_gate_rate (
    .clk         (clk),
    .enable      (rate_enable),
    .test_enable (test_mode),
    .gated_clk   (gclk_rate)
  );

endmodule
