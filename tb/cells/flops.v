// Flop models of the ASAP7 cells that the kit describes with UDP tables
`timescale 1ns/10ps

`define SCAN_FLOP(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= SE ? ~SI : ~D; \
endmodule

`define PLAIN_FLOP(name) \
module name (output reg QN, input D, input CLK); \
  always @(posedge CLK) QN <= ~D; \
endmodule

// Set wins over reset, as in the kit's table
`define SET_RESET_FLOP(name) \
module name (output reg QN, input D, input RESETN, input SETN, input CLK); \
  always @(posedge CLK or negedge RESETN or negedge SETN) \
    if (!SETN) QN <= 1'b0; \
    else if (!RESETN) QN <= 1'b1; \
    else QN <= ~D; \
endmodule

`define FLOPS(flavour) \
`SCAN_FLOP(SDFHx1_ASAP7_75t_``flavour) \
`SCAN_FLOP(SDFHx2_ASAP7_75t_``flavour) \
`SCAN_FLOP(SDFHx3_ASAP7_75t_``flavour) \
`SCAN_FLOP(SDFHx4_ASAP7_75t_``flavour) \
`PLAIN_FLOP(DFFHQNx1_ASAP7_75t_``flavour) \
`PLAIN_FLOP(DFFHQNx2_ASAP7_75t_``flavour) \
`PLAIN_FLOP(DFFHQNx3_ASAP7_75t_``flavour) \
`SET_RESET_FLOP(DFFASRHQNx1_ASAP7_75t_``flavour)

`FLOPS(R)
`FLOPS(L)
`FLOPS(SL)
