// Sequential cells for zero-delay shift simulation

// The kit's flop and latch UDPs switch in the same time step as the clock
// tree's zero-delay buffers, so a flop on a short branch can take its
// neighbour's new value. These update through nonblocking assignments, after
// every clock edge has settled. The LVT and SLVT names are made from these.

`timescale 1ns/10ps

`define SCAN_FLOP(name, clock_edge) \
module name (output reg QN, input D, SE, SI, CLK); \
  always @(clock_edge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define FLOP_QN(name, clock_edge) \
module name (output reg QN, input D, CLK); \
  always @(clock_edge CLK) QN <= ~D; \
endmodule

`define FLOP_Q(name, clock_edge) \
module name (output reg Q, input D, CLK); \
  always @(clock_edge CLK) Q <= D; \
endmodule

`define LATCH(name, open_level) \
module name (output reg Q, input D, CLK); \
  always @(CLK or D) if (CLK === open_level) Q <= D; \
endmodule

`define CLOCK_GATE(name) \
module name (output GCLK, input ENA, SE, CLK); \
  reg enable; \
  always @(CLK or ENA or SE) if (CLK === 1'b0) enable <= ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

// Scan flops
`SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

// Plain flops
`FLOP_QN(DFFHQNx1_ASAP7_75t_R, posedge)
`FLOP_QN(DFFHQNx2_ASAP7_75t_R, posedge)
`FLOP_QN(DFFHQNx3_ASAP7_75t_R, posedge)
`FLOP_Q(DFFHQx4_ASAP7_75t_R, posedge)
`FLOP_QN(DFFLQNx1_ASAP7_75t_R, negedge)
`FLOP_QN(DFFLQNx2_ASAP7_75t_R, negedge)
`FLOP_QN(DFFLQNx3_ASAP7_75t_R, negedge)
`FLOP_Q(DFFLQx4_ASAP7_75t_R, negedge)

// Latches
`LATCH(DHLx1_ASAP7_75t_R, 1'b1)
`LATCH(DHLx2_ASAP7_75t_R, 1'b1)
`LATCH(DHLx3_ASAP7_75t_R, 1'b1)
`LATCH(DLLx1_ASAP7_75t_R, 1'b0)
`LATCH(DLLx2_ASAP7_75t_R, 1'b0)
`LATCH(DLLx3_ASAP7_75t_R, 1'b0)

// Clock gates
`CLOCK_GATE(ICGx1_ASAP7_75t_R)
`CLOCK_GATE(ICGx2_ASAP7_75t_R)
`CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx3_ASAP7_75t_R)
`CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx4_ASAP7_75t_R)
`CLOCK_GATE(ICGx5_ASAP7_75t_R)
`CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

// Flop with asynchronous set and reset, both active low
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, RESETN, SETN, CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN)
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
endmodule
