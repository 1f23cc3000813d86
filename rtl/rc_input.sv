// Pixel port and input buffer
//
// Pixel beats go from the port registers into a 64-beat FIFO held in two
// register files, and leave it at up to one beat a cycle as the beat
// stream that the hasher, palette and transform share. The position of
// each block is worked out as its first beat is written and kept in a
// four-entry queue, so that a block's first beat is read only once its row
// data, output room and configuration allow it.

module rc_input
  import rc_pkg::*;
(
  input  logic          clk,
  input  logic          reset,

  input  logic          pix_valid,
  output logic          pix_ready,
  input  logic [127:0]  pix_data,

  input  logic          image_valid,
  input  logic          image_apply,
  input  logic          row_ready,
  input  logic          output_room,

  output logic          beat_valid,
  output logic [119:0]  beat_data,
  output logic [3:0]    beat_index,
  output block_info_t   beat_info,
  output logic          block_start,

  output logic          input_busy,
  output logic          block_boundary
);

  logic          port_valid;
  logic [127:0]  port_data;
  logic          ready;

  logic [5:0]    write_pointer;
  logic [5:0]    read_pointer;
  logic [5:0]    read_pointer_next;
  logic [6:0]    readable;
  logic [6:0]    remaining;
  logic [6:0]    readable_next;
  logic          first_write;

  logic [8:0]    next_column;
  logic [15:0][8:0] row_count;
  logic [3:0]    port_session;
  logic          port_frame_first;
  logic          port_row_last;
  logic [8:0]    port_block_row;
  block_info_t   port_info;

  block_info_t   queued_info [4];
  logic [3:0]    queued_column0;
  block_info_t   current_info;
  logic          head_column0;

  logic          start_pending;
  logic          start_fire;
  logic          start_next;
  logic          active;
  logic          active_next;
  logic          read_fire;
  logic          last_read;

  logic          stage1_valid;
  logic [3:0]    stage1_index;
  logic          stage2_valid;
  logic [3:0]    stage2_index;

  logic [63:0]   buffer_low_data;
  logic [63:0]   buffer_high_data;

  // Port registers
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= pix_valid & ready;
    end
  end

  always_ff @(posedge clk) begin
    if (pix_valid & ready) begin
      port_data <= pix_data;
    end
  end

  // The reset arrives asynchronously, so ready falls at once and not at
  // the next edge, where a beat could still be taken.
  assign pix_ready = ready & ~reset;

  // Buffer occupancy
  // The ready register cannot see the beat taken on the current edge, so
  // it falls while a taken beat could fill the last free slot.
  assign remaining = readable - {6'd0, read_fire};
  assign readable_next = remaining + {6'd0, port_valid};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      readable <= '0;
      ready <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {5'd0, port_valid};
      read_pointer <= read_pointer_next;
      readable <= readable_next;
      ready <= image_valid & (readable_next + {6'd0, ready} <= 7'd63);
    end
  end

  // Block position
  assign first_write = port_valid & (write_pointer[3:0] == 4'd0);
  assign port_session = port_data[123:120];
  assign port_frame_first = port_data[124];
  assign port_row_last = port_data[127];
  assign port_block_row = port_frame_first ? 9'd0 : row_count[port_session];

  always_comb begin
    port_info.session = port_session;
    port_info.frame_first = port_frame_first;
    port_info.slice_first = port_data[125];
    port_info.slice_last = port_data[126];
    port_info.row_last = port_row_last;
    port_info.column = next_column;
    port_info.block_row = port_block_row;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      next_column <= '0;
      row_count <= '0;
    end else if (first_write) begin
      next_column <= port_row_last ? 9'd0 : next_column + 9'd1;
      row_count[port_session] <= port_block_row + {8'd0, port_row_last};
    end
  end

  // Block queue
  always_ff @(posedge clk) begin
    if (first_write) begin
      queued_info[write_pointer[5:4]] <= port_info;
      queued_column0[write_pointer[5:4]] <= (next_column == 9'd0);
    end
  end

  // Block start
  // The start is decided a cycle ahead, so that block_boundary can promise
  // that no block starts in the cycle an image is applied. When the head
  // block's first beat is still in the port register its column comes from
  // the write side.
  assign last_read = read_fire & (read_pointer[3:0] == 4'd15);
  assign active_next = (active & ~last_read) | start_fire;
  assign read_pointer_next = read_pointer + {5'd0, read_fire};
  assign head_column0 = (remaining == 7'd0) ? (next_column == 9'd0) : queued_column0[read_pointer_next[5:4]];

  assign start_fire = start_pending & ~image_apply;
  assign read_fire = start_fire | (active & (readable != 7'd0));

  always_comb begin
    if (start_pending) begin
      start_next = image_apply;
    end else begin
      start_next = ~active_next & (readable_next != 7'd0) & (row_ready | ~head_column0) & output_room;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start_pending <= 1'b0;
      active <= 1'b0;
      block_boundary <= 1'b1;
    end else begin
      start_pending <= start_next;
      active <= active_next;
      block_boundary <= ~active_next & ~start_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start_fire) begin
      current_info <= queued_info[read_pointer[5:4]];
    end
  end

  // Input buffer
  rc_regfile_64x64 u_buffer_low (
    .clk           (clk),
    .reset         (reset),
    .write_enable  (port_valid),
    .write_address (write_pointer),
    .write_data    (port_data[63:0]),
    .read_enable   (read_fire),
    .read_address  (read_pointer),
    .read_data     (buffer_low_data)
  );

  rc_regfile_64x64 u_buffer_high (
    .clk           (clk),
    .reset         (reset),
    .write_enable  (port_valid),
    .write_address (write_pointer),
    .write_data    (port_data[127:64]),
    .read_enable   (read_fire),
    .read_address  (read_pointer),
    .read_data     (buffer_high_data)
  );

  // Beat stream, aligned with the buffer read latency
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      beat_valid <= 1'b0;
      block_start <= 1'b0;
    end else begin
      stage1_valid <= read_fire;
      stage2_valid <= stage1_valid;
      beat_valid <= stage2_valid;
      block_start <= stage2_valid & (stage2_index == 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    stage1_index <= read_pointer[3:0];
    stage2_index <= stage1_index;
    beat_index <= stage2_index;
  end

  always_ff @(posedge clk) begin
    if (stage2_valid & (stage2_index == 4'd0)) begin
      beat_info <= current_info;
    end
  end

  assign beat_data = {buffer_high_data[55:0], buffer_low_data};

  // Wake-up for the units behind the beat stream
  // A block that waits for beats, room or row data does not count, so
  // the units stay gated during a stall and wake two cycles before a beat.
  always_ff @(posedge clk) begin
    if (reset) begin
      input_busy <= 1'b0;
    end else begin
      input_busy <= read_fire | stage1_valid | stage2_valid | beat_valid;
    end
  end

endmodule
