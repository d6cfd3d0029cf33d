// Acknowledge register at one core's port.
module barbtail_ack_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       open,
  input  logic       ack_valid_in,
  input  logic [5:0] ack_id_in,
  output logic       ack_valid,
  output logic [5:0] ack_id,
  output logic       active
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= ack_valid_in & open;
    end
  end

  always_ff @(posedge clk) begin
    if (ack_valid_in) begin
      ack_id <= ack_id_in;
    end
  end

  assign active = ack_valid_in | ack_valid;

endmodule
