// Two-port 64x64 register file with registered requests and read data

module rc_regfile_64x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  logic        write_q;
  logic [5:0]  write_address_q;
  logic [63:0] write_data_q;
  logic        read_q;
  logic [5:0]  read_address_q;
  logic        read_pending_q;
  logic [63:0] macro_data;

  // Request registers
  always_ff @(posedge clk) begin
    if (reset) begin
      write_q <= 1'b0;
      read_q <= 1'b0;
      read_pending_q <= 1'b0;
    end else begin
      write_q <= write_enable;
      read_q <= read_enable;
      read_pending_q <= read_q;
    end
  end

  always_ff @(posedge clk) begin
    if (write_enable) begin
      write_address_q <= write_address;
      write_data_q <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_address_q <= read_address;
    end
  end

  // Both ports run on one clock. A read of the word written on the same
  // edge returns the old word, so callers keep one cycle between them.
  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_q),
    .waddr_in  (write_address_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_q),
    .raddr_in  (read_address_q),
    .rdata_out (macro_data)
  );

  // Read data register, loaded only after a read
  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      read_data <= macro_data;
    end
  end

endmodule
