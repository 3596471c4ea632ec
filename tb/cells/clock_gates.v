// Clock gate models of ASAP7, whose kit model needs timing-check delays to simulate
`timescale 1ns/10ps

// Latch open while the clock is low
`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enabled; \
  always @(*) if (!CLK) enabled = ENA | SE; \
  assign GCLK = CLK & enabled; \
endmodule

`define CLOCK_GATES(flavour) \
`CLOCK_GATE(ICGx1_ASAP7_75t_``flavour) \
`CLOCK_GATE(ICGx2_ASAP7_75t_``flavour) \
`CLOCK_GATE(ICGx3_ASAP7_75t_``flavour)

`CLOCK_GATES(R)
`CLOCK_GATES(L)
`CLOCK_GATES(SL)
