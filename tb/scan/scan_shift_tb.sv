// Scan shift through every chain of a gate-level netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 65536;

  logic shift_clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] patterns [0:MAX_CYCLES-1];
  string pattern_file;
  string sample_file;
  int cycles;
  int samples;

  // 100 MHz shift clock on both clock ports
  always #5 shift_clock = ~shift_clock;

  rustaq_rc dut (
    .clk(shift_clock),
    .ring_clk(shift_clock),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .test_mode(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_valid(1'b0),
    .pix_data('0),
    .pix_ready(),
    .prev_valid(1'b0),
    .prev_data('0),
    .prev_ready(),
    .dec_valid(),
    .dec_data(),
    .dec_ready(1'b1),
    .wb_valid(),
    .wb_data(),
    .wb_ready(1'b1),
    .bits_valid(1'b0),
    .bits_data('0),
    .ring_in_valid(1'b0),
    .ring_in_data('0),
    .ring_out_valid(),
    .ring_out_data()
  );

  // Shift
  // scan_out is written just before scan_in changes, on the falling edge, so sample c holds
  // what the chains gave after c rising edges.
  initial begin
    if (!$value$plusargs("patterns=%s", pattern_file) || !$value$plusargs("samples=%s", sample_file)
        || !$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN ERROR: +patterns, +samples and +cycles (at most %0d) are needed", MAX_CYCLES);
      $finish;
    end
    $readmemh(pattern_file, patterns, 0, cycles - 1);
    samples = $fopen(sample_file, "w");

    for (int c = 0; c < cycles; c++) begin
      @(negedge shift_clock);
      $fwrite(samples, "%h\n", scan_out);
      scan_in = patterns[c];
    end

    $fclose(samples);
    $finish;
  end

endmodule
