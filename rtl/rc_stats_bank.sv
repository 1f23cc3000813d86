// One row-statistics bank: access order, feedback read-modify-write

module rc_stats_bank (
  input  logic               clk,
  input  logic               reset,

  input  logic               start_request,
  input  logic [7:0]         start_address,
  output logic               start_here,

  input  logic               end_request,
  input  logic [7:0]         end_address,
  input  logic [19:0]        end_estimate,
  output logic               end_here,

  input  logic               feedback_valid,
  input  logic [3:0]         feedback_session,
  input  logic [7:0]         feedback_address,
  input  logic [19:0]        feedback_actual,
  output logic               read_here,

  output logic [63:0]        read_data,
  output logic               correction_valid,
  output logic [3:0]         correction_session,
  output logic signed [21:0] correction,
  output logic               active
);

  localparam int DEPTH = 3;

  // Feedback reads in flight
  logic        s1_valid;
  logic [7:0]  s1_address;
  logic [3:0]  s1_session;
  logic [19:0] s1_actual;
  logic        s2_valid;
  logic [7:0]  s2_address;
  logic [3:0]  s2_session;
  logic [19:0] s2_actual;
  logic        s2_forward;
  logic [19:0] s2_forward_estimate;
  logic        s3_valid;
  logic [7:0]  s3_address;
  logic [3:0]  s3_session;
  logic [19:0] s3_actual;
  logic        s3_forward;
  logic [19:0] s3_forward_estimate;
  logic [19:0] s3_estimate;
  logic        returned_valid;
  logic [3:0]  returned_session;
  logic [19:0] returned_actual;
  logic [19:0] returned_estimate;

  // Returned words waiting for their write
  logic [DEPTH-1:0]       wait_live;
  logic [DEPTH-1:0][7:0]  wait_address;
  logic [DEPTH-1:0][39:0] wait_word;
  logic [1:0]             wait_count;
  logic [DEPTH-1:0]       live_kept;
  logic [DEPTH-1:0]       live_next;
  logic [DEPTH-1:0][7:0]  address_next;
  logic [DEPTH-1:0][39:0] word_next;
  logic [1:0]             count_next;

  logic       start_blocked;
  logic [2:0] in_flight;
  logic       write_here;
  logic       wait_pop;
  logic       enable;
  logic       write;
  logic [7:0] address;
  logic [63:0] write_data;
  logic        sram_active;

  // Slot order
  // A row-start read waits while a feedback to the same word is between
  // its read and its write, so that it reads the finished word. It is
  // checked a cycle ahead and then takes the slot outright, and no new
  // feedback read starts meanwhile, which keeps the check off the slot
  // logic.
  always_comb begin
    start_blocked = (s1_valid & (s1_address == start_address))
                  | (s2_valid & (s2_address == start_address))
                  | (s3_valid & (s3_address == start_address));
    for (int i = 0; i < DEPTH; i++) begin
      start_blocked = start_blocked | (wait_live[i] & (wait_address[i] == start_address));
    end
  end

  assign in_flight = {2'd0, s1_valid} + {2'd0, s2_valid} + {2'd0, s3_valid} + {1'b0, wait_count};
  always_ff @(posedge clk) begin
    if (reset) begin
      start_here <= 1'b0;
    end else begin
      start_here <= start_request & ~start_here & ~start_blocked;
    end
  end

  assign end_here = end_request & ~start_here;
  assign write_here = wait_live[0] & ~start_here & ~end_here;
  assign read_here = feedback_valid & ~start_request & ~end_here & ~wait_live[0] & (in_flight < 3'd3);
  assign wait_pop = (wait_count != 2'd0) & (write_here | ~wait_live[0]);

  // Feedback read stages
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s1_valid <= read_here;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
    end
  end

  // A row-end write that a read in flight cannot see is forwarded to it
  always_ff @(posedge clk) begin
    s1_address <= feedback_address;
    s1_session <= feedback_session;
    s1_actual <= feedback_actual;
    s2_address <= s1_address;
    s2_session <= s1_session;
    s2_actual <= s1_actual;
    s3_address <= s2_address;
    s3_session <= s2_session;
    s3_actual <= s2_actual;

    s2_forward <= end_here & (end_address == s1_address);
    s2_forward_estimate <= end_estimate;

    if (end_here & (end_address == s2_address)) begin
      s3_forward <= 1'b1;
      s3_forward_estimate <= end_estimate;
    end else begin
      s3_forward <= s2_forward;
      s3_forward_estimate <= s2_forward_estimate;
    end
  end

  always_comb begin
    if (s3_forward) begin
      s3_estimate = s3_forward_estimate;
    end else if (end_here & (end_address == s3_address)) begin
      s3_estimate = end_estimate;
    end else begin
      s3_estimate = read_data[19:0];
    end
  end

  // Waiting writes
  // A row-end write to a waiting word comes after that feedback in the
  // bank order, so the feedback write is dropped rather than let it
  // restore the old estimate.
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      live_kept[i] = wait_live[i] & ~(end_here & (wait_address[i] == end_address));
    end

    live_next = live_kept;
    address_next = wait_address;
    word_next = wait_word;
    count_next = wait_count;
    if (wait_pop) begin
      for (int i = 0; i < DEPTH - 1; i++) begin
        live_next[i] = live_kept[i + 1];
        address_next[i] = wait_address[i + 1];
        word_next[i] = wait_word[i + 1];
      end
      live_next[DEPTH - 1] = 1'b0;
      count_next = wait_count - 2'd1;
    end

    if (s3_valid) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (count_next == 2'(i)) begin
          live_next[i] = 1'b1;
          address_next[i] = s3_address;
          word_next[i] = {s3_actual, s3_estimate};
        end
      end
      count_next = count_next + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_live <= '0;
      wait_count <= '0;
    end else begin
      wait_live <= live_next;
      wait_count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    wait_address <= address_next;
    wait_word <= word_next;
  end

  // Correction to the session's fullness, one stage after the word
  // returns because the estimate comes late through the forwarding mux
  always_ff @(posedge clk) begin
    if (reset) begin
      returned_valid <= 1'b0;
      correction_valid <= 1'b0;
    end else begin
      returned_valid <= s3_valid;
      correction_valid <= returned_valid;
    end
  end

  always_ff @(posedge clk) begin
    returned_session <= s3_session;
    returned_actual <= s3_actual;
    returned_estimate <= s3_estimate;
    correction_session <= returned_session;
    correction <= $signed({2'b00, returned_actual}) - $signed({2'b00, returned_estimate});
  end

  // Bank request
  assign enable = start_here | end_here | write_here | read_here;
  assign write = end_here | write_here;

  always_comb begin
    if (start_here) begin
      address = start_address;
    end else if (end_here) begin
      address = end_address;
    end else if (write_here) begin
      address = wait_address[0];
    end else begin
      address = feedback_address;
    end
    if (end_here) begin
      write_data = {44'd0, end_estimate};
    end else begin
      write_data = {24'd0, wait_word[0]};
    end
  end

  rc_sram_256x64 u_sram (
    .clk          (clk),
    .reset        (reset),
    .enable       (enable),
    .write_enable (write),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data),
    .active       (sram_active)
  );

  // Work in flight
  assign active = start_here | s1_valid | s2_valid | s3_valid | (wait_count != 2'd0) | returned_valid | correction_valid | sram_active;

endmodule
