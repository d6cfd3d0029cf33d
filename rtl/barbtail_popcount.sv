// Number of set bits, summed as a balanced tree.
module barbtail_popcount #(
  parameter int WIDTH = 32,
  parameter int COUNT_WIDTH = 7
) (
  input  logic [WIDTH-1:0]       bits,
  output logic [COUNT_WIDTH-1:0] count
);

  if (WIDTH == 1) begin : g_leaf
    assign count = COUNT_WIDTH'(bits);
  end else begin : g_split
    localparam int LOW = WIDTH / 2;

    logic [COUNT_WIDTH-1:0] low_count;
    logic [COUNT_WIDTH-1:0] high_count;

    barbtail_popcount #(
      .WIDTH       (LOW),
      .COUNT_WIDTH (COUNT_WIDTH)
    ) u_low (
      .bits  (bits[LOW-1:0]),
      .count (low_count)
    );

    barbtail_popcount #(
      .WIDTH       (WIDTH - LOW),
      .COUNT_WIDTH (COUNT_WIDTH)
    ) u_high (
      .bits  (bits[WIDTH-1:LOW]),
      .count (high_count)
    );

    assign count = low_count + high_count;
  end

endmodule
