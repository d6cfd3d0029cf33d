// Register ring unit with its own clock, resets and crossing to the core clock.
module barbtail_ring (
  // ring side
  input  logic        ring_clk,
  input  logic        slice_id,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        test_enable,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  // core side
  input  logic        clk,
  input  logic        rst_n,
  output logic [35:0] slot_table,
  output logic [5:0]  core_enable,
  output logic        inject_valid,
  output logic [1:0]  inject_mode,
  output logic [4:0]  inject_bit,
  input  logic [7:0]  ce_count,
  input  logic [7:0]  de_count,
  input  logic [7:0]  proto_count
);

  logic        ring_root_clk;       // ring_clk, or clk in test_mode
  logic        ring_unit_clk;
  logic        ring_unit_enable;
  logic        register_rst_n;      // ring reset, ring domain
  logic        either_rst_n;
  logic        ring_link_rst_n;     // either reset, ring domain
  logic        core_link_rst_n;     // either reset, core domain
  logic        node_active;
  logic        bridge_active;
  logic [35:0] program_slot;
  logic [5:0]  program_enable;
  logic        program_write;
  logic        command_pending;
  logic [1:0]  command_mode;
  logic [4:0]  command_bit;
  logic        command_taken;
  logic        counts_load;
  logic [23:0] counts_data;

  // CLOCKS
  // Scan runs the ring domain from clk, so every chain shifts on one clock.
  barbtail_clock_mux u_clock_mux (
    .clk0    (ring_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (ring_root_clk)
  );

  assign ring_unit_enable = node_active | bridge_active;

  barbtail_clock_gate u_clock_gate (
    .clk         (ring_root_clk),
    .enable      (ring_unit_enable),
    .test_enable (test_enable),
    .gated_clk   (ring_unit_clk)
  );

  // RESETS
  barbtail_reset_sync u_register_reset (
    .clk       (ring_root_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_n_out (register_rst_n)
  );

  // Both ends of the handshakes restart from idle after a reset of either
  // domain. Otherwise the side that kept its toggle would see a transfer that
  // was never sent, or lose one that was.
  assign either_rst_n = ring_rst_n & rst_n;

  barbtail_reset_sync u_ring_link_reset (
    .clk       (ring_root_clk),
    .rst_n_in  (either_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ring_link_rst_n)
  );

  barbtail_reset_sync u_core_link_reset (
    .clk       (clk),
    .rst_n_in  (either_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_link_rst_n)
  );

  // NODE
  barbtail_ring_node u_node (
    .clk             (ring_unit_clk),
    .slice_id        (slice_id),
    .rst_n           (register_rst_n),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .program_slot    (program_slot),
    .program_enable  (program_enable),
    .program_write   (program_write),
    .command_pending (command_pending),
    .command_mode    (command_mode),
    .command_bit     (command_bit),
    .command_taken   (command_taken),
    .counts_load     (counts_load),
    .counts_data     (counts_data),
    .active          (node_active)
  );

  // CROSSING
  barbtail_ring_bridge u_bridge (
    .ring_clk        (ring_unit_clk),
    .ring_root_clk   (ring_root_clk),
    .ring_rst_n      (ring_link_rst_n),
    .test_enable     (test_enable),
    .program_slot    (program_slot),
    .program_enable  (program_enable),
    .program_write   (program_write),
    .command_pending (command_pending),
    .command_mode    (command_mode),
    .command_bit     (command_bit),
    .command_taken   (command_taken),
    .counts_load     (counts_load),
    .counts_data     (counts_data),
    .ring_active     (bridge_active),
    .clk             (clk),
    .rst_n           (rst_n),
    .link_rst_n      (core_link_rst_n),
    .slot_table      (slot_table),
    .core_enable     (core_enable),
    .inject_valid    (inject_valid),
    .inject_mode     (inject_mode),
    .inject_bit      (inject_bit),
    .ce_count        (ce_count),
    .de_count        (de_count),
    .proto_count     (proto_count)
  );

endmodule
