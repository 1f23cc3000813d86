// Register ring node: serves frames in this block's range, passes the rest

module rc_ring_node
  import rc_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_reset,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,
  output logic        access_write,
  output logic [7:0]  access_offset,
  output logic [31:0] access_data,
  input  logic [31:0] read_data
);

  logic        frame_write;
  logic [13:0] frame_address;
  logic        in_range;
  logic [47:0] served_frame;

  // Frame decode
  assign frame_write = ring_in_data[47];
  assign frame_address = ring_in_data[45:32];
  assign in_range = ring_in_valid & ~ring_reset & (frame_address[13:8] == RING_BASE[13:8]);

  assign access_write = in_range & frame_write;
  assign access_offset = frame_address[7:0];
  assign access_data = ring_in_data[31:0];

  // Served frame
  assign served_frame = {frame_write, 1'b1, frame_address, frame_write ? ring_in_data[31:0] : read_data};

  // Output register
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (in_range) begin
      ring_out_data <= served_frame;
    end else begin
      ring_out_data <= ring_in_data;
    end
  end

endmodule
