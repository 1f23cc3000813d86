// Behavioral model of the kit's 256x64 single-port SRAM macro
//
// A write stores the word, without OR-ing it into the old contents. Every
// enabled edge also reads, so a write cycle returns the word's old
// contents on rd_out. With ce_in low rd_out holds its value.

module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end
  end

endmodule
