// Main side of the configuration crossing
//
// After a main reset the receiver waits until the ring side's image
// acknowledge is seen low and 48 cycles have passed, raises its image
// request, and takes no transfer before that request is acknowledged. A
// transfer is applied whole between two blocks, and only then acknowledged.

module rc_config_receiver
  import rc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  config_t     snapshot,
  input  logic        config_request,
  output logic        config_acknowledge,
  output logic        image_request,
  input  logic        image_acknowledge,
  input  logic        block_boundary,
  output logic        image_valid,
  output logic        image_apply,
  output config_t     configuration,
  output logic        restart_valid,
  output logic [15:0] restart_mask
);

  logic       config_request_sync;
  logic       image_acknowledge_sync;
  logic [5:0] settle_count;
  logic       granted;
  logic       receive_ready;
  logic       crossing_settled;

  // Crossing receivers
  rc_sync u_request_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (config_request),
    .data_out (config_request_sync)
  );

  rc_sync u_image_acknowledge_sync (
    .clk      (clk),
    .reset    (reset),
    .data_in  (image_acknowledge),
    .data_out (image_acknowledge_sync)
  );

  // Settling time after reset
  // 48 cycles are more than four ring_clk periods, so by then the ring side
  // has seen our request low and any old acknowledge has fallen.
  always_ff @(posedge clk) begin
    if (reset) begin
      settle_count <= '0;
    end else if (~crossing_settled) begin
      settle_count <= settle_count + 6'd1;
    end
  end

  assign crossing_settled = (settle_count == 6'd48);

  // Image request
  always_ff @(posedge clk) begin
    if (reset) begin
      image_request <= 1'b0;
      granted <= 1'b0;
    end else begin
      if (image_request & image_acknowledge_sync) begin
        image_request <= 1'b0;
        granted <= 1'b1;
      end else if (crossing_settled & ~granted & ~image_acknowledge_sync) begin
        image_request <= 1'b1;
      end
    end
  end

  // Apply between blocks
  assign image_apply = receive_ready & block_boundary;

  always_ff @(posedge clk) begin
    if (reset) begin
      receive_ready <= 1'b0;
      config_acknowledge <= 1'b0;
      image_valid <= 1'b0;
      restart_valid <= 1'b0;
    end else begin
      receive_ready <= granted & config_request_sync & ~config_acknowledge & ~image_apply;
      if (image_apply) begin
        config_acknowledge <= 1'b1;
      end else if (~config_request_sync) begin
        config_acknowledge <= 1'b0;
      end
      image_valid <= image_valid | image_apply;
      restart_valid <= image_apply;
    end
  end

  // Image registers
  // The snapshot is stable while the request is high, and the ring side
  // changes it no sooner than a ring_clk period after the request falls,
  // which is longer than our synchronizer and decision take.
  always_ff @(posedge clk) begin
    if (image_apply) begin
      configuration <= snapshot;
      restart_mask <= image_valid ? snapshot.restart : '1;
    end
  end

endmodule
