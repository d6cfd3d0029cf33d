// Toggle handshakes between the ring and core clocks, with the core copy of the program.
module barbtail_ring_bridge (
  // ring side
  input  logic        ring_clk,           // ring unit clock
  input  logic        ring_root_clk,      // ungated, for the synchronizers
  input  logic        ring_program_rst_n, // program transfer, ring end
  input  logic        ring_counts_rst_n,  // counter transfer, ring end
  input  logic        test_enable,
  input  logic [35:0] program_slot,
  input  logic [5:0]  program_enable,
  input  logic        program_write,
  input  logic        command_pending,
  input  logic [1:0]  command_mode,
  input  logic [4:0]  command_bit,
  output logic        command_taken,
  output logic        counts_load,
  output logic [23:0] counts_data,
  output logic        ring_active,
  // core side
  input  logic        clk,
  input  logic        rst_n,              // core reset, for the copy
  input  logic        core_program_rst_n, // program transfer, core end
  input  logic        core_counts_rst_n,  // counter transfer, core end
  output logic [35:0] slot_table,
  output logic [5:0]  core_enable,
  output logic        inject_valid,
  output logic [1:0]  inject_mode,
  output logic [4:0]  inject_bit,
  input  logic [7:0]  ce_count,
  input  logic [7:0]  de_count,
  input  logic [7:0]  proto_count
);

  localparam logic [35:0] SLOT_RESET = {3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};

  logic        link_ready;
  logic        program_dirty;
  logic        program_request;
  logic        program_ack_seen;
  logic        program_send;
  logic        held_clk;
  logic [35:0] held_slot;
  logic [5:0]  held_enable;
  logic        held_command;
  logic [1:0]  held_mode;
  logic [4:0]  held_bit;
  logic        program_request_seen;
  logic        program_ack;
  logic        program_load;
  logic        copy_clk;
  logic [23:0] counts;
  logic        counts_dirty;
  logic        counts_request;
  logic        counts_ack_seen;
  logic        counts_send;
  logic        counts_clk;
  logic        counts_request_seen;
  logic        counts_ack;

  // PROGRAM TRANSFER, RING SIDE
  barbtail_sync u_program_ack_sync (
    .clk   (ring_root_clk),
    .rst_n (ring_program_rst_n),
    .d     (program_ack),
    .q     (program_ack_seen)
  );

  // Nothing is sent while the ring end is cleared, so an inject command written during a reset
  // of the core domain stays pending and goes with the reload.
  always_ff @(posedge ring_root_clk or negedge ring_program_rst_n)
    if (!ring_program_rst_n)
      link_ready <= 1'b0;
    else
      link_ready <= 1'b1;

  // A new transfer starts only after the last one is acknowledged, so the
  // held bundle is stable whenever the core side may sample it.
  assign program_send = link_ready & (program_request == program_ack_seen) & (program_dirty | command_pending);
  assign command_taken = program_send;

  always_ff @(posedge ring_clk or negedge ring_program_rst_n)
    if (!ring_program_rst_n) begin
      program_dirty <= 1'b1;
      program_request <= 1'b0;
    end else begin
      program_dirty <= program_write | (program_dirty & ~program_send);
      program_request <= program_request ^ program_send;
    end

  barbtail_clock_gate u_held_gate (
    .clk         (ring_clk),
    .enable      (program_send),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  // No reset, so the bundle changes only when a transfer starts, never while the core end may
  // load it.
  always_ff @(posedge held_clk) begin
    held_slot <= program_slot;
    held_enable <= program_enable;
    held_command <= command_pending;
    held_mode <= command_mode;
    held_bit <= command_bit;
  end

  // PROGRAM TRANSFER, CORE SIDE
  barbtail_sync u_program_request_sync (
    .clk   (clk),
    .rst_n (core_program_rst_n),
    .d     (program_request),
    .q     (program_request_seen)
  );

  assign program_load = program_request_seen ^ program_ack;

  always_ff @(posedge clk or negedge core_program_rst_n)
    if (!core_program_rst_n)
      program_ack <= 1'b0;
    else
      program_ack <= program_request_seen;

  barbtail_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (program_load),
    .test_enable (test_enable),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk or negedge rst_n)
    if (!rst_n) begin
      slot_table <= SLOT_RESET;
      core_enable <= 6'h3F;
      inject_mode <= 2'd0;
      inject_bit <= 5'd0;
    end else begin
      slot_table <= held_slot;
      core_enable <= held_enable;
      inject_mode <= held_mode;
      inject_bit <= held_bit;
    end

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      inject_valid <= 1'b0;
    else
      inject_valid <= program_load & held_command;

  // COUNTER TRANSFER, CORE SIDE
  assign counts = {proto_count, de_count, ce_count};

  barbtail_sync u_counts_ack_sync (
    .clk   (clk),
    .rst_n (core_counts_rst_n),
    .d     (counts_ack),
    .q     (counts_ack_seen)
  );

  assign counts_send = (counts_request == counts_ack_seen) & (counts_dirty | counts != counts_data);

  always_ff @(posedge clk or negedge core_counts_rst_n)
    if (!core_counts_rst_n) begin
      counts_dirty <= 1'b1;
      counts_request <= 1'b0;
    end else begin
      counts_dirty <= counts_dirty & ~counts_send;
      counts_request <= counts_request ^ counts_send;
    end

  barbtail_clock_gate u_counts_gate (
    .clk         (clk),
    .enable      (counts_send),
    .test_enable (test_enable),
    .gated_clk   (counts_clk)
  );

  // No reset, like the program bundle.
  always_ff @(posedge counts_clk)
    counts_data <= counts;

  // COUNTER TRANSFER, RING SIDE
  barbtail_sync u_counts_request_sync (
    .clk   (ring_root_clk),
    .rst_n (ring_counts_rst_n),
    .d     (counts_request),
    .q     (counts_request_seen)
  );

  assign counts_load = counts_request_seen ^ counts_ack;

  always_ff @(posedge ring_clk or negedge ring_counts_rst_n)
    if (!ring_counts_rst_n)
      counts_ack <= 1'b0;
    else
      counts_ack <= counts_request_seen;

  // CLOCK REQUEST
  assign ring_active = program_send | counts_load;

endmodule
