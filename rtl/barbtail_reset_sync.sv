// Reset synchronizer, asserted at once and released after two edges.
module barbtail_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic released;

  barbtail_sync u_sync (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  // Scan drives the reset straight from the port.
  assign rst_n_out = test_mode ? rst_n_in : released;

endmodule
