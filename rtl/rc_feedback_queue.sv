// Bits feedback port register and its 16-entry queue

module rc_feedback_queue (
  input  logic            clk,
  input  logic            reset,
  input  logic [15:0][8:0] stats_base,
  input  logic            bits_valid,
  input  logic [31:0]     bits_data,
  output logic            head_valid,
  output logic [3:0]      head_session,
  output logic [8:0]      head_entry,
  output logic [19:0]     head_actual,
  input  logic            head_take,
  output logic [15:0]     feedback_drops,
  output logic            feedback_overflow_event,
  output logic            active
);

  logic              port_valid;
  logic [31:0]       port_data;
  logic              lookup_valid;
  logic [8:0]        lookup_base;
  logic [7:0]        lookup_row;
  logic [3:0]        lookup_session;
  logic [19:0]       lookup_actual;
  logic [8:0]        lookup_entry;
  logic [15:0][32:0] entries;
  logic [4:0]       write_pointer;
  logic [4:0]       read_pointer;
  logic             full;
  logic             push;
  logic             drop;

  // Port register on the ungated root, taking every beat
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= bits_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (bits_valid) begin
      port_data <= bits_data;
    end
  end

  // Entry number
  // Each beat is stored with its row-statistics entry number, so that the
  // lookup of STATS_BASE is not in series with the queue read. The base is
  // selected a cycle before the add, so the queue write follows only the
  // add.
  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (port_valid) begin
      lookup_base <= stats_base[port_data[3:0]];
      lookup_row <= port_data[11:4];
      lookup_session <= port_data[3:0];
      lookup_actual <= port_data[31:12];
    end
  end

  assign lookup_entry = lookup_base + {1'b0, lookup_row};

  // Queue
  assign full = (write_pointer[3:0] == read_pointer[3:0]) & (write_pointer[4] != read_pointer[4]);
  assign push = lookup_valid & ~full;
  assign drop = lookup_valid & full;
  assign head_valid = (write_pointer != read_pointer);
  assign {head_actual, head_session, head_entry} = entries[read_pointer[3:0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + {4'd0, push};
      read_pointer <= read_pointer + {4'd0, head_take};
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer[3:0]] <= {lookup_actual, lookup_session, lookup_entry};
    end
  end

  // Beat on its way to the rate controller
  assign active = port_valid | lookup_valid | head_valid;

  // Drops
  always_ff @(posedge clk) begin
    if (reset) begin
      feedback_drops <= '0;
      feedback_overflow_event <= 1'b0;
    end else begin
      feedback_drops <= feedback_drops + {15'd0, drop};
      feedback_overflow_event <= drop;
    end
  end

endmodule
