// Reset of the receiving end of a ring handshake, held until the sending end has been cleared.
module barbtail_link_leader (
  input  logic clk,
  input  logic cause_n,          // reset of either domain, synchronous to clk
  input  logic follower_rst_n,   // reset of the sending end, other clock
  output logic link_rst_n
);

  logic follower_seen_n;
  logic follower_cleared;

  barbtail_sync_plain u_follower_sync (
    .clk (clk),
    .d   (follower_rst_n),
    .q   (follower_seen_n)
  );

  // Released only after the sending end was seen in reset during this one. A toggle that the
  // sending end drops as it clears then never reaches a running receiver.
  always_ff @(posedge clk) begin
    link_rst_n <= cause_n & (link_rst_n | follower_cleared);
    follower_cleared <= ~link_rst_n & (follower_cleared | ~follower_seen_n);
  end

endmodule
