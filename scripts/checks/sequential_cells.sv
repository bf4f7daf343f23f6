// Behavioural models of the platform's clock gates and flops for zero-delay simulation.

// The platform's own models of these cells take their clock and data through
// nets that only their timing checks drive, and they update their outputs in
// the active region. These models update with nonblocking assignments, so a
// flop behind a deeper clock tree never sees its neighbour's new value.

`define TWE_CLOCK_GATE(name) \
module name (output logic GCLK, input logic ENA, input logic SE, input logic CLK); \
    logic enabled; \
    always @(CLK or ENA or SE) if (CLK !== 1'b1) enabled = ENA | SE; \
    assign GCLK = CLK & enabled; \
endmodule

`define TWE_SCAN_FLOP(name, clock_edge) \
module name (output logic QN, input logic D, input logic SE, input logic SI, input logic CLK); \
    always @(clock_edge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define TWE_FLOP(name) \
module name (output logic QN, input logic D, input logic CLK); \
    always @(posedge CLK) QN <= ~D; \
endmodule

`TWE_CLOCK_GATE(ICGx1_ASAP7_75t_R)
`TWE_CLOCK_GATE(ICGx2_ASAP7_75t_R)
`TWE_CLOCK_GATE(ICGx2p67DC_ASAP7_75t_R)
`TWE_CLOCK_GATE(ICGx3_ASAP7_75t_R)
`TWE_CLOCK_GATE(ICGx4DC_ASAP7_75t_R)
`TWE_CLOCK_GATE(ICGx4_ASAP7_75t_R)
`TWE_CLOCK_GATE(ICGx5_ASAP7_75t_R)
`TWE_CLOCK_GATE(ICGx5p33DC_ASAP7_75t_R)
`TWE_CLOCK_GATE(ICGx6p67DC_ASAP7_75t_R)
`TWE_CLOCK_GATE(ICGx8DC_ASAP7_75t_R)

`TWE_SCAN_FLOP(SDFHx1_ASAP7_75t_R, posedge)
`TWE_SCAN_FLOP(SDFHx2_ASAP7_75t_R, posedge)
`TWE_SCAN_FLOP(SDFHx3_ASAP7_75t_R, posedge)
`TWE_SCAN_FLOP(SDFHx4_ASAP7_75t_R, posedge)
`TWE_SCAN_FLOP(SDFLx1_ASAP7_75t_R, negedge)
`TWE_SCAN_FLOP(SDFLx2_ASAP7_75t_R, negedge)
`TWE_SCAN_FLOP(SDFLx3_ASAP7_75t_R, negedge)
`TWE_SCAN_FLOP(SDFLx4_ASAP7_75t_R, negedge)

`TWE_FLOP(DFFHQNx1_ASAP7_75t_R)
`TWE_FLOP(DFFHQNx2_ASAP7_75t_R)
`TWE_FLOP(DFFHQNx3_ASAP7_75t_R)

`undef TWE_CLOCK_GATE
`undef TWE_SCAN_FLOP
`undef TWE_FLOP
