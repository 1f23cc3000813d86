// Both resets with idle ports: no control output unknown once the resets have acted
`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CLK_HALF = 0.476;
  localparam realtime RING_HALF = 4.0;
  localparam int RESET_RING_CYCLES = 12;
  localparam int SETTLE_EDGES = 8;
  localparam int MAIN_CONTROLS = 4;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;
  logic released = 1'b0;
  wire pix_ready;
  wire prev_ready;
  wire dec_valid;
  wire wb_valid;
  wire ring_out_valid;

  always #CLK_HALF clk = ~clk;

  // ring_clk edges never line up with clk edges.
  initial begin
    #0.3;
    forever #RING_HALF ring_clk = ~ring_clk;
  end

  // Idle ports: no beats offered and none taken, so the output registers must hold their reset value.
  rustaq_rc dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pix_valid(1'b0),
    .pix_ready(pix_ready),
    .pix_data(128'b0),
    .prev_valid(1'b0),
    .prev_ready(prev_ready),
    .prev_data(64'b0),
    .dec_valid(dec_valid),
    .dec_ready(1'b0),
    .dec_data(),
    .wb_valid(wb_valid),
    .wb_ready(1'b0),
    .wb_data(),
    .bits_valid(1'b0),
    .bits_data(32'b0),
    .ring_in_valid(1'b0),
    .ring_in_data(48'b0),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out()
  );

  // Control outputs
  string names [MAIN_CONTROLS + 1] = '{"pix_ready", "prev_ready", "dec_valid", "wb_valid", "ring_out_valid"};
  wire [MAIN_CONTROLS:0] controls = {ring_out_valid, wb_valid, dec_valid, prev_ready, pix_ready};
  int samples [MAIN_CONTROLS + 1];
  int unknowns [MAIN_CONTROLS + 1];
  int first_unknown [MAIN_CONTROLS + 1];
  int first_high [MAIN_CONTROLS + 1];
  int clk_edges = 0;
  int ring_edges = 0;
  int release_clk_edge = 0;
  int release_ring_edge = 0;

  initial begin
    for (int i = 0; i <= MAIN_CONTROLS; i++) begin
      first_unknown[i] = -1;
      first_high[i] = -1;
    end
  end

  task automatic sample(input int first, input int last, input int edge_count, input int release_edge);
    for (int i = first; i <= last; i++) begin
      if (edge_count >= SETTLE_EDGES) begin
        samples[i]++;
        if ($isunknown(controls[i])) begin
          unknowns[i]++;
          if (first_unknown[i] < 0) first_unknown[i] = edge_count;
        end
      end
      if (released && controls[i] === 1'b1 && first_high[i] < 0) first_high[i] = edge_count - release_edge;
    end
  endtask

  // Sampled mid-cycle, on the falling edge of each output's own clock
  always @(posedge clk) clk_edges++;
  always @(posedge ring_clk) ring_edges++;
  always @(negedge clk) sample(0, MAIN_CONTROLS - 1, clk_edges, release_clk_edge);
  always @(negedge ring_clk) sample(MAIN_CONTROLS, MAIN_CONTROLS, ring_edges, release_ring_edge);

  // Reset, release and idle run
  initial begin
    int cycles;
    int failures;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 400;

    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    released = 1'b1;
    release_clk_edge = clk_edges;
    release_ring_edge = ring_edges;
    $display("XCHECK release after %0d clk and %0d ring_clk edges", release_clk_edge, release_ring_edge);

    repeat (cycles) @(posedge clk);
    @(negedge clk);

    failures = 0;
    for (int i = 0; i <= MAIN_CONTROLS; i++) begin
      $write("XCHECK %s: %0d unknown of %0d samples from edge %0d of its clock", names[i], unknowns[i],
             samples[i], SETTLE_EDGES);
      if (unknowns[i] > 0) $write(", first at edge %0d", first_unknown[i]);
      if (first_high[i] >= 0) $write(", first high %0d edges after release", first_high[i]);
      else $write(", never high after release");
      $display(": %s", unknowns[i] == 0 && samples[i] > 0 ? "pass" : "FAIL");
      if (unknowns[i] > 0 || samples[i] == 0) failures++;
    end
    $display("XCHECK done, %0d clk cycles after release: %s", cycles, failures == 0 ? "pass" : "FAIL");
    $finish;
  end

endmodule
