`timescale 1ns/1ps

// LIBRARY CELLS
// Registers update with non-blocking assignments, so an RTL register that samples a cell output on
// the same edge takes the old value, as it does in silicon.

module sky130_fd_sc_hd__dfrtp_1 (
  output logic Q,
  input  logic CLK,
  input  logic D,
  input  logic RESET_B
);
  always_ff @(posedge CLK or negedge RESET_B)
    if (!RESET_B) Q <= 1'b0;
    else Q <= D;
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (
  output logic GCLK,
  input  logic SCE,
  input  logic GATE,
  input  logic CLK
);
  logic enable_latched;

  always_latch
    if (!CLK) enable_latched <= GATE | SCE;

  assign GCLK = CLK & enable_latched;
endmodule

module sky130_fd_sc_hd__mux2_4 (
  output logic X,
  input  logic A0,
  input  logic A1,
  input  logic S
);
  assign X = S ? A1 : A0;
endmodule
