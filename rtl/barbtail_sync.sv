// Two-stage synchronizer for one bit, cleared by reset.
module barbtail_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic first_stage;

  sky130_fd_sc_hd__dfrtp_1 u_stage0 (
    .CLK     (clk),
    .D       (d),
    .RESET_B (rst_n),
    .Q       (first_stage)
  );

  sky130_fd_sc_hd__dfrtp_1 u_stage1 (
    .CLK     (clk),
    .D       (first_stage),
    .RESET_B (rst_n),
    .Q       (q)
  );

endmodule
