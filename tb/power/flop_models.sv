// Flop models for two-state gate-level runs, in place of the kit's
//
// The kit's flops are primitives that update at once, so in a zero-delay
// run a flop whose clock comes through more buffers of the tree takes the
// new value of the flop before it. These models update with the other
// flops at the end of the time step. Only the flops that synthesis may
// use are given: DFFHQN and the scan flop SDFH, every Vt flavour.
`timescale 1ns / 1ps

`define POWER_DFFHQN(name) \
module name (output logic QN, input logic D, input logic CLK); \
    always_ff @(posedge CLK) QN <= ~D; \
endmodule

`define POWER_SDFH(name) \
module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
    always_ff @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`POWER_DFFHQN(DFFHQNx1_ASAP7_75t_R)
`POWER_DFFHQN(DFFHQNx2_ASAP7_75t_R)
`POWER_DFFHQN(DFFHQNx3_ASAP7_75t_R)
`POWER_DFFHQN(DFFHQNx1_ASAP7_75t_L)
`POWER_DFFHQN(DFFHQNx2_ASAP7_75t_L)
`POWER_DFFHQN(DFFHQNx3_ASAP7_75t_L)
`POWER_DFFHQN(DFFHQNx1_ASAP7_75t_SL)
`POWER_DFFHQN(DFFHQNx2_ASAP7_75t_SL)
`POWER_DFFHQN(DFFHQNx3_ASAP7_75t_SL)

`POWER_SDFH(SDFHx1_ASAP7_75t_R)
`POWER_SDFH(SDFHx2_ASAP7_75t_R)
`POWER_SDFH(SDFHx3_ASAP7_75t_R)
`POWER_SDFH(SDFHx4_ASAP7_75t_R)
`POWER_SDFH(SDFHx1_ASAP7_75t_L)
`POWER_SDFH(SDFHx2_ASAP7_75t_L)
`POWER_SDFH(SDFHx3_ASAP7_75t_L)
`POWER_SDFH(SDFHx4_ASAP7_75t_L)
`POWER_SDFH(SDFHx1_ASAP7_75t_SL)
`POWER_SDFH(SDFHx2_ASAP7_75t_SL)
`POWER_SDFH(SDFHx3_ASAP7_75t_SL)
`POWER_SDFH(SDFHx4_ASAP7_75t_SL)

`undef POWER_DFFHQN
`undef POWER_SDFH
