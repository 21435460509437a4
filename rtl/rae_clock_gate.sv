// ============================================================================
// rae_clock_gate.sv -- latch-based clock gate with scan test enable
// ============================================================================

module rae_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic test_en,
  output logic gclk
);

  sky130_fd_sc_hd__sdlclkp_4 u_icg (
    .CLK  (clk),
    .GATE (en),
    .SCE  (test_en),
    .GCLK (gclk)
  );

endmodule
