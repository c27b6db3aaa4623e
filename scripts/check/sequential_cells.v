// Simulation models of the kit's sequential cells, for Verilator and Icarus.
// The kit's own models use UDP tables, which Verilator does not support. Names carry the RVT suffix and
// are copied for each threshold flavour when the cell library is put together.
`timescale 1ns / 1ps

`define REX_FLOP(name, edge_kind) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(edge_kind CLK) QN <= ~D; \
endmodule

`define REX_SCAN_FLOP(name, edge_kind) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(edge_kind CLK) QN <= SE ? ~SI : ~D; \
endmodule

`define REX_LATCH(name, open) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @* if (CLK == open) Q = D; \
endmodule

`define REX_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable_latched; \
  always @* if (!CLK) enable_latched = ENA | SE; \
  assign GCLK = CLK & enable_latched; \
endmodule

`REX_FLOP(DFFHQNx1_ASAP7_75t_R, posedge)
`REX_FLOP(DFFHQNx2_ASAP7_75t_R, posedge)
`REX_FLOP(DFFHQNx3_ASAP7_75t_R, posedge)
`REX_FLOP(DFFLQNx1_ASAP7_75t_R, negedge)
`REX_FLOP(DFFLQNx2_ASAP7_75t_R, negedge)
`REX_FLOP(DFFLQNx3_ASAP7_75t_R, negedge)

`REX_SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`REX_SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`REX_SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`REX_SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`REX_SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`REX_SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`REX_SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`REX_SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

`REX_LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`REX_LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`REX_LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`REX_LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`REX_LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`REX_LATCH(DLLx3_ASAP7_75t_R, 1'b0)

`REX_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`REX_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`REX_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`REX_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`REX_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`REX_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`REX_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`REX_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`REX_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`REX_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// Asynchronous reset and set, both active low; with both low the kit's Liberty gives QN low
module DFFASRHQNx1_ASAP7_75t_R (QN, D, CLK, RESETN, SETN);
  output reg QN;
  input D, CLK, RESETN, SETN;
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
endmodule

`undef REX_FLOP
`undef REX_SCAN_FLOP
`undef REX_LATCH
`undef REX_CLOCK_GATE
