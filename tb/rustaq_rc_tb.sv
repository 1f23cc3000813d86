// Self-checking top-level testbench of rustaq_rc

// Case files, from the project root; the respin's bench reads its own patched copy
`ifndef RUSTAQ_CASES
`define RUSTAQ_CASES "tests/cases/"
`endif

`timescale 1ns / 1ps

module rustaq_rc_tb;

  localparam int MAX_CONFIG = 512;
  localparam int MAX_BEATS = 32768;
  localparam int MAX_PREV = 131072;
  localparam int MAX_FEEDBACK = 2048;
  localparam int MAX_GAPS = 1024;
  localparam int MAX_BLOCKS = 2048;
  localparam int MAX_EVENTS = 512;
  localparam int MAX_WINDOWS = 16;
  localparam int MAX_REPORTED = 12;
  localparam int SESSIONS = 16;
  localparam int LATENCY_LIMIT = 31;
  localparam int ROW_WORDS = 360;
  localparam int IMAGE_REQUEST_HOLD = 48;
  localparam int SETTLE_RING_CYCLES = 32;
  localparam int STATUS_RING_CYCLES = 48;
  localparam int FEEDBACK_DRAIN_CYCLES = 48;
  localparam int IDLE_CYCLES = 2048;
  localparam logic [1:0] FEEDBACK_DRAINED = 2'd0;
  localparam logic [1:0] FEEDBACK_BURST = 2'd1;
  localparam logic [1:0] FEEDBACK_TIMED = 2'd2;
  localparam real RING_HALF_NS = 4.0;
  localparam real RING_PHASE_NS = 3.1;

  // Decision fields that do not depend on rate-control state
  localparam logic [63:0] RATE_FREE_MASK = 64'hFFFF_0000_0F7F_FF00;

  // Ring registers
  localparam logic [5:0] RING_PAGE = 6'h04;
  localparam logic [7:0] OFFSET_ID = 8'h00;
  localparam logic [7:0] OFFSET_CONTROL = 8'h01;
  localparam logic [7:0] OFFSET_QP_LIMITS = 8'h02;
  localparam logic [7:0] OFFSET_FULLNESS_THRESHOLD = 8'h03;
  localparam logic [7:0] OFFSET_ACTIVITY_THRESHOLDS = 8'h04;
  localparam logic [7:0] OFFSET_SESSION_RESTART = 8'h05;
  localparam logic [7:0] OFFSET_STATUS = 8'h08;
  localparam logic [7:0] OFFSET_TIE_COUNT = 8'h09;
  localparam logic [7:0] OFFSET_OVERSHOOT_COUNT = 8'h0A;
  localparam logic [7:0] OFFSET_FEEDBACK_DROPS = 8'h0B;
  localparam logic [31:0] ID_VALUE = 32'h5243_0001;

  // Ports
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic pix_valid = 1'b0;
  logic pix_ready;
  logic [127:0] pix_data = '0;
  logic prev_valid = 1'b0;
  logic prev_ready;
  logic [63:0] prev_data = '0;
  logic dec_valid;
  logic dec_ready = 1'b1;
  logic [63:0] dec_data;
  logic wb_valid;
  logic wb_ready = 1'b1;
  logic [63:0] wb_data;
  logic bits_valid = 1'b0;
  logic [31:0] bits_data = '0;
  logic ring_in_valid = 1'b0;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic [47:0] ring_out_data;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // The RTL's NUM_QP unless the build defines RUSTAQ_NUM_QP (make bench-num-qp6)
