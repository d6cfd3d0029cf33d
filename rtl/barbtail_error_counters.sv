// Saturating error counters of the core domain.
module barbtail_error_counters #(
  parameter int EVENTS = 13
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_enable,
  input  logic              single_event,
  input  logic              double_event,
  input  logic [EVENTS-1:0] protocol_events,
  output logic [7:0]        ce_count,
  output logic [7:0]        de_count,
  output logic [7:0]        proto_count
);

  logic       counter_clk;
  logic [3:0] protocol_step;
  logic [8:0] protocol_sum;

  barbtail_clock_gate u_gate (
    .clk         (clk),
    .enable      (single_event | double_event | (|protocol_events)),
    .test_enable (test_enable),
    .gated_clk   (counter_clk)
  );

  // PROTOCOL ERRORS THIS CYCLE
  always_comb begin
    protocol_step = '0;
    for (int i = 0; i < EVENTS; i++) begin
      protocol_step = protocol_step + 4'(protocol_events[i]);
    end
  end

  assign protocol_sum = {1'b0, proto_count} + {5'd0, protocol_step};

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      ce_count <= '0;
      de_count <= '0;
      proto_count <= '0;
    end else begin
      if (single_event && ce_count != 8'hFF) begin
        ce_count <= ce_count + 8'd1;
      end
      if (double_event && de_count != 8'hFF) begin
        de_count <= de_count + 8'd1;
      end
      proto_count <= protocol_sum[8] ? 8'hFF : protocol_sum[7:0];
    end
  end

endmodule
