// Two-input clock multiplexer on a single library cell.
module barbtail_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  sky130_fd_sc_hd__mux2_4 u_cell (
    .A0 (clk0),
    .A1 (clk1),
    .S  (select),
    .X  (clk_out)
  );

endmodule
