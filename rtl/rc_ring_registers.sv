// Ring register map, status copies and the overshoot counter
//
// The writable registers are kept as one configuration image in the ring
// domain, with SESSION_RESTART collecting its bits until a snapshot takes
// them. Status arrives from the main domain as whole words on a four-phase
// handshake, and the overshoot level is counted on its synchronized rising
// edge.

module rc_ring_registers
  import rc_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,

  input  logic        access_write,
  input  logic [7:0]  access_offset,
  input  logic [31:0] access_data,
  output logic [31:0] read_data,

  output config_t     registers,
  output logic        registers_written,
  input  logic        snapshot_take,

  input  logic        status_request,
  input  status_t     status_data,
  output logic        status_acknowledge,

  input  logic        overshoot_level
);

  logic              status_request_sync;
  logic              overshoot_sync;
  logic              overshoot_previous;
  logic              overshoot_edge;
  logic [15:0]       overshoot_count;
  logic [15:0]       tie_copy;
  logic [15:0]       drops_copy;
  logic              feedback_overflow;
  logic              status_capture;
  logic [1:0]        status_clear;
  logic              write_control;
  logic              write_limits;
  logic              write_threshold;
  logic              write_activity;
  logic              write_restart;
  logic              write_status;
  logic              write_target;
  logic              write_budget;
  logic              write_base;
  logic [3:0]        session;
  logic [SESSIONS-1:0] restart_next;
  logic                skip_enable;
  logic                palette_enable;
  logic [5:0]          qp_min;
  logic [5:0]          qp_max;
  logic [5:0]          initial_qp;
  logic [15:0]         fullness_threshold;
  logic [15:0]         activity_low;
  logic [15:0]         activity_high;
  logic [SESSIONS-1:0] restart;
  logic [SESSIONS-1:0][11:0] target;
  logic [SESSIONS-1:0][19:0] slice_budget;
  logic [SESSIONS-1:0][8:0]  stats_base;

  // Write decode
  assign session = access_offset[3:0];
  assign write_control = access_write & (access_offset == 8'h01);
  assign write_limits = access_write & (access_offset == 8'h02);
  assign write_threshold = access_write & (access_offset == 8'h03);
  assign write_activity = access_write & (access_offset == 8'h04);
  assign write_restart = access_write & (access_offset == 8'h05);
  assign write_status = access_write & (access_offset == 8'h08);
  assign write_target = access_write & (access_offset[7:4] == 4'h1);
  assign write_budget = access_write & (access_offset[7:4] == 4'h2);
  assign write_base = access_write & (access_offset[7:4] == 4'h3);

  assign registers_written = write_control | write_limits | write_threshold | write_activity | write_restart | write_target | write_budget | write_base;

  // Restart bits wait here until a snapshot carries them
  assign restart_next = (snapshot_take ? '0 : restart) | (write_restart ? access_data[SESSIONS-1:0] : '0);

  // Writable registers
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      skip_enable <= 1'b1;
      palette_enable <= 1'b1;
      qp_min <= 6'd0;
      qp_max <= 6'd51;
      initial_qp <= 6'd32;
      fullness_threshold <= 16'd4096;
      activity_low <= 16'd256;
      activity_high <= 16'd4096;
      restart <= '0;
    end else begin
      restart <= restart_next;
      if (write_control) begin
        skip_enable <= access_data[0];
        palette_enable <= access_data[1];
      end
      if (write_limits) begin
        qp_min <= access_data[5:0];
        qp_max <= access_data[13:8];
        initial_qp <= access_data[21:16];
      end
      if (write_threshold) begin
        fullness_threshold <= access_data[15:0];
      end
      if (write_activity) begin
        activity_low <= access_data[15:0];
        activity_high <= access_data[31:16];
      end
    end
  end

  // Per-session registers
  always_ff @(posedge ring_clk) begin
    for (int s = 0; s < SESSIONS; s++) begin
      if (ring_reset) begin
        target[s] <= 12'd256;
        slice_budget[s] <= 20'd61440;
        stats_base[s] <= 9'(17 * s);
      end else if (access_offset[3:0] == 4'(s)) begin
        if (write_target) begin
          target[s] <= access_data[11:0];
        end
        if (write_budget) begin
          slice_budget[s] <= access_data[19:0];
        end
        if (write_base) begin
          stats_base[s] <= access_data[8:0];
        end
      end
    end
  end

  // Image as the snapshot takes it
  always_comb begin
    registers.skip_enable = skip_enable;
    registers.palette_enable = palette_enable;
    registers.qp_min = qp_min;
    registers.qp_max = qp_max;
    registers.initial_qp = initial_qp;
    registers.fullness_threshold = fullness_threshold;
    registers.activity_low = activity_low;
    registers.activity_high = activity_high;
    registers.restart = restart;
    registers.target = target;
    registers.slice_budget = slice_budget;
    registers.stats_base = stats_base;
  end

  // Status receiver
  rc_sync u_status_request_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .data_in  (status_request),
    .data_out (status_request_sync)
  );

  assign status_capture = status_request_sync & ~status_acknowledge;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status_acknowledge <= 1'b0;
    end else begin
      status_acknowledge <= status_request_sync;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      tie_copy <= '0;
      drops_copy <= '0;
    end else if (status_capture) begin
      tie_copy <= status_data.tie_count;
      drops_copy <= status_data.feedback_drops;
    end
  end

  // STATUS, write one to clear
  // Bit 1 is reserved and reads zero, but its clear strobe is decoded like
  // bit 0 so that a later sticky bit needs no new decode.
  assign status_clear = write_status ? access_data[1:0] : 2'b00;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      feedback_overflow <= 1'b0;
    end else begin
      feedback_overflow <= (status_capture & status_data.feedback_overflow) | (feedback_overflow & ~status_clear[0]);
    end
  end

  // Overshoot count
  // Both flops come out of reset high, so a level that is already high when
  // the ring reset ends gives no edge.
  rc_sync #(
    .RESET_VALUE (1'b1)
  ) u_overshoot_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .data_in  (overshoot_level),
    .data_out (overshoot_sync)
  );

  assign overshoot_edge = overshoot_sync & ~overshoot_previous;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      overshoot_previous <= 1'b1;
      overshoot_count <= '0;
    end else begin
      overshoot_previous <= overshoot_sync;
      overshoot_count <= overshoot_count + {15'd0, overshoot_edge};
    end
  end

  // Read data
  always_comb begin
    read_data = '0;
    case (access_offset[7:4])
      4'h0: begin
        case (access_offset[3:0])
          4'h0: read_data = RING_ID;
          4'h1: read_data = {30'd0, palette_enable, skip_enable};
          4'h2: read_data = {10'd0, initial_qp, 2'd0, qp_max, 2'd0, qp_min};
          4'h3: read_data = {16'd0, fullness_threshold};
          4'h4: read_data = {activity_high, activity_low};
          4'h8: read_data = {31'd0, feedback_overflow};
          4'h9: read_data = {16'd0, tie_copy};
          4'hA: read_data = {16'd0, overshoot_count};
          4'hB: read_data = {16'd0, drops_copy};
          default: read_data = '0;
        endcase
      end
      4'h1: read_data = {20'd0, target[session]};
      4'h2: read_data = {12'd0, slice_budget[session]};
      4'h3: read_data = {23'd0, stats_base[session]};
      default: read_data = '0;
    endcase
  end

endmodule
