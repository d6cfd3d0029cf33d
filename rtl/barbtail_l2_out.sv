// L2 request register, filled from the tracker in round-robin order.
module barbtail_l2_out #(
  parameter int ENTRIES = 32,
  parameter int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic [ENTRIES-1:0]        request,
  input  logic [ENTRIES-1:0][39:0]  entry_request,
  output logic [ENTRIES-1:0]        taken,

  output logic                      l2_req_valid,
  output logic [39:0]               l2_req_data,
  input  logic                      l2_req_ready,

  output logic                      active
);

  logic                   found;
  logic [ENTRIES-1:0]     grant;
  logic [INDEX_WIDTH-1:0] index;
  logic [INDEX_WIDTH-1:0] last;
  logic                   load;
  logic [39:0]            chosen;

  barbtail_rr_arbiter #(
    .WIDTH       (ENTRIES),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_pick (
    .request (request),
    .last    (last),
    .found   (found),
    .grant   (grant),
    .index   (index)
  );

  always_comb begin
    chosen = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (grant[j]) begin
        chosen = chosen | entry_request[j];
      end
    end
  end

  assign load = found & (~l2_req_valid | l2_req_ready);
  assign taken = load ? grant : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_req_valid <= 1'b0;
      l2_req_data <= '0;
      last <= INDEX_WIDTH'(ENTRIES - 1);
    end else begin
      if (load) begin
        l2_req_valid <= 1'b1;
        l2_req_data <= chosen;
        last <= index;
      end else if (l2_req_ready) begin
        l2_req_valid <= 1'b0;
      end
    end
  end

  assign active = found | l2_req_valid;

endmodule
