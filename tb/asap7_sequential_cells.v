// ASAP7 sequential cells as clocked processes, for netlist runs in Verilator
//
// The kit's own models keep their state in UDPs, which Verilator evaluates
// outside its flop region. A flop behind clock buffers then takes data that
// changed on the same edge, so these models stand in for the kit's SEQ file.
// Their functions follow the kit's models, without the timing checks.

`define TAU_SCAN_FLOP(name) \
module name (QN, D, SE, SI, CLK); \
  output reg QN; \
  input D, SE, SI, CLK; \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define TAU_FLOP(name) \
module name (QN, D, CLK); \
  output reg QN; \
  input D, CLK; \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define TAU_FLOP_Q(name) \
module name (Q, D, CLK); \
  output reg Q; \
  input D, CLK; \
  always @(posedge CLK) Q <= D; \
endmodule

// The enable latch is open while CLK is low.
`define TAU_CLOCK_GATE(name) \
module name (GCLK, ENA, SE, CLK); \
  output GCLK; \
  input ENA, SE, CLK; \
  reg enable; \
  always @* if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`define TAU_SEQUENTIAL_CELLS(flavour) \
`TAU_SCAN_FLOP(SDFHx1_ASAP7_75t_``flavour) \
`TAU_SCAN_FLOP(SDFHx2_ASAP7_75t_``flavour) \
`TAU_SCAN_FLOP(SDFHx3_ASAP7_75t_``flavour) \
`TAU_SCAN_FLOP(SDFHx4_ASAP7_75t_``flavour) \
`TAU_FLOP(DFFHQNx1_ASAP7_75t_``flavour) \
`TAU_FLOP(DFFHQNx2_ASAP7_75t_``flavour) \
`TAU_FLOP(DFFHQNx3_ASAP7_75t_``flavour) \
`TAU_FLOP_Q(DFFHQx4_ASAP7_75t_``flavour) \
`TAU_CLOCK_GATE(ICGx1_ASAP7_75t_``flavour) \
`TAU_CLOCK_GATE(ICGx2_ASAP7_75t_``flavour) \
`TAU_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_``flavour) \
`TAU_CLOCK_GATE(ICGx3_ASAP7_75t_``flavour) \
`TAU_CLOCK_GATE(ICGx4_ASAP7_75t_``flavour) \
`TAU_CLOCK_GATE(ICGx4DC_ASAP7_75t_``flavour) \
`TAU_CLOCK_GATE(ICGx5_ASAP7_75t_``flavour) \
`TAU_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_``flavour) \
`TAU_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_``flavour) \
`TAU_CLOCK_GATE(ICGx8DC_ASAP7_75t_``flavour)

`TAU_SEQUENTIAL_CELLS(R)
`TAU_SEQUENTIAL_CELLS(L)
`TAU_SEQUENTIAL_CELLS(SL)
