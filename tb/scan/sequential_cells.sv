// Two-state models of the kit's sequential cells for Verilator
//
// The kit's own models are UDP tables, which Verilator evaluates without nonblocking
// semantics, so data runs through several flip-flops of a chain on one clock edge. These
// update on the clock edge with nonblocking assignments instead. Only the _R names are
// written here, and the script makes the _L and _SL copies at run time.

// Flip-flops
module SDFHx1_ASAP7_75t_R (output reg QN, input D, input SE, input SI, input CLK);
  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx2_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  SDFHx1_ASAP7_75t_R base (.*);
endmodule

module SDFHx3_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  SDFHx1_ASAP7_75t_R base (.*);
endmodule

module SDFHx4_ASAP7_75t_R (output QN, input D, input SE, input SI, input CLK);
  SDFHx1_ASAP7_75t_R base (.*);
endmodule

module DFFHQNx1_ASAP7_75t_R (output reg QN, input D, input CLK);
  always @(posedge CLK) QN <= ~D;
endmodule

module DFFHQNx2_ASAP7_75t_R (output QN, input D, input CLK);
  DFFHQNx1_ASAP7_75t_R base (.*);
endmodule

module DFFHQNx3_ASAP7_75t_R (output QN, input D, input CLK);
  DFFHQNx1_ASAP7_75t_R base (.*);
endmodule

// Set wins over reset, as in the kit's table.
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end
endmodule

// Latches, transparent while CLK is low
module DLLx1_ASAP7_75t_R (output reg Q, input D, input CLK);
  always_latch if (!CLK) Q = D;
endmodule

module DLLx2_ASAP7_75t_R (output Q, input D, input CLK);
  DLLx1_ASAP7_75t_R base (.*);
endmodule

module DLLx3_ASAP7_75t_R (output Q, input D, input CLK);
  DLLx1_ASAP7_75t_R base (.*);
endmodule

// Clock gates
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  reg enable;
  always_latch if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule

module ICGx2_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R base (.*);
endmodule

module ICGx2p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R base (.*);
endmodule

module ICGx3_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R base (.*);
endmodule

module ICGx4_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R base (.*);
endmodule

module ICGx4DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R base (.*);
endmodule

module ICGx5_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R base (.*);
endmodule

module ICGx5p33DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R base (.*);
endmodule

module ICGx6p67DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R base (.*);
endmodule

module ICGx8DC_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
  ICGx1_ASAP7_75t_R base (.*);
endmodule
