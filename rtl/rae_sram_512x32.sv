// ============================================================================
// rae_sram_512x32.sv -- SPRT bank SRAM wrapper
// ============================================================================

module rae_sram_512x32 (
  input  logic        clk,
  input  logic        cs0,
  input  logic        we0,
  input  logic [8:0]  addr0,
  input  logic [31:0] wdata0,
  output logic [31:0] rdata0,
  input  logic        cs1,
  input  logic [8:0]  addr1,
  output logic [31:0] rdata1
);

  // port 0 read-write, port 1 read, full-word writes
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~cs0),
    .web0   (~we0),
    .wmask0 (4'b1111),
    .addr0  (addr0),
    .din0   (wdata0),
    .dout0  (rdata0),
    .clk1   (clk),
    .csb1   (~cs1),
    .addr1  (addr1),
    .dout1  (rdata1)
  );

endmodule
