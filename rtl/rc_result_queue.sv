// Small in-order queue for per-block results that arrive ahead of their use

module rc_result_queue #(
  parameter type ENTRY = logic,
  parameter int  DEPTH = 2
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              push,
  input  ENTRY              push_data,
  input  logic              pop,
  output ENTRY              head,
  output logic              filled
);

  localparam int POINTER_BITS = DEPTH > 2 ? 2 : 1;

  ENTRY [DEPTH-1:0]            entry;
  logic [POINTER_BITS-1:0]     write_pointer;
  logic [POINTER_BITS-1:0]     read_pointer;
  logic [2:0]                  count;

  function automatic logic [POINTER_BITS-1:0] following(input logic [POINTER_BITS-1:0] pointer);
    following = pointer == POINTER_BITS'(DEPTH - 1) ? '0 : pointer + 1'b1;
  endfunction

  assign head = entry[read_pointer];
  assign filled = count != 3'd0;

  always_ff @(posedge clk) begin
    if (push) begin
      entry[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= following(write_pointer);
      end
      if (pop) begin
        read_pointer <= following(read_pointer);
      end
      count <= count + 3'(push) - 3'(pop);
    end
  end

endmodule