`ifdef RUSTAQ_NUM_QP
  rustaq_rc #(
    .NUM_QP(`RUSTAQ_NUM_QP)
  ) dut (
`else
  rustaq_rc dut (
`endif
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .prev_valid(prev_valid),
    .prev_ready(prev_ready),
    .prev_data(prev_data),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .wb_valid(wb_valid),
    .wb_ready(wb_ready),
    .wb_data(wb_data),
    .bits_valid(bits_valid),
    .bits_data(bits_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "workload";
  real period_ns = 0.952;
  int failure_count = 0;
  string failure_messages [MAX_REPORTED];
  bit run_complete = 1'b0;

  // Case data
  string case_name = "";
  logic [31:0] case_counts [0:7];
  logic [47:0] case_config [0:MAX_CONFIG-1];
  logic [127:0] case_pixels [0:MAX_BEATS-1];
  logic [63:0] case_prev [0:MAX_PREV-1];
  logic [63:0] case_feedback [0:MAX_FEEDBACK-1];
  logic [31:0] case_gaps [0:MAX_GAPS-1];
  logic [63:0] case_decisions [0:MAX_BLOCKS-1];
  logic [63:0] case_writeback [0:MAX_BLOCKS-1];
  int config_count = 0;
  int beat_count = 0;
  int prev_count = 0;
  int feedback_count = 0;
  int block_count = 0;
  int gap_count = 0;
  bit case_exact = 1'b0;
  int gap_cycles [0:MAX_BLOCKS-1];
  bit drained_feedback [0:MAX_BLOCKS-1];
  bit expected_event [0:MAX_BLOCKS-1];

  // Main clock monitor state
  longint cycle = 0;
  int main_release_edges = 0;
  bit main_reset_pulse = 1'b0;
  bit reset_checks_armed = 1'b0;
  bit x_checks_armed = 1'b0;
  bit watch_first_ready = 1'b0;
  longint main_leave_cycle = 0;
  bit pix_taken = 1'b0;
  bit prev_taken = 1'b0;
  bit decision_waiting = 1'b0;
  logic [63:0] decision_held = '0;
  bit writeback_waiting = 1'b0;
  logic [63:0] writeback_held = '0;

  // Traffic pass state
  bit pass_active = 1'b0;
  bit traffic_abort = 1'b0;
  int pass_beats = 0;
  int pass_prev = 0;
  int pass_decisions = 0;
  int pass_writebacks = 0;
  int masked_from = MAX_BLOCKS;
  bit latency_check_enabled = 1'b0;
  int latency_max = 0;
  longint first_beat_cycle [0:MAX_BLOCKS-1];
  longint last_beat_cycle [0:MAX_BLOCKS-1];
  longint decision_cycle [0:MAX_BLOCKS-1];
  bit span_open = 1'b0;
  longint span_idle_cycles = 0;
  logic [23:0] slice_sum [SESSIONS];
  int ties_since_main_reset = 0;
  logic [31:0] feedback_queue [$];

  // Overshoot events and reset windows
  longint event_cycle [MAX_EVENTS];
  bit event_unsure [MAX_EVENTS];
  int event_count = 0;
  bit overshoot_zone = 1'b0;
  logic [19:0] zone_budget [SESSIONS];
  longint ring_window_leave [MAX_WINDOWS];
  int ring_window_count = 0;
  longint main_window_assert [MAX_WINDOWS];
  int main_window_count = 0;

  // Expected status
  bit expected_overflow = 1'b0;
  int drops_low = 0;
  int drops_high = 0;

  // Ring monitor state and register model
  bit ring_checks_armed = 1'b0;
  bit ring_reset_pulse = 1'b0;
  bit ring_busy = 1'b0;
  int ring_release_edges = 0;
  bit ring_left_reset = 1'b0;
  bit ring_frame_valid = 1'b0;
  logic [47:0] ring_frame_data = '0;
  bit ring_frame_served = 1'b0;
  logic [47:0] ring_capture_data = '0;
  logic [31:0] model_control;
  logic [31:0] model_qp_limits;
  logic [31:0] model_fullness_threshold;
  logic [31:0] model_activity_thresholds;
  logic [31:0] model_target [SESSIONS];
  logic [31:0] model_slice_budget [SESSIONS];
  logic [31:0] model_stats_base [SESSIONS];

  // Clock-gate monitor state, written by the monitor bound into every ICG. The monitor is built
  // only into the gate bench, which sets +gate_monitor.
  bit gate_monitor = 1'b0;
  bit gate_idle_watch = 1'b0;
  int gate_idle_edges = 0;
  int gate_units_watched = 0;
  int gate_test_enable_faults = 0;
  string gate_idle_path = "";
  string gate_test_enable_path = "";

  // Failures

  function automatic void fail(input string message);
    if (failure_count < MAX_REPORTED) begin
      failure_messages[failure_count] = message;
    end
    failure_count = failure_count + 1;
  endfunction

  function automatic string describe_decision(input logic [63:0] word);
    return $sformatf("mode %0d qp %0d session %0d colors %0d escapes %0d tie %0d match %0d markers %03b estimate %0d satd %0d",
                     word[1:0], word[7:2], word[11:8], word[15:12], word[22:16], word[23], word[24],
                     word[27:25], word[47:28], word[63:48]);
  endfunction

  function automatic string describe_writeback(input logic [63:0] word);
    return $sformatf("hash %08h activity %0d session %0d changed %0d row_last %0d frame_first %0d column %0d",
                     word[31:0], word[47:32], word[51:48], word[52], word[53], word[54], word[63:55]);
  endfunction

  // Ring register model

  function automatic logic [31:0] register_reset_value(input logic [7:0] offset);
    case (offset) inside
      OFFSET_ID: return ID_VALUE;
      OFFSET_CONTROL: return 32'h0000_0003;
      OFFSET_QP_LIMITS: return 32'h0020_3300;
      OFFSET_FULLNESS_THRESHOLD: return 32'd4096;
      OFFSET_ACTIVITY_THRESHOLDS: return 32'h1000_0100;
      [8'h10:8'h1F]: return 32'd256;
      [8'h20:8'h2F]: return 32'd61440;
      [8'h30:8'h3F]: return 32'(17 * offset[3:0]);
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_write_mask(input logic [7:0] offset);
    case (offset) inside
      OFFSET_CONTROL: return 32'h0000_0003;
      OFFSET_QP_LIMITS: return 32'h003F_3F3F;
      OFFSET_FULLNESS_THRESHOLD: return 32'h0000_FFFF;
      OFFSET_ACTIVITY_THRESHOLDS: return 32'hFFFF_FFFF;
      [8'h10:8'h1F]: return 32'h0000_0FFF;
      [8'h20:8'h2F]: return 32'h000F_FFFF;
      [8'h30:8'h3F]: return 32'h0000_01FF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic void ring_model_reset();
    model_control = register_reset_value(OFFSET_CONTROL);
    model_qp_limits = register_reset_value(OFFSET_QP_LIMITS);
    model_fullness_threshold = register_reset_value(OFFSET_FULLNESS_THRESHOLD);
    model_activity_thresholds = register_reset_value(OFFSET_ACTIVITY_THRESHOLDS);
    for (int s = 0; s < SESSIONS; s++) begin
      model_target[s] = register_reset_value(8'h10 + 8'(s));
      model_slice_budget[s] = register_reset_value(8'h20 + 8'(s));
      model_stats_base[s] = register_reset_value(8'h30 + 8'(s));
    end
  endfunction

  function automatic void ring_model_write(input logic [7:0] offset, input logic [31:0] data);
    logic [31:0] value;
    value = data & register_write_mask(offset);
    case (offset) inside
      OFFSET_CONTROL: model_control = value;
      OFFSET_QP_LIMITS: model_qp_limits = value;
      OFFSET_FULLNESS_THRESHOLD: model_fullness_threshold = value;
      OFFSET_ACTIVITY_THRESHOLDS: model_activity_thresholds = value;
      [8'h10:8'h1F]: model_target[offset[3:0]] = value;
      [8'h20:8'h2F]: model_slice_budget[offset[3:0]] = value;
      [8'h30:8'h3F]: model_stats_base[offset[3:0]] = value;
      default: ;
    endcase
  endfunction

  // The known bits of a read: the status copies trail the main domain, so only their unused bits are known.
  function automatic void ring_model_read(input logic [7:0] offset, output logic [31:0] value,
                                          output logic [31:0] known);
    value = '0;
    known = '1;
    case (offset) inside
      OFFSET_ID: value = ID_VALUE;
      OFFSET_CONTROL: value = model_control;
      OFFSET_QP_LIMITS: value = model_qp_limits;
      OFFSET_FULLNESS_THRESHOLD: value = model_fullness_threshold;
      OFFSET_ACTIVITY_THRESHOLDS: value = model_activity_thresholds;
      OFFSET_STATUS: known = 32'hFFFF_FFFE;
      OFFSET_TIE_COUNT, OFFSET_OVERSHOOT_COUNT, OFFSET_FEEDBACK_DROPS: known = 32'hFFFF_0000;
      [8'h10:8'h1F]: value = model_target[offset[3:0]];
      [8'h20:8'h2F]: value = model_slice_budget[offset[3:0]];
      [8'h30:8'h3F]: value = model_stats_base[offset[3:0]];
      default: value = '0;
    endcase
  endfunction

  function automatic void check_ring_output(input logic [47:0] frame, input logic [47:0] result);
    logic [13:0] address;
    logic [31:0] value;
    logic [31:0] known;
    address = frame[45:32];
    if (address[13:8] != RING_PAGE) begin
      if (result !== frame) begin
        fail($sformatf("ring frame %012h outside the range left as %012h (ring cycle at %0.3f ns)",
                       frame, result, $realtime));
      end
      return;
    end
    if (frame[47]) begin
      if (result !== (frame | 48'h4000_0000_0000)) begin
        fail($sformatf("ring write %012h left as %012h, expected %012h (%0.3f ns)",
                       frame, result, frame | 48'h4000_0000_0000, $realtime));
      end
      ring_model_write(address[7:0], frame[31:0]);
      return;
    end
    if (result[47:32] !== {2'b01, address}) begin
      fail($sformatf("ring read %012h left with header %04h, expected %04h (%0.3f ns)",
                     frame, result[47:32], {2'b01, address}, $realtime));
    end
    ring_model_read(address[7:0], value, known);
    if ((result[31:0] & known) !== (value & known)) begin
      fail($sformatf("ring read of offset %02h gave %08h, expected %08h on bits %08h (%0.3f ns)",
                     address[7:0], result[31:0], value, known, $realtime));
    end
  endfunction

  // Clocks

  task automatic run_main_clock();
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  endtask

  task automatic run_ring_clock();
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_HALF_NS);
      ring_clk = 1'b0;
      #(RING_HALF_NS);
    end
  endtask

  // An asynchronous ring reset edge is kept 0.3 ns clear of ring_clk edges, so the monitor's view of it is exact.
  function automatic bit clear_of_ring_edges();
    real phase;
    phase = $realtime - RING_PHASE_NS;
    phase = phase - RING_HALF_NS * $floor(phase / RING_HALF_NS);
    return phase > 0.3 && phase < RING_HALF_NS - 0.3;
  endfunction

  // Reset pulses between clock edges

  // A reset pulse can start and end between two edges, so its falling edge is latched here.
  always @(negedge rst_n) begin
    main_reset_pulse = 1'b1;
  end

  always @(negedge ring_rst_n) begin
    ring_reset_pulse = 1'b1;
  end

  // Main clock monitor

  always @(posedge clk) begin : main_monitor
    bit in_reset;
    cycle = cycle + 1;
    in_reset = !rst_n || main_reset_pulse || main_release_edges < 2;
    if (!rst_n) begin
      main_release_edges = 0;
    end else if (main_reset_pulse) begin
      main_release_edges = 1;
    end else if (main_release_edges < 2) begin
      main_release_edges = main_release_edges + 1;
      if (main_release_edges == 2) begin
        main_leave_cycle = cycle;
        watch_first_ready = reset_checks_armed;
      end
    end
    main_reset_pulse = 1'b0;

    if (x_checks_armed && $isunknown({dec_valid, wb_valid, pix_ready, prev_ready})) begin
      fail($sformatf("unknown value at cycle %0d: dec_valid %b wb_valid %b pix_ready %b prev_ready %b",
                     cycle, dec_valid, wb_valid, pix_ready, prev_ready));
    end

    if (reset_checks_armed && in_reset && (pix_ready !== 1'b0 || prev_ready !== 1'b0
                                           || dec_valid !== 1'b0 || wb_valid !== 1'b0)) begin
      fail($sformatf("port open during main reset at cycle %0d: pix_ready %b prev_ready %b dec_valid %b wb_valid %b",
                     cycle, pix_ready, prev_ready, dec_valid, wb_valid));
    end

    if (watch_first_ready && !in_reset && (pix_ready === 1'b1 || prev_ready === 1'b1)) begin
      watch_first_ready = 1'b0;
      if (cycle - main_leave_cycle < IMAGE_REQUEST_HOLD) begin
        fail($sformatf("ready rose %0d cycles after the main reset ended (cycle %0d), before the image could arrive",
                       cycle - main_leave_cycle, cycle));
      end
    end

    // Words held until taken
    if (decision_waiting && !in_reset) begin
      if (dec_valid !== 1'b1 || dec_data !== decision_held) begin
        fail($sformatf("decision %016h withdrawn or changed before it was taken, cycle %0d (now valid %b data %016h)",
                       decision_held, cycle, dec_valid, dec_data));
      end
    end
    if (writeback_waiting && !in_reset) begin
      if (wb_valid !== 1'b1 || wb_data !== writeback_held) begin
        fail($sformatf("write-back %016h withdrawn or changed before it was taken, cycle %0d (now valid %b data %016h)",
                       writeback_held, cycle, wb_valid, wb_data));
      end
    end
    decision_waiting = rst_n && dec_valid === 1'b1 && dec_ready !== 1'b1;
    decision_held = dec_data;
    writeback_waiting = rst_n && wb_valid === 1'b1 && wb_ready !== 1'b1;
    writeback_held = wb_data;

    // Transfers
    pix_taken = pix_valid && pix_ready === 1'b1;
    prev_taken = prev_valid && prev_ready === 1'b1;

    if (span_open && !pix_valid) begin
      span_idle_cycles = span_idle_cycles + 1;
    end

    if (pix_taken) begin
      record_beat();
    end
    if (prev_taken) begin
      pass_prev = pass_prev + 1;
    end
    // Outputs are judged once the power-on reset has acted, since a netlist starts from any state
    if (reset_checks_armed && dec_valid === 1'b1 && dec_ready) begin
      check_decision();
    end
    if (reset_checks_armed && wb_valid === 1'b1 && wb_ready) begin
      check_writeback();
    end
  end

  function automatic void record_beat();
    int block;
    block = pass_beats / 16;
    if (!pass_active || pass_beats >= beat_count) begin
      fail($sformatf("pixel beat taken outside traffic at cycle %0d", cycle));
      return;
    end
    if (pass_beats % 16 == 0) begin
      first_beat_cycle[block] = cycle;
      if (block == 0) begin
        span_open = 1'b1;
        span_idle_cycles = 0;
      end
      if (block == block_count - 1) begin
        span_open = 1'b0;
      end
    end
    if (pass_beats % 16 == 15) begin
      last_beat_cycle[block] = cycle;
    end
    pass_beats = pass_beats + 1;
  endfunction

  function automatic void check_decision();
    int index;
    logic [63:0] expected;
    logic [63:0] mask;
    int latency;
    int session;
    logic [19:0] limit;
    logic [24:0] sum;
    index = pass_decisions;
    if (!pass_active || index >= block_count) begin
      fail($sformatf("unexpected decision %016h at cycle %0d (%0d already taken)", dec_data, cycle, index));
      return;
    end
    expected = case_decisions[index];
    mask = (case_exact && index < masked_from) ? '1 : RATE_FREE_MASK;
    if ((dec_data & mask) !== (expected & mask)) begin
      fail($sformatf("%s decision %0d at cycle %0d: got %016h (%s), expected %016h (%s), compared bits %016h",
                     case_name, index, cycle, dec_data, describe_decision(dec_data), expected,
                     describe_decision(expected), mask));
    end

    if (index * 16 + 15 < pass_beats) begin
      latency = int'(cycle - last_beat_cycle[index]);
      if (latency > latency_max) begin
        latency_max = latency;
      end
      if (latency_check_enabled && latency > LATENCY_LIMIT) begin
        fail($sformatf("decision %0d left %0d cycles after the block's last beat (cycle %0d), limit %0d",
                       index, latency, cycle, LATENCY_LIMIT));
      end
    end else begin
      fail($sformatf("decision %0d at cycle %0d left before its block's last beat was taken", index, cycle));
    end

    decision_cycle[index] = cycle;

    if (dec_data[23]) begin
      ties_since_main_reset = ties_since_main_reset + 1;
    end

    // Slice count and overshoot, from the block's own markers and the estimate it was given
    session = int'(case_pixels[index * 16][123:120]);
    sum = case_pixels[index * 16][125] ? 25'(dec_data[47:28]) : 25'(slice_sum[session]) + 25'(dec_data[47:28]);
    slice_sum[session] = sum[24] ? 24'hFF_FFFF : sum[23:0];
    limit = model_slice_budget[session][19:0];
    if (overshoot_zone && zone_budget[session] < limit) begin
      limit = zone_budget[session];
    end
    if (case_pixels[index * 16][126] && slice_sum[session] > 24'(limit) && event_count < MAX_EVENTS) begin
      event_cycle[event_count] = cycle;
      event_unsure[event_count] = overshoot_zone;
      event_count = event_count + 1;
    end

    pass_decisions = pass_decisions + 1;
  endfunction

  function automatic void check_writeback();
    int index;
    index = pass_writebacks;
    if (!pass_active || index >= block_count) begin
      fail($sformatf("unexpected write-back %016h at cycle %0d (%0d already taken)", wb_data, cycle, index));
      return;
    end
    if (wb_data !== case_writeback[index]) begin
      fail($sformatf("%s write-back %0d at cycle %0d: got %016h (%s), expected %016h (%s)",
                     case_name, index, cycle, wb_data, describe_writeback(wb_data), case_writeback[index],
                     describe_writeback(case_writeback[index])));
    end
    if (index * 16 + 15 >= pass_beats) begin
      fail($sformatf("write-back %0d at cycle %0d left before its block's last beat was taken", index, cycle));
    end
    pass_writebacks = pass_writebacks + 1;
  endfunction

  // Ring monitor

  always @(posedge ring_clk) begin : ring_monitor
    bit served;
    bit expect_output;
    bit in_reset;
    in_reset = !ring_rst_n || ring_reset_pulse;
    if (!ring_rst_n) begin
      ring_release_edges = 0;
    end else if (ring_reset_pulse) begin
      ring_release_edges = 1;
    end else if (ring_release_edges < 3) begin
      ring_release_edges = ring_release_edges + 1;
      if (ring_release_edges == 2 && ring_window_count > 0) begin
        ring_window_leave[ring_window_count - 1] = cycle;
        ring_left_reset = 1'b1;
      end
    end
    served = !in_reset && ring_release_edges >= 3;

    expect_output = ring_frame_valid && ring_frame_served && !in_reset;
    if (ring_checks_armed) begin
      if ($isunknown(ring_out_valid)) begin
        fail($sformatf("ring_out_valid unknown at %0.3f ns", $realtime));
      end else if (ring_out_valid !== expect_output) begin
        fail($sformatf("ring_out_valid %b at %0.3f ns, expected %b (frame %012h presented one ring cycle before, %s)",
                       ring_out_valid, $realtime, expect_output, ring_frame_data,
                       ring_frame_valid ? (ring_frame_served ? "served" : "in ring reset") : "none"));
      end else if (expect_output) begin
        check_ring_output(ring_frame_data, ring_out_data);
      end
    end
    ring_capture_data = ring_out_data;

    if (in_reset) begin
      ring_model_reset();
    end
    ring_reset_pulse = 1'b0;
    ring_frame_valid = ring_in_valid;
    ring_frame_data = ring_in_data;
    ring_frame_served = served;
  end

  // Ring access

  // One process drives ring_in at a time
  task automatic ring_acquire();
    while (ring_busy) begin
      @(negedge ring_clk);
    end
    ring_busy = 1'b1;
  endtask

  task automatic ring_access(input bit write, input logic [7:0] offset, input logic [31:0] data,
                             output logic [31:0] result);
    ring_acquire();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {write, 1'b0, RING_PAGE, offset, data};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(negedge ring_clk);
    result = ring_capture_data[31:0];
    ring_busy = 1'b0;
  endtask

  task automatic ring_write(input logic [7:0] offset, input logic [31:0] data);
    logic [31:0] ignored;
    ring_access(1'b1, offset, data, ignored);
  endtask

  task automatic ring_read(input logic [7:0] offset, output logic [31:0] value);
    ring_access(1'b0, offset, 32'h0, value);
  endtask

  task automatic ring_burst(input logic [47:0] frames [$]);
    ring_acquire();
    @(negedge ring_clk);
    foreach (frames[i]) begin
      ring_in_valid = 1'b1;
      ring_in_data = frames[i];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    @(negedge ring_clk);
    ring_busy = 1'b0;
  endtask

  task automatic settle();
    repeat (SETTLE_RING_CYCLES) @(negedge ring_clk);
  endtask

  task automatic spaced_write(input logic [7:0] offset, input logic [31:0] data);
    ring_write(offset, data);
    settle();
  endtask

  task automatic configure();
    logic [47:0] frames [$];
    for (int i = 0; i < config_count; i++) begin
      frames.push_back(case_config[i]);
    end
    ring_burst(frames);
    settle();
    wait_pix_ready("configuration");
    compute_expected_events();
  endtask

  // A budget of one makes every slice overshoot; the budget steers nothing but the count
  task automatic tighten_budgets();
    logic [47:0] frames [$];
    for (int s = 0; s < SESSIONS; s++) begin
      frames.push_back({1'b1, 1'b0, RING_PAGE, 8'h20 + 8'(s), 32'h1});
    end
    ring_burst(frames);
    settle();
    compute_expected_events();
  endtask

  // Case files

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit load_case(input string name);
    string folder;
    string files [8];
    folder = {`RUSTAQ_CASES, name};
    files = '{"counts", "config", "pixels", "prev", "feedback", "gaps", "decisions", "writeback"};
    foreach (files[i]) begin
      if (!file_exists({folder, "/", files[i], ".hex"})) begin
        fail($sformatf("case file %s/%s.hex is missing", folder, files[i]));
        return 1'b0;
      end
    end
    case_name = name;
    $readmemh({folder, "/counts.hex"}, case_counts);
    config_count = int'(case_counts[0]);
    beat_count = int'(case_counts[1]);
    prev_count = int'(case_counts[2]);
    feedback_count = int'(case_counts[3]);
    block_count = int'(case_counts[4]);
    gap_count = int'(case_counts[5]);
    case_exact = case_counts[6][0];
    if (config_count > MAX_CONFIG || beat_count > MAX_BEATS || prev_count > MAX_PREV
        || feedback_count > MAX_FEEDBACK || block_count > MAX_BLOCKS || gap_count > MAX_GAPS
        || block_count < 1 || beat_count != 16 * block_count) begin
      fail($sformatf("case %s has counts the bench cannot take: config %0d beats %0d prev %0d feedback %0d blocks %0d gaps %0d",
                     name, config_count, beat_count, prev_count, feedback_count, block_count, gap_count));
      return 1'b0;
    end
    if (config_count > 0) $readmemh({folder, "/config.hex"}, case_config, 0, config_count - 1);
    $readmemh({folder, "/pixels.hex"}, case_pixels, 0, beat_count - 1);
    if (prev_count > 0) $readmemh({folder, "/prev.hex"}, case_prev, 0, prev_count - 1);
    if (feedback_count > 0) $readmemh({folder, "/feedback.hex"}, case_feedback, 0, feedback_count - 1);
    if (gap_count > 0) $readmemh({folder, "/gaps.hex"}, case_gaps, 0, gap_count - 1);
    $readmemh({folder, "/decisions.hex"}, case_decisions, 0, block_count - 1);
    $readmemh({folder, "/writeback.hex"}, case_writeback, 0, block_count - 1);

    for (int k = 0; k < MAX_BLOCKS; k++) begin
      gap_cycles[k] = 0;
      drained_feedback[k] = 1'b0;
    end
    for (int i = 0; i < gap_count; i++) begin
      if (int'(case_gaps[i][15:0]) >= block_count) begin
        fail($sformatf("case %s gap line %0d names block %0d of %0d", name, i, case_gaps[i][15:0], block_count));
        return 1'b0;
      end
      gap_cycles[case_gaps[i][15:0]] += int'(case_gaps[i][31:16]);
    end
    for (int i = 0; i < feedback_count; i++) begin
      if (int'(case_feedback[i][47:32]) >= block_count) begin
        fail($sformatf("case %s feedback line %0d names block %0d of %0d", name, i, case_feedback[i][47:32],
                       block_count));
        return 1'b0;
      end
      if (case_feedback[i][49:48] == FEEDBACK_TIMED && case_feedback[i][47:32] == 16'd0) begin
        fail($sformatf("case %s feedback line %0d is timed from a decision before block 0", name, i));
        return 1'b0;
      end
      if (case_feedback[i][49:48] == FEEDBACK_DRAINED) begin
        drained_feedback[case_feedback[i][47:32]] = 1'b1;
      end
    end
    return 1'b1;
  endfunction

  // Overshoot events that the expected words give with the configuration now in the ring model
  function automatic void compute_expected_events();
    logic [23:0] sums [SESSIONS];
    logic [24:0] sum;
    logic [63:0] word;
    int session;
    for (int s = 0; s < SESSIONS; s++) begin
      sums[s] = '0;
    end
    for (int k = 0; k < block_count; k++) begin
      word = case_decisions[k];
      session = int'(case_pixels[k * 16][123:120]);
      sum = case_pixels[k * 16][125] ? 25'(word[47:28]) : 25'(sums[session]) + 25'(word[47:28]);
      sums[session] = sum[24] ? 24'hFF_FFFF : sum[23:0];
      expected_event[k] = case_exact && case_pixels[k * 16][126]
                          && sums[session] > 24'(model_slice_budget[session][19:0]);
    end
  endfunction

  function automatic bit event_near(input int block, input int earlier, input int later);
    for (int k = block - earlier; k <= block + later; k++) begin
      if (k >= 0 && k < block_count && expected_event[k]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int quiet_block(input int start);
    for (int k = start; k < block_count - 3; k++) begin
      if (!event_near(k, 3, 2)) begin
        return k;
      end
    end
    return start;
  endfunction

  function automatic int event_block();
    for (int k = block_count / 3; k < block_count - 3; k++) begin
      if (expected_event[k]) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Traffic

  task automatic start_pass();
    pass_beats = 0;
    pass_prev = 0;
    pass_decisions = 0;
    pass_writebacks = 0;
    masked_from = MAX_BLOCKS;
    latency_max = 0;
    span_open = 1'b0;
    span_idle_cycles = 0;
    for (int s = 0; s < SESSIONS; s++) begin
      slice_sum[s] = '0;
    end
    traffic_abort = 1'b0;
    pass_active = 1'b1;
  endtask

  task automatic end_pass();
    repeat (64) @(negedge clk);
    if (pass_beats != beat_count || pass_prev != prev_count || pass_decisions != block_count
        || pass_writebacks != block_count) begin
      fail($sformatf("%s pass ended with %0d of %0d beats, %0d of %0d previous-row words, %0d decisions and %0d write-backs of %0d",
                     case_name, pass_beats, beat_count, pass_prev, prev_count, pass_decisions,
                     pass_writebacks, block_count));
    end
    pass_active = 1'b0;
  endtask

  task automatic wait_decisions(input int count);
    while (pass_decisions < count && !traffic_abort) begin
      @(negedge clk);
    end
  endtask

  task automatic queue_feedback(input int block, input logic [1:0] mode);
    for (int i = 0; i < feedback_count; i++) begin
      if (int'(case_feedback[i][47:32]) == block && case_feedback[i][49:48] == mode) begin
        feedback_queue.push_back(case_feedback[i][31:0]);
      end
    end
  endtask

  task automatic send_blocks(input bit row_ahead);
    int idle_after_beat;
    @(negedge clk);

    // First row's previous-row words go ahead of its first block
    while (row_ahead && pass_prev < ROW_WORDS && pass_prev < prev_count && !traffic_abort) begin
      @(negedge clk);
    end

    for (int block = 0; block < block_count && !traffic_abort; block++) begin
      // A drained beat at a gap goes in halfway through it, so that it arrives with every unit
      // idle and no block follows it for a while.
      idle_after_beat = drained_feedback[block] ? gap_cycles[block] / 2 : 0;
      if (gap_cycles[block] > 0) begin
        pix_valid = 1'b0;
        repeat (gap_cycles[block] - idle_after_beat) @(negedge clk);
      end

      // Drained feedback goes in only after every earlier decision has left
      if (drained_feedback[block]) begin
        pix_valid = 1'b0;
        wait_decisions(block);
        queue_feedback(block, FEEDBACK_DRAINED);
        while (feedback_queue.size() > 0 && !traffic_abort) begin
          @(negedge clk);
        end
        repeat (FEEDBACK_DRAIN_CYCLES + idle_after_beat) @(negedge clk);
      end
      queue_feedback(block, FEEDBACK_BURST);

      for (int beat = 0; beat < 16 && !traffic_abort; beat++) begin
        pix_valid = 1'b1;
        pix_data = case_pixels[block * 16 + beat];
        do @(negedge clk); while (!pix_taken && !traffic_abort);
      end
    end
    pix_valid = 1'b0;
  endtask

  // A timed beat goes out a set number of cycles after the decision of the block before its own has left
  task automatic send_timed_feedback();
    int block;
    longint due;
    for (int i = 0; i < feedback_count && !traffic_abort; i++) begin
      if (case_feedback[i][49:48] != FEEDBACK_TIMED) continue;
      block = int'(case_feedback[i][47:32]);
      wait_decisions(block);
      due = decision_cycle[block - 1] + longint'(case_feedback[i][63:56]);
      while (cycle < due && !traffic_abort) begin
        @(negedge clk);
      end
      feedback_queue.push_back(case_feedback[i][31:0]);
    end
  endtask

  task automatic send_prev_words();
    @(negedge clk);
    for (int word = 0; word < prev_count && !traffic_abort; word++) begin
      prev_valid = 1'b1;
      prev_data = case_prev[word];
      do @(negedge clk); while (!prev_taken && !traffic_abort);
    end
    prev_valid = 1'b0;
  endtask

  task automatic send_feedback();
    forever begin
      @(negedge clk);
      if (feedback_queue.size() > 0) begin
        bits_valid = 1'b1;
        bits_data = feedback_queue.pop_front();
      end else begin
        bits_valid = 1'b0;
      end
    end
  endtask

  task automatic supervise(input int timeout_cycles);
    int waited;
    waited = 0;
    while (!traffic_abort && !(pass_decisions == block_count && pass_writebacks == block_count)) begin
      @(negedge clk);
      waited = waited + 1;
      if (waited > timeout_cycles) begin
        fail($sformatf("%s traffic stalled: %0d of %0d beats, %0d previous-row words, %0d decisions, %0d write-backs after %0d cycles",
                       case_name, pass_beats, beat_count, pass_prev, pass_decisions, pass_writebacks,
                       timeout_cycles));
        traffic_abort = 1'b1;
      end
    end
  endtask

  function automatic int traffic_timeout();
    int total;
    total = block_count * 80 + prev_count * 2 + 20000;
    for (int k = 0; k < block_count; k++) begin
      total += gap_cycles[k];
    end
    return total;
  endfunction

  task automatic run_traffic();
    fork
      send_blocks(1'b1);
      send_prev_words();
      send_timed_feedback();
      supervise(traffic_timeout());
    join
  endtask

  task automatic wait_pix_ready(input string after);
    int waited;
    waited = 0;
    while (pix_ready !== 1'b1 && waited < 5000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (pix_ready !== 1'b1) begin
      fail($sformatf("pix_ready still low 5000 cycles after the %s (cycle %0d)", after, cycle));
    end
  endtask

  // Resets

  task automatic startup();
    ring_model_reset();
    #1;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (4) @(negedge ring_clk);
    ring_checks_armed = 1'b1;
    reset_checks_armed = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);
    x_checks_armed = 1'b1;
    wait_pix_ready("power-on reset");
  endtask

  // Called at a clk falling edge in mid-traffic
  task automatic assert_main_reset();
    rst_n = 1'b0;
    traffic_abort = 1'b1;
    if (main_window_count < MAX_WINDOWS) begin
      main_window_assert[main_window_count] = cycle;
      main_window_count = main_window_count + 1;
    end
    ties_since_main_reset = 0;
    feedback_queue.delete();

    // Bits beats in reset must be ignored; a full row count for the first session would show in its QPs
    feedback_queue.push_back({20'hFFFFF, 8'd0, case_pixels[0][123:120]});
    feedback_queue.push_back({20'hFFFFF, 8'd1, case_pixels[0][123:120]});
  endtask

  task automatic assert_ring_reset();
    while (!clear_of_ring_edges()) begin
      @(negedge clk);
    end
    for (int s = 0; s < SESSIONS; s++) begin
      zone_budget[s] = model_slice_budget[s][19:0];
    end
    overshoot_zone = 1'b1;
    if (ring_window_count < MAX_WINDOWS) begin
      ring_window_leave[ring_window_count] = 64'h7FFF_FFFF_FFFF_FFFF;
      ring_window_count = ring_window_count + 1;
    end
    ring_left_reset = 1'b0;
    ring_rst_n = 1'b0;
  endtask

  task automatic release_ring_reset();
    while (!clear_of_ring_edges()) begin
      @(negedge clk);
    end
    ring_rst_n = 1'b1;
  endtask

  // Frames on every ring cycle from the reset until six cycles after its release
  task automatic ring_frames_across_reset();
    ring_acquire();
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = {1'b0, 1'b0, RING_PAGE, OFFSET_ID, 32'h0};
    wait (ring_rst_n === 1'b1);
    repeat (6) @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_busy = 1'b0;
  endtask

  task automatic close_overshoot_zone();
    wait (ring_left_reset);
    repeat (160) @(negedge clk);
    overshoot_zone = 1'b0;
  endtask

  // Status registers

  task automatic check_overshoot_count(input logic [15:0] count);
    int certain;
    int unsure;
    bit dropped;
    bit doubtful;
    longint c;
    certain = 0;
    unsure = 0;
    // An overshoot level lasts 32 cycles and takes about two ring cycles to cross. A slice that closed
    // 16 or more cycles before the ring domain left reset was cleared or is still high at that point,
    // so it is never counted; one closing just after, or while a main reset cuts its level, may go either way.
    for (int i = 0; i < event_count; i++) begin
      c = event_cycle[i];
      dropped = 1'b0;
      doubtful = event_unsure[i];
      for (int w = 0; w < ring_window_count; w++) begin
        if (c <= ring_window_leave[w] - 16) begin
          dropped = 1'b1;
        end else if (c <= ring_window_leave[w] + 6) begin
          doubtful = 1'b1;
        end
      end
      for (int w = 0; w < main_window_count; w++) begin
        if (c >= main_window_assert[w] - 24 && c <= main_window_assert[w] + 2) begin
          doubtful = 1'b1;
        end
      end
      if (!dropped) begin
        if (doubtful) unsure++;
        else certain++;
      end
    end
    if (int'(count) < certain || int'(count) > certain + unsure) begin
      fail($sformatf("OVERSHOOT_COUNT reads %0d, expected %0d (%0d more allowed for slices closing near a reset)",
                     count, certain, unsure));
    end
  endtask

  task automatic check_status_registers();
    logic [31:0] value;
    repeat (STATUS_RING_CYCLES) @(negedge ring_clk);
    ring_read(OFFSET_STATUS, value);
    if (value[0] !== expected_overflow) begin
      fail($sformatf("STATUS reads %08h, feedback_overflow expected %0d", value, expected_overflow));
    end
    ring_read(OFFSET_FEEDBACK_DROPS, value);
    if (int'(value[15:0]) < drops_low || int'(value[15:0]) > drops_high) begin
      fail($sformatf("FEEDBACK_DROPS reads %0d, expected %0d to %0d", value[15:0], drops_low, drops_high));
    end
    ring_read(OFFSET_TIE_COUNT, value);
    if (value[15:0] !== 16'(ties_since_main_reset)) begin
      fail($sformatf("TIE_COUNT reads %0d, the decisions since the main reset carried %0d ties", value[15:0],
                     ties_since_main_reset));
    end
    ring_read(OFFSET_OVERSHOOT_COUNT, value);
    check_overshoot_count(value[15:0]);
  endtask

  task automatic read_all_registers();
    logic [31:0] value;
    for (int offset = 0; offset < 8'h40; offset++) begin
      ring_read(8'(offset), value);
    end
  endtask

  // Runs

  // The palette case, then a main reset while idle and the case again. The tie count lives behind
  // the mode's clock gate, so it returns to zero only if the reset opens that gate.
  task automatic test_palette();
    if (!load_case("palette")) return;
    startup();
    configure();
    idle_main_reset_pass(400, 6);
  endtask

  // One pass of the loaded case, then the status registers
  task automatic checked_pass();
    start_pass();
    run_traffic();
    end_pass();
    check_status_registers();
  endtask

  task automatic test_case(input string name);
    if (!load_case(name)) return;
    startup();
    configure();
    checked_pass();
  endtask

  // Both resets again as at power-on, with the bench's record of earlier traffic cleared
  task automatic fresh_start();
    event_count = 0;
    ring_window_count = 0;
    main_window_count = 0;
    overshoot_zone = 1'b0;
    ties_since_main_reset = 0;
    expected_overflow = 1'b0;
    drops_low = 0;
    drops_high = 0;
    feedback_queue.delete();
    @(negedge ring_clk);
    startup();
  endtask

  // A burst of beats against block updates, then beats at every phase against two sessions' QPs
  task automatic test_feedback_burst();
    test_case("feedback_burst");
    if (!load_case("feedback_phase")) return;
    fresh_start();
    configure();
    checked_pass();
  endtask

  // Two sessions at far-apart targets, then every session at its own target
  task automatic test_slice_switch();
    test_case("slice_switch");
    if (!load_case("sessions")) return;
    fresh_start();
    configure();
    checked_pass();
  endtask

  // A configuration transfer without restart bits, during the first idle gap, must leave every session as it was
  task automatic rewrite_in_gap();
    int block;
    block = 0;
    while (block < block_count && gap_cycles[block] == 0) begin
      block++;
    end
    if (block == block_count || gap_cycles[block] < 1000) begin
      fail($sformatf("%s has no idle gap of 1000 cycles for a configuration rewrite", case_name));
      return;
    end
    wait_decisions(block);
    if (!traffic_abort) begin
      ring_write(OFFSET_CONTROL, model_control);
    end
  endtask

  task automatic test_idle_wake();
    if (!load_case("idle_wake")) return;
    startup();
    configure();
    start_pass();
    fork
      run_traffic();
      rewrite_in_gap();
    join
    end_pass();
    check_status_registers();
  endtask

  task automatic test_workload();
    real cycles_per_block;
    if (!load_case("workload")) return;
    startup();
    configure();
    latency_check_enabled = 1'b1;
    start_pass();
    run_traffic();
    end_pass();
    latency_check_enabled = 1'b0;

    // Cycles in which the bench itself holds pix_valid low (gaps, feedback waits) are left out
    if (block_count > 1 && pass_beats == beat_count) begin
      cycles_per_block = real'(first_beat_cycle[block_count - 1] - first_beat_cycle[0] - span_idle_cycles)
                         / real'(block_count - 1);
      $display("FIGURE cycles_per_block %0.3f", cycles_per_block);
      $display("FIGURE decision_latency_cycles %0d", latency_max);
      if (cycles_per_block > 16.0) begin
        fail($sformatf("%0.3f cycles per block under full-rate traffic, the pipeline takes one block every 16",
                       cycles_per_block));
      end
    end else begin
      fail("workload incomplete, no figures");
    end

    repeat (64) @(negedge clk);
    $display("FIGURE idle_start_ns %0.3f", $realtime);
    watch_idle_gates(IDLE_CYCLES);
    $display("FIGURE idle_end_ns %0.3f", $realtime);
    check_status_registers();
  endtask

  // Unit clock gates

  // Nothing is in flight, so every unit gate must stay closed; an edge that reaches a unit here
  // costs idle power without changing any word at the ports.
  task automatic watch_idle_gates(input int cycles);
    gate_idle_edges = 0;
    gate_units_watched = 0;
    gate_idle_watch = 1'b1;
    repeat (cycles) @(negedge clk);
    gate_idle_watch = 1'b0;
    if (!gate_monitor) return;
    if (gate_units_watched != 6) begin
      fail($sformatf("idle gate check saw %0d unit clock gates, expected 6", gate_units_watched));
    end
    if (gate_idle_edges != 0) begin
      fail($sformatf("%0d gated clock edges in %0d idle cycles, first at %s", gate_idle_edges, cycles,
                     gate_idle_path));
    end
  endtask

  function automatic void check_gate_test_enable();
    if (gate_monitor && gate_test_enable_faults != 0) begin
      fail($sformatf("test enable high in functional mode on %0d clock edges, first at %s",
                     gate_test_enable_faults, gate_test_enable_path));
    end
  endfunction

  // First block from `from` after which `length` blocks follow without a drained feedback wait
  function automatic int undrained_stretch(input int from, input int length);
    bit clear;
    for (int b = from; b + length < block_count; b++) begin
      clear = 1'b1;
      for (int k = b + 1; k <= b + length; k++) begin
        if (drained_feedback[k]) clear = 1'b0;
      end
      if (clear) return b;
    end
    return -1;
  endfunction

  // Stall one output until pix_ready has stayed low for 32 cycles with a beat waiting
  task automatic stall_output(input bit decisions, input int length, input int limit);
    int start;
    int low_run;
    int waited;
    start = undrained_stretch(pass_beats / 16 + 1, length);
    if (start < 0) begin
      fail($sformatf("%s has no %0d blocks in a row without a drained feedback wait, so the %s stall cannot fill the output",
                     case_name, length, decisions ? "dec_ready" : "wb_ready"));
      return;
    end
    while (pass_beats <= start * 16 && !traffic_abort) begin
      @(negedge clk);
    end
    low_run = 0;
    waited = 0;
    while (low_run < 32 && waited < limit && !traffic_abort && pass_beats < beat_count) begin
      if (decisions) dec_ready = 1'b0;
      else wb_ready = 1'b0;
      @(negedge clk);
      low_run = (pix_valid && pix_ready === 1'b0) ? low_run + 1 : 0;
      waited++;
    end
    if (low_run < 32 && !traffic_abort) begin
      fail($sformatf("pix_ready did not stay low during a %0d-cycle stall of %s from block %0d (cycle %0d)",
                     waited, decisions ? "dec_ready" : "wb_ready", start, cycle));
    end
    dec_ready = 1'b1;
    wb_ready = 1'b1;
  endtask

  task automatic drive_backpressure();
    logic [15:0] lfsr;
    int step;
    lfsr = 16'hACE1;
    step = 0;

    // 1,1,0,1,1 on dec_ready
    while (pass_beats < 8 * 16 && !traffic_abort) begin
      @(negedge clk);
      dec_ready = (step % 5) != 2;
      step++;
    end
    dec_ready = 1'b1;

    // 1,1,0,1,1 on wb_ready
    while (pass_beats < 16 * 16 && !traffic_abort) begin
      @(negedge clk);
      wb_ready = (step % 5) != 2;
      step++;
    end
    wb_ready = 1'b1;

    // Independent pseudo-random readies
    while (pass_beats < 32 * 16 && !traffic_abort) begin
      @(negedge clk);
      lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
      dec_ready = lfsr[0] | lfsr[3];
      wb_ready = lfsr[1] | lfsr[5];
    end
    @(negedge clk);
    dec_ready = 1'b1;
    wb_ready = 1'b1;

    // Long stalls, enough to fill the decision FIFO and the write-back buffer
    stall_output(1'b1, 72, 3000);

    // Full decision FIFO drained with dec_ready high one cycle in three, so that reads ahead
    // of the output keep meeting a prefetch buffer that stops emptying
    step = 0;
    repeat (240) begin
      @(negedge clk);
      dec_ready = (step % 3) == 0;
      step++;
    end
    @(negedge clk);
    dec_ready = 1'b1;
    repeat (100) @(negedge clk);
    stall_output(1'b0, 16, 1500);
    repeat (100) @(negedge clk);

    // Opposite alternation
    repeat (200) begin
      @(negedge clk);
      dec_ready = step[0];
      wb_ready = !step[0];
      step++;
    end
    @(negedge clk);
    dec_ready = 1'b1;
    wb_ready = 1'b1;
  endtask

  task automatic test_backpressure();
    if (!load_case("workload")) return;
    startup();
    configure();
    start_pass();
    fork
      send_blocks(1'b1);
      send_prev_words();
      supervise(traffic_timeout() + 20000);
      drive_backpressure();
    join
    end_pass();
    check_status_registers();
  endtask

  // A pass of the case cut by a main reset two cycles after decision `block`, then the whole case again
  task automatic main_reset_pass(input int block, input int reset_cycles);
    bit reached;
    reached = 1'b0;
    start_pass();
    fork
      send_blocks(1'b1);
      send_prev_words();
      supervise(traffic_timeout());
      begin
        wait_decisions(block + 1);
        if (!traffic_abort) begin
          repeat (2) @(negedge clk);
          assert_main_reset();
          reached = 1'b1;
          fork
            begin
              logic [31:0] value;
              ring_read(OFFSET_CONTROL, value);
            end
          join_none
          repeat (reset_cycles) @(negedge clk);
        end
      end
    join
    pass_active = 1'b0;
    if (!reached) begin
      fail($sformatf("main reset pass never reached decision %0d", block));
      return;
    end

    // Pixel beat and previous-row word wait from the first cycle after the reset
    start_pass();
    rst_n = 1'b1;
    fork
      send_blocks(1'b0);
      send_prev_words();
      supervise(traffic_timeout());
      begin
        logic [31:0] value;
        ring_read(OFFSET_CONTROL, value);
      end
    join
    end_pass();
    check_status_registers();
  endtask

  // A whole pass, a main reset once every unit gate has closed, then the case again from a fresh start
  task automatic idle_main_reset_pass(input int idle_cycles, input int reset_cycles);
    start_pass();
    fork
      send_blocks(1'b1);
      send_prev_words();
      supervise(traffic_timeout());
    join
    end_pass();
    repeat (idle_cycles) @(negedge clk);

    assert_main_reset();
    repeat (reset_cycles) @(negedge clk);

    start_pass();
    rst_n = 1'b1;
    fork
      send_blocks(1'b0);
      send_prev_words();
      supervise(traffic_timeout());
    join
    end_pass();
    check_status_registers();
  endtask

  task automatic test_reset_main();
    if (!load_case("reset_base")) return;
    startup();
    configure();
    if (!case_exact) begin
      fail("reset_base is not an exact case");
    end
    tighten_budgets();

    spaced_write(OFFSET_SESSION_RESTART, 32'hFFFF);
    main_reset_pass(quiet_block(block_count / 2), 10);

    spaced_write(OFFSET_SESSION_RESTART, 32'hFFFF);
    main_reset_pass(quiet_block(block_count / 3), 10);

    // Short pulse, which must not lose the image request
    spaced_write(OFFSET_SESSION_RESTART, 32'hFFFF);
    main_reset_pass(quiet_block(block_count / 2), 4);
  endtask

  // A pass of the case with a ring reset after decision `block`; traffic goes on
  task automatic ring_reset_pass(input int block, input bit short_pulse, input bit exact_after);
    bit reached;
    reached = 1'b0;
    start_pass();
    fork
      send_blocks(1'b1);
      send_prev_words();
      supervise(traffic_timeout());
      begin
        wait_decisions(block + 1);
        if (!traffic_abort) begin
          @(negedge clk);
          if (!exact_after) begin
            masked_from = pass_decisions;
          end
          assert_ring_reset();
          reached = 1'b1;
          fork
            ring_frames_across_reset();
            close_overshoot_zone();
          join_none
          if (short_pulse) begin
            repeat (6) @(negedge clk);
          end else begin
            repeat (3) @(negedge ring_clk);
            @(negedge clk);
          end
          release_ring_reset();
        end
      end
    join
    end_pass();
    if (!reached) begin
      fail($sformatf("ring reset pass never reached decision %0d", block));
      return;
    end
    wait (!overshoot_zone && !ring_busy);
    read_all_registers();
    check_status_registers();
  endtask

  // Whether the case's configuration leaves every register that steers a decision at its reset value
  function automatic bit config_is_reset_image();
    logic [7:0] offset;
    logic [31:0] mask;
    for (int i = 0; i < config_count; i++) begin
      if (case_config[i][45:40] != RING_PAGE) continue;
      offset = case_config[i][39:32];
      if (offset >= 8'h20 && offset < 8'h30) continue;
      mask = register_write_mask(offset);
      if (offset == OFFSET_SESSION_RESTART) return 1'b0;
      if (mask != 0 && (case_config[i][31:0] & mask) != register_reset_value(offset)) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic test_reset_ring();
    int block;
    bit exact_after;
    if (!load_case("reset_base")) return;
    startup();
    configure();
    if (!case_exact) begin
      fail("reset_base is not an exact case");
    end

    // After a ring reset the reset image governs, so later words are compared whole only when the case writes reset values
    exact_after = config_is_reset_image();

    // Short reset while a slice's overshoot level is high
    tighten_budgets();
    spaced_write(OFFSET_CONTROL, model_control);
    block = event_block();
    if (block < 0) begin
      fail("reset_base has no slice after its first third to overshoot");
    end
    ring_reset_pass(block >= 0 ? block : quiet_block(block_count / 2), 1'b1, exact_after);

    // Restored configuration, one write more, a longer reset at a quiet point
    configure();
    spaced_write(OFFSET_SESSION_RESTART, 32'hFFFF);
    spaced_write(OFFSET_CONTROL, model_control);
    ring_reset_pass(quiet_block(block_count / 2), 1'b0, exact_after);

    // Whole case again from a restart
    configure();
    spaced_write(OFFSET_SESSION_RESTART, 32'hFFFF);
    checked_pass();
  endtask

  task automatic test_ring_regs();
    logic [31:0] value;
    logic [31:0] drops;
    logic [47:0] frames [$];
    logic [47:0] foreign [$];
    logic [7:0] ignored_offsets [$];
    int beats;

    if (!load_case("reset_base")) return;
    startup();

    // Reset value of every offset, and of the status copies once they have arrived
    repeat (STATUS_RING_CYCLES) @(negedge ring_clk);
    for (int offset = 0; offset < 256; offset++) begin
      ring_read(8'(offset), value);
    end
    ring_read(OFFSET_STATUS, value);
    if (value !== 32'h0) fail($sformatf("STATUS reads %08h after reset", value));
    ring_read(OFFSET_TIE_COUNT, value);
    if (value !== 32'h0) fail($sformatf("TIE_COUNT reads %08h after reset", value));
    ring_read(OFFSET_OVERSHOOT_COUNT, value);
    if (value !== 32'h0) fail($sformatf("OVERSHOOT_COUNT reads %08h after reset", value));
    ring_read(OFFSET_FEEDBACK_DROPS, value);
    if (value !== 32'h0) fail($sformatf("FEEDBACK_DROPS reads %08h after reset", value));

    // Read-only and empty offsets ignore writes
    ignored_offsets = '{OFFSET_ID, OFFSET_TIE_COUNT, OFFSET_OVERSHOOT_COUNT, OFFSET_FEEDBACK_DROPS, 8'h06, 8'h07,
                        8'h0C, 8'h0F, 8'h40, 8'h80, 8'hFF};
    foreach (ignored_offsets[i]) begin
      ring_write(ignored_offsets[i], 32'hFFFF_FFFF);
      ring_read(ignored_offsets[i], value);
    end

    // Every writable register: all ones, a pattern, then its reset value
    for (int offset = 1; offset < 8'h40; offset++) begin
      if (register_write_mask(8'(offset)) == 0) continue;
      ring_write(8'(offset), 32'hFFFF_FFFF);
      ring_read(8'(offset), value);
      ring_write(8'(offset), 32'hA5C3_5A3C ^ (32'(offset) * 32'h0101_0101));
      ring_read(8'(offset), value);
      ring_write(8'(offset), register_reset_value(8'(offset)));
    end
    ring_write(OFFSET_SESSION_RESTART, 32'hFFFF);
    ring_read(OFFSET_SESSION_RESTART, value);
    settle();

    // Frames for other blocks pass unchanged, back to back
    foreign = '{48'h0000_0000_0000, 48'h83FF_DEAD_BEEF, 48'h0500_1234_5678, 48'hC500_FFFF_FFFF,
                48'h3FFF_0000_0001, 48'hBFFF_8000_0000, 48'h1400_0000_0000, 48'h8001_0000_0002,
                48'h03FF_FFFF_FFFF, 48'h7500_0000_0000};
    ring_burst(foreign);

    // Case configuration and one checked pass
    configure();
    start_pass();
    run_traffic();
    end_pass();

    // A restart and two writes inside one transfer; only the second CONTROL value may reach the main domain
    frames = '{{1'b1, 1'b0, RING_PAGE, OFFSET_SESSION_RESTART, 32'h0000_FFFF},
               {1'b1, 1'b0, RING_PAGE, OFFSET_CONTROL, 32'h0},
               {1'b1, 1'b0, RING_PAGE, OFFSET_CONTROL, model_control}};
    ring_burst(frames);
    ring_read(OFFSET_CONTROL, value);
    settle();
    start_pass();
    run_traffic();
    end_pass();

    // Feedback overflow: 64 beats on consecutive cycles into bank 0, which serves at most one every two cycles
    repeat (STATUS_RING_CYCLES) @(negedge ring_clk);
    @(negedge clk);
    beats = 0;
    for (int session = 0; session < SESSIONS && beats < 64; session++) begin
      for (int row = 0; row < 34 && beats < 64; row++) begin
        if ((model_stats_base[session] + 32'(row)) % 2 == 0) begin
          feedback_queue.push_back({20'h00100, 8'(row), 4'(session)});
          beats++;
        end
      end
    end
    repeat (100) @(negedge clk);
    repeat (STATUS_RING_CYCLES) @(negedge ring_clk);
    // Bank 0 takes a read and a write for every beat, so at most 32 beats leave the queue during the
    // burst and at most four more wait between the queue and the bank, which leaves at least 12 dropped.
    ring_read(OFFSET_FEEDBACK_DROPS, drops);
    if (drops[15:0] < 16'd12 || drops[15:0] > 16'd48) begin
      fail($sformatf("FEEDBACK_DROPS reads %0d after 64 beats into a 16-entry queue, expected 12 to 48", drops[15:0]));
    end
    ring_read(OFFSET_STATUS, value);
    if (value !== 32'h1) fail($sformatf("STATUS reads %08h after dropped feedback, expected 00000001", value));

    // Write-one-to-clear
    ring_write(OFFSET_STATUS, 32'h0);
    ring_read(OFFSET_STATUS, value);
    if (value !== 32'h1) fail($sformatf("STATUS reads %08h after writing zero, expected 00000001", value));
    ring_write(OFFSET_STATUS, 32'hFFFF_FFFE);
    ring_read(OFFSET_STATUS, value);
    if (value !== 32'h1) fail($sformatf("STATUS reads %08h after writing ones to other bits, expected 00000001", value));
    ring_write(OFFSET_STATUS, 32'h1);
    ring_read(OFFSET_STATUS, value);
    if (value !== 32'h0) fail($sformatf("STATUS reads %08h after writing one to clear, expected 00000000", value));

    expected_overflow = 1'b0;
    drops_low = int'(drops[15:0]);
    drops_high = int'(drops[15:0]);
    check_status_registers();
  endtask

  // Main sequence

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    gate_monitor = $test$plusargs("gate_monitor");
    ring_model_reset();
    fork
      run_main_clock();
      run_ring_clock();
      send_feedback();
    join_none

    case (test_name)
      "workload": test_workload();
      "idle_wake": test_idle_wake();
      "slice_switch": test_slice_switch();
      "palette": test_palette();
      "feedback_burst": test_feedback_burst();
      "feedback_phase": test_case("feedback_phase");
      "rows_1080p": test_case("rows_1080p");
      "rows_4k": test_case("rows_4k");
      "row_end": test_case("row_end");
      "backpressure": test_backpressure();
      "reset_main": test_reset_main();
      "reset_ring": test_reset_ring();
      "ring_regs": test_ring_regs();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    check_gate_test_enable();
    $display("RUN %s: %0d cycles, %0.1f ns", test_name, cycle, $realtime);
    run_complete = 1'b1;
    $finish;
  end

  initial begin : watchdog
    #600us;
    fail($sformatf("watchdog: run %s still going at %0.0f ns", test_name, $realtime));
    $finish;
  end

  final begin
    if (!run_complete && failure_count == 0) begin
      fail("run ended before its checks were done");
    end
    if (failure_count == 0) begin
      $display("BENCH PASS");
    end else begin
      for (int i = 0; i < failure_count && i < MAX_REPORTED; i++) begin
        $error("%s", failure_messages[i]);
      end
      if (failure_count > MAX_REPORTED) begin
        $display("%0d further failures not listed", failure_count - MAX_REPORTED);
      end
      $display("BENCH FAIL %s", failure_messages[0]);
    end
  end

endmodule
