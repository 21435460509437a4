// ============================================================================
// sky130_sram_models.v -- OpenRAM macro models for netlist simulation
// ============================================================================

// The kit's own models name the memory before declaring it, which Icarus
// rejects, and print every access. These keep the kit's timing in cycles:
// inputs are taken on the rising edge, a write lands and read data leave
// after the falling edge. Words start unknown.

module rae_openram_1rw1r #(
  parameter ADDR_WIDTH = 8
) (
  input                       clk0,
  input                       csb0,
  input                       web0,
  input      [3:0]            wmask0,
  input      [ADDR_WIDTH-1:0] addr0,
  input      [31:0]           din0,
  output reg [31:0]           dout0,
  input                       clk1,
  input                       csb1,
  input      [ADDR_WIDTH-1:0] addr1,
  output reg [31:0]           dout1
);

  reg [31:0]           memory [0:(1 << ADDR_WIDTH) - 1];
  reg                  csb0_reg;
  reg                  web0_reg;
  reg [3:0]            wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [31:0]           din0_reg;
  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;
  integer              byte_index;

  // port 0, read-write
  always @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
  end

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1)
        if (wmask0_reg[byte_index])
          memory[addr0_reg][byte_index * 8 +: 8] <= din0_reg[byte_index * 8 +: 8];
    end
    if (!csb0_reg && web0_reg)
      dout0 <= memory[addr0_reg];
  end

  // port 1, read
  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
  end

  always @(negedge clk1) begin
    if (!csb1_reg)
      dout1 <= memory[addr1_reg];
  end

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);
  rae_openram_1rw1r #(.ADDR_WIDTH(8)) u_memory (
    .clk0(clk0), .csb0(csb0), .web0(web0), .wmask0(wmask0), .addr0(addr0), .din0(din0), .dout0(dout0),
    .clk1(clk1), .csb1(csb1), .addr1(addr1), .dout1(dout1)
  );
endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);
  rae_openram_1rw1r #(.ADDR_WIDTH(9)) u_memory (
    .clk0(clk0), .csb0(csb0), .web0(web0), .wmask0(wmask0), .addr0(addr0), .din0(din0), .dout0(dout0),
    .clk1(clk1), .csb1(csb1), .addr1(addr1), .dout1(dout1)
  );
endmodule
