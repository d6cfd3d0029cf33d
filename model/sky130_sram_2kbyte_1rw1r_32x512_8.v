// Quiet simulation model of the 512x32 SRAM macro with one read-write and one read port.
`timescale 1ns / 1ps

module sky130_sram_2kbyte_1rw1r_32x512_8 (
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

  parameter DELAY = 3;     // falling edge to read data, ns
  parameter T_HOLD = 1;    // rising edge to unknown read data, ns

  input         clk0;
  input         csb0;
  input         web0;
  input  [3:0]  wmask0;
  input  [8:0]  addr0;
  input  [31:0] din0;
  output [31:0] dout0;
  input         clk1;
  input         csb1;
  input  [8:0]  addr1;
  output [31:0] dout1;

  reg [31:0] mem [0:511];

  reg [31:0] dout0;
  reg [31:0] dout1;

  // PORT 0 CAPTURE
  reg        csb0_reg;
  reg        web0_reg;
  reg [3:0]  wmask0_reg;
  reg [8:0]  addr0_reg;
  reg [31:0] din0_reg;
  time       capture0_time;

  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    capture0_time <= $time;
    dout0 <= #(T_HOLD) 32'bx;
  end

  // PORT 1 CAPTURE
  reg        csb1_reg;
  reg [8:0]  addr1_reg;
  time       capture1_time;

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    capture1_time <= $time;
    dout1 <= #(T_HOLD) 32'bx;
  end

  // PORT 0 WRITE AND READ
  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      if (wmask0_reg[0])
        mem[addr0_reg][7:0] <= din0_reg[7:0];
      if (wmask0_reg[1])
        mem[addr0_reg][15:8] <= din0_reg[15:8];
      if (wmask0_reg[2])
        mem[addr0_reg][23:16] <= din0_reg[23:16];
      if (wmask0_reg[3])
        mem[addr0_reg][31:24] <= din0_reg[31:24];
    end
    if (!csb0_reg && web0_reg)
      dout0 <= #(DELAY) mem[addr0_reg];
  end

  // PORT 1 READ
  // A read captured on the same edge as a write to its address is undefined in
  // the macro. The model returns the inverted write data instead, which differs
  // from the written word in every bit, and flags the access. Unknown controls
  // are not taken as a collision.
  wire collision = (!csb0_reg && !web0_reg && wmask0_reg != 4'b0000 && addr0_reg == addr1_reg) === 1'b1
                   && capture0_time == capture1_time;

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      assert (!collision)
      else
        $error("port 1 read of address %0d during its write on port 0", addr1_reg);
      if (collision)
        dout1 <= #(DELAY) ~din0_reg;
      else
        dout1 <= #(DELAY) mem[addr1_reg];
    end
  end

endmodule
