// Snoop queue for one core, with the output register as its first entry.
module barbtail_snoop_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        push,
  input  logic [31:0] push_data,
  output logic        room,
  output logic        snp_valid,
  output logic [31:0] snp_data,
  input  logic        snp_ready,
  output logic        active
);

  // Seven entries wait behind the output register, eight in all.
  localparam int DEPTH = 7;

  logic [31:0]      entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic             output_clk;
  logic [2:0]       write_ptr;
  logic [2:0]       read_ptr;
  logic [2:0]       count;      // waiting behind the output register
  logic             output_free;
  logic             waiting;
  logic             from_store;
  logic             from_push;
  logic             store;
  logic             load;
  logic [31:0]      stored_head;

  // FLOW
  assign output_free = ~snp_valid | snp_ready;
  assign waiting = count != 3'd0;
  assign from_store = output_free & waiting;
  assign from_push = output_free & ~waiting & push;
  assign store = push & ~from_push;
  assign load = from_store | from_push;
  assign room = count != 3'd7;

  // ENTRIES
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    barbtail_clock_gate u_gate (
      .clk         (clk),
      .enable      (store && write_ptr == i),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    logic [31:0] word;

    always_ff @(posedge entry_clk[i])
      word <= push_data;

    assign entry[i] = word;
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_ptr <= 3'd0;
      count <= 3'd0;
    end else begin
      if (store)
        write_ptr <= write_ptr == 3'd6 ? 3'd0 : write_ptr + 3'd1;
      if (from_store)
        read_ptr <= read_ptr == 3'd6 ? 3'd0 : read_ptr + 3'd1;
      count <= count + {2'd0, store} - {2'd0, from_store};
    end

  // OUTPUT
  // The pointer stops at 6, so the default arm only ever serves entry 0.
  always_comb
    case (read_ptr)
      3'd1: stored_head = entry[1];
      3'd2: stored_head = entry[2];
      3'd3: stored_head = entry[3];
      3'd4: stored_head = entry[4];
      3'd5: stored_head = entry[5];
      3'd6: stored_head = entry[6];
      default: stored_head = entry[0];
    endcase

  barbtail_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n)
    if (!rst_n)
      snp_data <= 32'd0;
    else
      snp_data <= from_store ? stored_head : push_data;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      snp_valid <= 1'b0;
    else
      snp_valid <= load | (snp_valid & ~snp_ready);

  // CLOCK REQUEST
  // snp_valid stands in for a take, to keep snp_ready off the path to the
  // unit clock gate.
  assign active = push | snp_valid;

endmodule
