// Single-port 256x64 SRAM with registered request and read data

module rc_sram_256x64 (
  input  logic        clk,
  input  logic        reset,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  output logic        active
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic        read_pending_q;
  logic [63:0] macro_data;

  // Request registers
  always_ff @(posedge clk) begin
    if (reset) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q <= enable & write_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      address_q <= address;
    end
  end

  always_ff @(posedge clk) begin
    if (enable & write_enable) begin
      write_data_q <= write_data;
    end
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
  );

  // Read data register
  // It loads only after a read, so a word stays on read_data until the
  // next read and callers can sample it any time after the third cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending_q <= 1'b0;
    end else begin
      read_pending_q <= enable_q & ~write_q;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending_q) begin
      read_data <= macro_data;
    end
  end

  // Request in flight
  assign active = enable_q | read_pending_q;

endmodule
