// ============================================================================
// tsu_sync_set.sv : two-flop synchronizer that resets to one
// ============================================================================

module tsu_sync_set (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic stage1_q;

  sky130_fd_sc_hd__dfstp_1 u_stage1 (
    .CLK   (clk),
    .D     (d),
    .SET_B (rst_n),
    .Q     (stage1_q)
  );

  sky130_fd_sc_hd__dfstp_1 u_stage2 (
    .CLK   (clk),
    .D     (stage1_q),
    .SET_B (rst_n),
    .Q     (q)
  );

endmodule
