// Sequential cell models for Verilator

// The kit's flop and latch models are UDP tables, which simulate wrongly in
// this simulator, so these stand in for them in the netlist simulations.
// Each follows the function section of the kit's own model of that name.

`define ECS_SCAN_FLOP(name) \
  module name (output reg QN, input D, input SE, input SI, input CLK); \
    always @(posedge CLK) QN <= ~(SE ? SI : D); \
  endmodule

`define ECS_FLOP(name) \
  module name (output reg QN, input D, input CLK); \
    always @(posedge CLK) QN <= ~D; \
  endmodule

// Asynchronous set and reset, both active low; the Liberty view's ff group clears its state (QN low)
// on SETN and presets it (QN high) on RESETN, and gives SETN the last word when both are low
`define ECS_ASYNC_FLOP(name) \
  module name (output reg QN, input D, input RESETN, input SETN, input CLK); \
    always @(posedge CLK or negedge RESETN or negedge SETN) \
      if (!SETN) QN <= 1'b0; \
      else if (!RESETN) QN <= 1'b1; \
      else QN <= ~D; \
  endmodule

`define ECS_CLOCK_GATE(name) \
  module name (output GCLK, input ENA, input SE, input CLK); \
    reg open; \
    always_latch if (!CLK) open = ENA | SE; \
    assign GCLK = CLK & open; \
  endmodule

`define ECS_LATCH_LOW(name) \
  module name (output reg Q, input D, input CLK); \
    always_latch if (!CLK) Q = D; \
  endmodule

`define ECS_LATCH_HIGH(name) \
  module name (output reg Q, input D, input CLK); \
    always_latch if (CLK) Q = D; \
  endmodule

`define ECS_FLAVOUR(suffix) \
  `ECS_SCAN_FLOP(SDFHx1_ASAP7_75t_``suffix) \
  `ECS_SCAN_FLOP(SDFHx2_ASAP7_75t_``suffix) \
  `ECS_SCAN_FLOP(SDFHx3_ASAP7_75t_``suffix) \
  `ECS_SCAN_FLOP(SDFHx4_ASAP7_75t_``suffix) \
  `ECS_FLOP(DFFHQNx1_ASAP7_75t_``suffix) \
  `ECS_FLOP(DFFHQNx2_ASAP7_75t_``suffix) \
  `ECS_FLOP(DFFHQNx3_ASAP7_75t_``suffix) \
  `ECS_ASYNC_FLOP(DFFASRHQNx1_ASAP7_75t_``suffix) \
  `ECS_CLOCK_GATE(ICGx1_ASAP7_75t_``suffix) \
  `ECS_CLOCK_GATE(ICGx2_ASAP7_75t_``suffix) \
  `ECS_CLOCK_GATE(ICGx3_ASAP7_75t_``suffix) \
  `ECS_CLOCK_GATE(ICGx4_ASAP7_75t_``suffix) \
  `ECS_CLOCK_GATE(ICGx5_ASAP7_75t_``suffix) \
  `ECS_LATCH_LOW(DLLx1_ASAP7_75t_``suffix) \
  `ECS_LATCH_LOW(DLLx2_ASAP7_75t_``suffix) \
  `ECS_LATCH_LOW(DLLx3_ASAP7_75t_``suffix) \
  `ECS_LATCH_HIGH(DHLx1_ASAP7_75t_``suffix) \
  `ECS_LATCH_HIGH(DHLx2_ASAP7_75t_``suffix) \
  `ECS_LATCH_HIGH(DHLx3_ASAP7_75t_``suffix)

`ECS_FLAVOUR(R)
`ECS_FLAVOUR(L)
`ECS_FLAVOUR(SL)
