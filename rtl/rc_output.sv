// Decision and write-back outputs
//
// Decisions wait in a 64-word register-file FIFO, read ahead into a small
// prefetch buffer, and go straight to the output register when it and the
// FIFO are empty. Write-back words are put together from the block's
// position, hash and activity, and wait in an eight-word buffer. Each ready
// pin loads its output register directly, and output_room holds the input
// back while the blocks inside could not all leave their words here.

module rc_output
  import rc_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  input  logic        block_start,
  input  block_info_t beat_info,
  input  logic        hash_valid,
  input  logic [31:0] hash_value,
  input  logic        hash_match,
  input  logic        transform_valid,
  input  logic [15:0] activity,
  input  logic        decision_valid,
  input  logic [63:0] decision_data,

  output logic        dec_valid,
  input  logic        dec_ready,
  output logic [63:0] dec_data,

  output logic        wb_valid,
  input  logic        wb_ready,
  output logic [63:0] wb_data,

  output logic        output_room
);

  localparam int PREFETCH = 4;
  localparam int DECISION_ROOM = 64 + PREFETCH + 1;
  localparam int WRITEBACK_ROOM = 8 + 1;

  // Write-back assembly
  logic [3:0][14:0] info_entries;
  logic [2:0]       info_write;
  logic [2:0]       info_read;
  logic [3:0][32:0] hash_entries;
  logic [2:0]       hash_write;
  logic [2:0]       hash_read;
  logic [14:0]      info_head;
  logic [32:0]      hash_head;
  logic             word_valid;
  logic [63:0]      word;

  // Write-back buffer
  logic [7:0][63:0] wb_entries;
  logic [3:0]       wb_write;
  logic [3:0]       wb_read;
  logic             wb_load;
  logic             wb_pending;
  logic             wb_pop;
  logic [3:0]       wb_read_step;

  // Decision FIFO and prefetch
  logic [6:0]                  fifo_write;
  logic [6:0]                  fifo_read;
  logic                        fifo_empty;
  logic                        fifo_read_go;
  logic                        fifo_write_go;
  logic [63:0]                 fifo_data;
  logic [2:0]                  read_stage;
  logic [PREFETCH-1:0][63:0]   prefetch_entries;
  logic [2:0]                  prefetch_write;
  logic [2:0]                  prefetch_read;
  logic [2:0]                  prefetch_count;
  logic [2:0]                  prefetch_credit;
  logic                        prefetch_pending;
  logic                        prefetch_pop;
  logic [2:0]                  prefetch_read_step;
  logic                        dec_load;
  logic                        bypass;

  // Blocks inside
  logic       dec_taken;
  logic       wb_taken;
  logic [6:0] decision_inside;
  logic [6:0] decision_inside_next;
  logic [3:0] writeback_inside;
  logic [3:0] writeback_inside_next;

  // Block position and hash queues
  assign info_head = info_entries[info_read[1:0]];
  assign hash_head = hash_entries[hash_read[1:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      info_write <= '0;
      info_read <= '0;
      hash_write <= '0;
      hash_read <= '0;
    end else begin
      info_write <= info_write + {2'd0, block_start};
      hash_write <= hash_write + {2'd0, hash_valid};
      info_read <= info_read + {2'd0, transform_valid};
      hash_read <= hash_read + {2'd0, transform_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      info_entries[info_write[1:0]] <= {beat_info.column, beat_info.frame_first, beat_info.row_last, beat_info.session};
    end
    if (hash_valid) begin
      hash_entries[hash_write[1:0]] <= {~hash_match, hash_value};
    end
  end

  // Write-back word
  always_ff @(posedge clk) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= transform_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (transform_valid) begin
      word <= {info_head[14:4], hash_head[32], info_head[3:0], activity, hash_head[31:0]};
    end
  end

  // Write-back buffer
  always_ff @(posedge clk) begin
    if (word_valid) begin
      wb_entries[wb_write[2:0]] <= word;
    end
  end

  // Each ready pin reaches its output register through one gate, and
  // pointers step by a select between registered values.
  assign wb_pending = (wb_write != wb_read);
  assign wb_load = wb_ready | ~wb_valid;
  assign wb_pop = wb_load & wb_pending;
  assign wb_read_step = wb_read + 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      wb_write <= '0;
      wb_read <= '0;
      wb_valid <= 1'b0;
    end else begin
      wb_write <= wb_write + {3'd0, word_valid};
      if (wb_pop) begin
        wb_read <= wb_read_step;
      end
      if (wb_load) begin
        wb_valid <= wb_pending;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wb_pop) begin
      wb_data <= wb_entries[wb_read[2:0]];
    end
  end

  // Decision routing
  // A decision skips the FIFO only when the output register is empty and
  // nothing is queued or on its way out of the FIFO, which keeps the words
  // in block order and keeps dec_ready out of the FIFO write.
  assign dec_load = dec_ready | ~dec_valid;
  assign prefetch_count = prefetch_write - prefetch_read;
  assign prefetch_pending = (prefetch_count != 3'd0);
  assign prefetch_pop = dec_load & prefetch_pending;
  assign prefetch_read_step = prefetch_read + 3'd1;
  assign fifo_empty = (fifo_write == fifo_read);
  assign bypass = decision_valid & ~dec_valid & fifo_empty & (read_stage == 3'd0) & ~prefetch_pending;
  assign fifo_write_go = decision_valid & ~bypass;

  // Reads run ahead only as far as the prefetch buffer has room
  assign prefetch_credit = prefetch_count + {2'd0, read_stage[0]} + {2'd0, read_stage[1]} + {2'd0, read_stage[2]};
  assign fifo_read_go = ~fifo_empty & (prefetch_credit < 3'(PREFETCH));

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write <= '0;
      fifo_read <= '0;
      read_stage <= '0;
    end else begin
      fifo_write <= fifo_write + {6'd0, fifo_write_go};
      fifo_read <= fifo_read + {6'd0, fifo_read_go};
      read_stage <= {read_stage[1:0], fifo_read_go};
    end
  end

  rc_regfile_64x64 u_decision_fifo (
    .clk           (clk),
    .reset         (reset),
    .write_enable  (fifo_write_go),
    .write_address (fifo_write[5:0]),
    .write_data    (decision_data),
    .read_enable   (fifo_read_go),
    .read_address  (fifo_read[5:0]),
    .read_data     (fifo_data)
  );

  // Prefetch buffer
  always_ff @(posedge clk) begin
    if (reset) begin
      prefetch_write <= '0;
      prefetch_read <= '0;
    end else begin
      prefetch_write <= prefetch_write + {2'd0, read_stage[2]};
      if (prefetch_pop) begin
        prefetch_read <= prefetch_read_step;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_stage[2]) begin
      prefetch_entries[prefetch_write[1:0]] <= fifo_data;
    end
  end

  // Decision output register
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_valid <= 1'b0;
    end else if (dec_load) begin
      dec_valid <= prefetch_pending | bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (prefetch_pop) begin
      dec_data <= prefetch_entries[prefetch_read[1:0]];
    end else if (bypass) begin
      dec_data <= decision_data;
    end
  end

  // Room for one more block
  // Words that leave are counted a cycle late, from registered copies of
  // the transfers, so the ready pins stay off the counters.
  always_ff @(posedge clk) begin
    if (reset) begin
      dec_taken <= 1'b0;
      wb_taken <= 1'b0;
    end else begin
      dec_taken <= dec_valid & dec_ready;
      wb_taken <= wb_valid & wb_ready;
    end
  end

  assign decision_inside_next = decision_inside + {6'd0, block_start} - {6'd0, dec_taken};
  assign writeback_inside_next = writeback_inside + {3'd0, block_start} - {3'd0, wb_taken};

  always_ff @(posedge clk) begin
    if (reset) begin
      decision_inside <= '0;
      writeback_inside <= '0;
      output_room <= 1'b0;
    end else begin
      decision_inside <= decision_inside_next;
      writeback_inside <= writeback_inside_next;
      output_room <= (decision_inside_next < 7'(DECISION_ROOM)) & (writeback_inside_next < 4'(WRITEBACK_ROOM));
    end
  end

endmodule
