// Simulation model of the 256x32 SRAM macro, written for this project
`timescale 1ns / 1ps

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  clk0,
  csb0,
  web0,
  wmask0,
  addr0,
  din0,
  dout0,
  clk1,
  csb1,
  addr1,
  dout1
);

  parameter NUM_WMASKS = 4;
  parameter DATA_WIDTH = 32;
  parameter ADDR_WIDTH = 8;
  parameter RAM_DEPTH = 1 << ADDR_WIDTH;
  parameter DELAY = 3;
  parameter T_HOLD = 1;

  input                       clk0;
  input                       csb0;
  input                       web0;
  input      [NUM_WMASKS-1:0] wmask0;
  input      [ADDR_WIDTH-1:0] addr0;
  input      [DATA_WIDTH-1:0] din0;
  output reg [DATA_WIDTH-1:0] dout0;
  input                       clk1;
  input                       csb1;
  input      [ADDR_WIDTH-1:0] addr1;
  output reg [DATA_WIDTH-1:0] dout1;

  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];

  reg                  csb0_reg;
  reg                  web0_reg;
  reg [NUM_WMASKS-1:0] wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [DATA_WIDTH-1:0] din0_reg;
  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;
  reg                  collide1_reg;

  // Register inputs, then drop the read data a little after the edge
  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    dout0 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  // The macro gives undefined read data when port 1 reads the word that port 0 writes in the same cycle, so such a
  // read returns X here.
  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    collide1_reg <= !csb1 && !csb0 && !web0 && (addr0 == addr1);
    dout1 <= #(T_HOLD) {DATA_WIDTH{1'bx}};
  end

  // Write or read port 0 on the falling edge
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0]) mem[addr0_reg][7:0] <= din0_reg[7:0];
      if (wmask0_reg[1]) mem[addr0_reg][15:8] <= din0_reg[15:8];
      if (wmask0_reg[2]) mem[addr0_reg][23:16] <= din0_reg[23:16];
      if (wmask0_reg[3]) mem[addr0_reg][31:24] <= din0_reg[31:24];
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= #(DELAY) mem[addr0_reg];
    end
  end

  // Read port 1 on the falling edge
  always @(negedge clk1) begin
    if (!csb1_reg && collide1_reg) begin
      dout1 <= #(DELAY) {DATA_WIDTH{1'bx}};
    end else if (!csb1_reg) begin
      dout1 <= #(DELAY) mem[addr1_reg];
    end
  end

endmodule
