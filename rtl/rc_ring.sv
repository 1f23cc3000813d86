// Register ring node, ring registers and both clock-domain crossings

module rc_ring
  import rc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        ring_clk,
  input  logic        ring_reset,

  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  output config_t     configuration,
  output logic        image_valid,
  output logic        image_apply,
  input  logic        block_boundary,
  output logic        restart_valid,
  output logic [15:0] restart_mask,

  input  logic [15:0] tie_count,
  input  logic [15:0] feedback_drops,
  input  logic        feedback_overflow_event,
  input  logic        overshoot_level
);

  logic        access_write;
  logic [7:0]  access_offset;
  logic [31:0] access_data;
  logic [31:0] read_data;
  config_t     registers;
  logic        registers_written;
  logic        snapshot_take;
  config_t     snapshot;
  logic        config_request;
  logic        config_acknowledge;
  logic        image_request;
  logic        image_acknowledge;
  logic        status_request;
  status_t     status_data;
  logic        status_acknowledge;

  // Ring domain
  rc_ring_node u_node (
    .ring_clk       (ring_clk),
    .ring_reset     (ring_reset),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .access_write   (access_write),
    .access_offset  (access_offset),
    .access_data    (access_data),
    .read_data      (read_data)
  );

  rc_ring_registers u_registers (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .access_write       (access_write),
    .access_offset      (access_offset),
    .access_data        (access_data),
    .read_data          (read_data),
    .registers          (registers),
    .registers_written  (registers_written),
    .snapshot_take      (snapshot_take),
    .status_request     (status_request),
    .status_data        (status_data),
    .status_acknowledge (status_acknowledge),
    .overshoot_level    (overshoot_level)
  );

  rc_config_sender u_config_sender (
    .ring_clk           (ring_clk),
    .ring_reset         (ring_reset),
    .registers          (registers),
    .registers_written  (registers_written),
    .snapshot_take      (snapshot_take),
    .snapshot           (snapshot),
    .config_request     (config_request),
    .config_acknowledge (config_acknowledge),
    .image_request      (image_request),
    .image_acknowledge  (image_acknowledge)
  );

  // Main domain
  rc_config_receiver u_config_receiver (
    .clk                (clk),
    .reset              (reset),
    .snapshot           (snapshot),
    .config_request     (config_request),
    .config_acknowledge (config_acknowledge),
    .image_request      (image_request),
    .image_acknowledge  (image_acknowledge),
    .block_boundary     (block_boundary),
    .image_valid        (image_valid),
    .image_apply        (image_apply),
    .configuration      (configuration),
    .restart_valid      (restart_valid),
    .restart_mask       (restart_mask)
  );

  rc_status_sender u_status_sender (
    .clk                     (clk),
    .reset                   (reset),
    .tie_count               (tie_count),
    .feedback_drops          (feedback_drops),
    .feedback_overflow_event (feedback_overflow_event),
    .status_request          (status_request),
    .status_data             (status_data),
    .status_acknowledge      (status_acknowledge)
  );

endmodule
