// Round-robin pick that starts after the last winner.
module barbtail_rr_arbiter #(
  parameter int WIDTH = 32,
  parameter int INDEX_WIDTH = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]       request,
  input  logic [INDEX_WIDTH-1:0] last,
  output logic                   found,
  output logic [WIDTH-1:0]       grant,
  output logic [INDEX_WIDTH-1:0] index
);

  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_first;
  logic [WIDTH-1:0] any_first;
  logic             upper_found;

  // REQUESTS AFTER THE LAST WINNER
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      upper[i] = request[i] & (i > int'(last));
    end
  end

  // LOWEST OF EACH GROUP
  always_comb begin
    upper_found = 1'b0;
    found = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      upper_first[i] = upper[i] & ~upper_found;
      any_first[i] = request[i] & ~found;
      upper_found = upper_found | upper[i];
      found = found | request[i];
    end
  end

  assign grant = upper_found ? upper_first : any_first;

  always_comb begin
    index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (grant[i]) begin
        index = index | INDEX_WIDTH'(i);
      end
    end
  end

endmodule
