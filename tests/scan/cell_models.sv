// Flop and clock gate models of the kit's cells for zero-delay netlist simulation.

// SCAN FLOP
// The flop updates with a nonblocking assignment. The kit's model updates at
// once, which races the clock through the buffers of a routed tree.
`define OCM_SDFH(name) \
  module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
    always @(posedge CLK) QN <= ~(SE ? SI : D); \
  endmodule

// CLOCK GATE
`define OCM_ICG(name) \
  module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
    logic enable_latched; \
    always_latch if (!CLK) enable_latched = ENA | SE; \
    assign GCLK = CLK & enable_latched; \
  endmodule

`define OCM_VT(suffix) \
  `OCM_SDFH(SDFHx1_ASAP7_75t_``suffix) \
  `OCM_SDFH(SDFHx2_ASAP7_75t_``suffix) \
  `OCM_SDFH(SDFHx3_ASAP7_75t_``suffix) \
  `OCM_SDFH(SDFHx4_ASAP7_75t_``suffix) \
  `OCM_ICG(ICGx1_ASAP7_75t_``suffix) \
  `OCM_ICG(ICGx2_ASAP7_75t_``suffix) \
  `OCM_ICG(ICGx2p67DC_ASAP7_75t_``suffix) \
  `OCM_ICG(ICGx3_ASAP7_75t_``suffix) \
  `OCM_ICG(ICGx4DC_ASAP7_75t_``suffix) \
  `OCM_ICG(ICGx4_ASAP7_75t_``suffix) \
  `OCM_ICG(ICGx5_ASAP7_75t_``suffix) \
  `OCM_ICG(ICGx5p33DC_ASAP7_75t_``suffix) \
  `OCM_ICG(ICGx6p67DC_ASAP7_75t_``suffix) \
  `OCM_ICG(ICGx8DC_ASAP7_75t_``suffix)

`OCM_VT(R)
`OCM_VT(L)
`OCM_VT(SL)
