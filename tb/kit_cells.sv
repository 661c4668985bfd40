// ============================================================================
// kit_cells.sv : bench models of the kit cells that the RTL instantiates
// ============================================================================

// The kit's own models are built of primitives, which Verilator evaluates
// without the order of non-blocking assignments, so two flops in a row on
// one clock would pass a bit in one cycle. These follow the Liberty
// functions with non-blocking assignments.

module sky130_fd_sc_hd__dfrtp_1 (
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  output reg  Q
);
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B)
      Q <= 1'b0;
    else
      Q <= D;
endmodule

module sky130_fd_sc_hd__dfstp_1 (
  input  wire CLK,
  input  wire D,
  input  wire SET_B,
  output reg  Q
);
  always @(posedge CLK or negedge SET_B)
    if (!SET_B)
      Q <= 1'b1;
    else
      Q <= D;
endmodule

module sky130_fd_sc_hd__mux2_1 (
  input  wire A0,
  input  wire A1,
  input  wire S,
  output wire X
);
  assign X = S ? A1 : A0;
endmodule

// latch_posedge_precontrol: the enable is taken while the clock is low
module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable <= GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
