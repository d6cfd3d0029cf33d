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
  logic        register_rst_n;      // ring reset, frame and ring outputs
  logic        program_reset_seen_n;
  logic        program_rst_n;       // ring reset on a ring edge, programmed registers
  logic        copy_reset_caught_n;
  logic        copy_reset_seen_n;
  logic        copy_rst_n;          // core reset on a ring edge, counter copies
  logic        either_rst_n;
  logic        link_caught_n;
  logic        link_cause_n;
  logic        core_link_lead_n;
  logic        core_link_rst_n;     // program transfer, core end
  logic        ring_link_seen_n;
  logic        ring_link_rst_n;     // program transfer, ring end
  logic        ring_counts_lead_n;
  logic        ring_counts_rst_n;   // counter transfer, ring end
  logic        core_counts_seen_n;
  logic        core_counts_rst_n;   // counter transfer, core end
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

  // The programmed registers and the inject command clear on a ring edge, so that the held
  // bundle never samples them while they clear.
  barbtail_sync_plain u_program_reset (
    .clk (ring_root_clk),
    .d   (register_rst_n),
    .q   (program_reset_seen_n)
  );

  assign program_rst_n = test_mode ? ring_rst_n : program_reset_seen_n;

  // The counter copies clear on a core reset alone, on a ring edge. A core reset can be shorter
  // than a ring cycle, so the catch holds it until the ring clock has seen it.
  barbtail_sync u_copy_reset_catch (
    .clk   (ring_root_clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (copy_reset_caught_n)
  );

  barbtail_sync_plain u_copy_reset (
    .clk (ring_root_clk),
    .d   (copy_reset_caught_n),
    .q   (copy_reset_seen_n)
  );

  assign copy_rst_n = test_mode ? rst_n : copy_reset_seen_n;

  // A reset of either domain clears both ends of both handshakes, each end on an edge of its own
  // clock. The receiving end of each transfer clears first and stays cleared until the sending
  // end has cleared, so neither end takes a toggle that the other end dropped.
  assign either_rst_n = ring_rst_n & rst_n;

  barbtail_sync u_link_catch (
    .clk   (clk),
    .rst_n (either_rst_n),
    .d     (1'b1),
    .q     (link_caught_n)
  );

  barbtail_sync_plain u_link_cause (
    .clk (clk),
    .d   (link_caught_n),
    .q   (link_cause_n)
  );

  barbtail_link_leader u_core_link (
    .clk            (clk),
    .cause_n        (link_cause_n),
    .follower_rst_n (ring_link_seen_n),
    .link_rst_n     (core_link_lead_n)
  );

  barbtail_sync_plain u_ring_link (
    .clk (ring_root_clk),
    .d   (core_link_lead_n),
    .q   (ring_link_seen_n)
  );

  barbtail_link_leader u_ring_counts_link (
    .clk            (ring_root_clk),
    .cause_n        (program_reset_seen_n & copy_reset_seen_n),
    .follower_rst_n (core_counts_seen_n),
    .link_rst_n     (ring_counts_lead_n)
  );

  barbtail_sync_plain u_core_counts_link (
    .clk (clk),
    .d   (ring_counts_lead_n),
    .q   (core_counts_seen_n)
  );

  // Scan drives every link reset from the ports.
  assign core_link_rst_n = test_mode ? either_rst_n : core_link_lead_n;
  assign ring_link_rst_n = test_mode ? either_rst_n : ring_link_seen_n;
  assign ring_counts_rst_n = test_mode ? either_rst_n : ring_counts_lead_n;
  assign core_counts_rst_n = test_mode ? either_rst_n : core_counts_seen_n;

  // NODE
  barbtail_ring_node u_node (
    .clk             (ring_unit_clk),
    .slice_id        (slice_id),
    .rst_n           (register_rst_n),
    .program_rst_n   (program_rst_n),
    .copy_rst_n      (copy_rst_n),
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
    .ring_clk           (ring_unit_clk),
    .ring_root_clk      (ring_root_clk),
    .ring_program_rst_n (ring_link_rst_n),
    .ring_counts_rst_n  (ring_counts_rst_n),
    .test_enable        (test_enable),
    .program_slot       (program_slot),
    .program_enable     (program_enable),
    .program_write      (program_write),
    .command_pending    (command_pending),
    .command_mode       (command_mode),
    .command_bit        (command_bit),
    .command_taken      (command_taken),
    .counts_load        (counts_load),
    .counts_data        (counts_data),
    .ring_active        (bridge_active),
    .clk                (clk),
    .rst_n              (rst_n),
    .core_program_rst_n (core_link_rst_n),
    .core_counts_rst_n  (core_counts_rst_n),
    .slot_table         (slot_table),
    .core_enable        (core_enable),
    .inject_valid       (inject_valid),
    .inject_mode        (inject_mode),
    .inject_bit         (inject_bit),
    .ce_count           (ce_count),
    .de_count           (de_count),
    .proto_count        (proto_count)
  );

endmodule
