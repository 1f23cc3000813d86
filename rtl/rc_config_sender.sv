// Ring side of the configuration crossing
//
// A transfer takes a snapshot of the ring registers and raises the request,
// which stays high with the snapshot unchanged until the main side's
// acknowledge comes back. A transfer is owed after every register write,
// after a ring reset and for each image request from the main side; an
// image request also drops a transfer in flight, because the main side that
// asked has been reset and will never acknowledge it.

module rc_config_sender
  import rc_pkg::*;
(
  input  logic    ring_clk,
  input  logic    ring_reset,
  input  config_t registers,
  input  logic    registers_written,
  output logic    snapshot_take,
  output config_t snapshot,
  output logic    config_request,
  input  logic    config_acknowledge,
  input  logic    image_request,
  output logic    image_acknowledge
);

  logic config_acknowledge_sync;
  logic image_request_sync;
  logic image_request_new;
  logic image_owed;
  logic transfer_owed;

  // Crossing receivers
  // The acknowledge synchronizer comes out of reset high, so a transfer
  // starts only once the main side is seen idle, never on a stale low.
  rc_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .data_in  (config_acknowledge),
    .data_out (config_acknowledge_sync)
  );

  rc_sync u_image_request_sync (
    .clk      (ring_clk),
    .reset    (ring_reset),
    .data_in  (image_request),
    .data_out (image_request_sync)
  );

  // Transfer start
  assign image_request_new = image_request_sync & ~image_acknowledge & ~image_owed;
  assign snapshot_take = transfer_owed & ~config_request & ~config_acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      transfer_owed <= 1'b1;
      image_owed <= 1'b0;
      config_request <= 1'b0;
      image_acknowledge <= 1'b0;
    end else begin
      transfer_owed <= (transfer_owed & ~snapshot_take) | registers_written | image_request_new;
      image_owed <= (image_owed & ~snapshot_take) | image_request_new;

      if (snapshot_take) begin
        config_request <= 1'b1;
      end else if (config_acknowledge_sync | image_owed) begin
        config_request <= 1'b0;
      end

      if (snapshot_take & image_owed) begin
        image_acknowledge <= 1'b1;
      end else if (~image_request_sync) begin
        image_acknowledge <= 1'b0;
      end
    end
  end

  // Snapshot
  always_ff @(posedge ring_clk) begin
    if (snapshot_take) begin
      snapshot <= registers;
    end
  end

endmodule
