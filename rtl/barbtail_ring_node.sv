// Register ring node with the programmed registers and the counter copies.
module barbtail_ring_node (
  input  logic        clk,
  input  logic        slice_id,         // bit 0 of the node address
  input  logic        rst_n,            // frame and ring outputs
  input  logic        program_rst_n,    // programmed registers and inject command
  input  logic        copy_rst_n,       // counter copies
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic [35:0] program_slot,
  output logic [5:0]  program_enable,
  output logic        program_write,    // a slot or enable write at this edge
  output logic        command_pending,
  output logic [1:0]  command_mode,
  output logic [4:0]  command_bit,
  input  logic        command_taken,
  input  logic        counts_load,
  input  logic [23:0] counts_data,      // {proto, de, ce}
  output logic        active
);

  localparam logic [7:0] RING_BASE = 8'h30;
  localparam logic [6:0] SLOT_COUNT = 7'd12;
  localparam logic [6:0] INDEX_ENABLE = 7'h0C;
  localparam logic [6:0] INDEX_INJECT = 7'h0D;
  localparam logic [6:0] INDEX_CE = 7'h10;
  localparam logic [6:0] INDEX_DE = 7'h11;
  localparam logic [6:0] INDEX_PROTO = 7'h12;

  logic [1:0]  beat;          // 0 address, 1 command, 2 data, 3 any later beat
  logic        addressed;
  logic [7:0]  command;
  logic [6:0]  index;
  logic [47:0] slot_view;     // padded so that any 4-bit index stays in range
  logic        slot_index;
  logic        data_beat;
  logic        write;
  logic        read;
  logic        command_write;
  logic [7:0]  read_value;
  logic [7:0]  ce_copy;
  logic [7:0]  de_copy;
  logic [7:0]  proto_copy;

  // FRAME
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      beat <= 2'd0;
      addressed <= 1'b0;
      command <= 8'd0;
    end else begin
      if (!ring_in_valid)
        beat <= 2'd0;
      else if (beat != 2'd3)
        beat <= beat + 2'd1;
      if (ring_in_valid && beat == 2'd0)
        addressed <= ring_in_data == {RING_BASE[7:1], slice_id};
      if (ring_in_valid && beat == 2'd1)
        command <= ring_in_data;
    end

  // DECODE
  assign index = command[6:0];
  assign slot_index = index < SLOT_COUNT;
  assign data_beat = ring_in_valid & beat == 2'd2 & addressed;
  assign write = data_beat & command[7];
  assign read = data_beat & ~command[7];
  assign program_write = write & (slot_index | index == INDEX_ENABLE);
  assign command_write = write & index == INDEX_INJECT;

  // PROGRAMMED REGISTERS
  for (genvar i = 0; i < 12; i++) begin : g_slot
    logic [2:0] core;

    always_ff @(posedge clk or negedge program_rst_n)
      if (!program_rst_n)
        core <= 3'(i % 6);
      else if (write && index == i)
        core <= ring_in_data[2:0];

    assign program_slot[3*i +: 3] = core;
  end

  always_ff @(posedge clk or negedge program_rst_n)
    if (!program_rst_n)
      program_enable <= 6'h3F;
    else if (write && index == INDEX_ENABLE)
      program_enable <= ring_in_data[5:0];

  // INJECT COMMAND
  always_ff @(posedge clk or negedge program_rst_n)
    if (!program_rst_n) begin
      command_pending <= 1'b0;
      command_mode <= 2'd0;
      command_bit <= 5'd0;
    end else begin
      command_pending <= command_write | (command_pending & ~command_taken);
      if (command_write) begin
        command_mode <= ring_in_data[7:6];
        command_bit <= ring_in_data[4:0];
      end
    end

  // COUNTER COPIES
  always_ff @(posedge clk or negedge copy_rst_n)
    if (!copy_rst_n) begin
      ce_copy <= 8'd0;
      de_copy <= 8'd0;
      proto_copy <= 8'd0;
    end else if (counts_load) begin
      ce_copy <= counts_data[7:0];
      de_copy <= counts_data[15:8];
      proto_copy <= counts_data[23:16];
    end

  // READ DATA
  assign slot_view = {12'd0, program_slot};

  always_comb begin
    read_value = 8'd0;
    if (slot_index)
      read_value = {5'd0, slot_view[3*index[3:0] +: 3]};
    else if (index == INDEX_ENABLE)
      read_value = {2'd0, program_enable};
    else if (index == INDEX_CE)
      read_value = ce_copy;
    else if (index == INDEX_DE)
      read_value = de_copy;
    else if (index == INDEX_PROTO)
      read_value = proto_copy;
  end

  // FORWARD
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else begin
      ring_out_valid <= ring_in_valid;
      if (ring_in_valid)
        ring_out_data <= read ? read_value : ring_in_data;
    end

  // CLOCK REQUEST
  // A frame in progress always has ring_out_valid set, so the beat counter
  // needs no term of its own.
  assign active = ring_in_valid | ring_out_valid;

endmodule
