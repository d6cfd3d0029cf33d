// Barbtail-DIR directory slice, top level.
module barbtail_dir
  import barbtail_pkg::*;
#(
  parameter int TRACKER_ENTRIES = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        slice_id,           // strap, constant while either reset is released
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        core0_req_valid,
  input  logic [39:0] core0_req_data,
  output logic        core0_req_credit,
  output logic        core0_snp_valid,
  output logic [31:0] core0_snp_data,
  input  logic        core0_snp_ready,
  input  logic        core0_ack_valid,
  input  logic [5:0]  core0_ack_id,
  output logic        core0_cpl_valid,
  output logic [11:0] core0_cpl_data,

  input  logic        core1_req_valid,
  input  logic [39:0] core1_req_data,
  output logic        core1_req_credit,
  output logic        core1_snp_valid,
  output logic [31:0] core1_snp_data,
  input  logic        core1_snp_ready,
  input  logic        core1_ack_valid,
  input  logic [5:0]  core1_ack_id,
  output logic        core1_cpl_valid,
  output logic [11:0] core1_cpl_data,

  input  logic        core2_req_valid,
  input  logic [39:0] core2_req_data,
  output logic        core2_req_credit,
  output logic        core2_snp_valid,
  output logic [31:0] core2_snp_data,
  input  logic        core2_snp_ready,
  input  logic        core2_ack_valid,
  input  logic [5:0]  core2_ack_id,
  output logic        core2_cpl_valid,
  output logic [11:0] core2_cpl_data,

  input  logic        core3_req_valid,
  input  logic [39:0] core3_req_data,
  output logic        core3_req_credit,
  output logic        core3_snp_valid,
  output logic [31:0] core3_snp_data,
  input  logic        core3_snp_ready,
  input  logic        core3_ack_valid,
  input  logic [5:0]  core3_ack_id,
  output logic        core3_cpl_valid,
  output logic [11:0] core3_cpl_data,

  input  logic        core4_req_valid,
  input  logic [39:0] core4_req_data,
  output logic        core4_req_credit,
  output logic        core4_snp_valid,
  output logic [31:0] core4_snp_data,
  input  logic        core4_snp_ready,
  input  logic        core4_ack_valid,
  input  logic [5:0]  core4_ack_id,
  output logic        core4_cpl_valid,
  output logic [11:0] core4_cpl_data,

  input  logic        core5_req_valid,
  input  logic [39:0] core5_req_data,
  output logic        core5_req_credit,
  output logic        core5_snp_valid,
  output logic [31:0] core5_snp_data,
  input  logic        core5_snp_ready,
  input  logic        core5_ack_valid,
  input  logic [5:0]  core5_ack_id,
  output logic        core5_cpl_valid,
  output logic [11:0] core5_cpl_data,

  output logic        l2_req_valid,
  output logic [39:0] l2_req_data,
  input  logic        l2_req_ready,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data
);

  localparam int ENTRIES = TRACKER_ENTRIES;
  localparam int INDEX_WIDTH = $clog2(ENTRIES);
  localparam int NORTH = CORES / 2;

  // PORT BUNDLES
  logic [CORES-1:0]        req_valid;
  logic [CORES-1:0][39:0]  req_data;
  logic [CORES-1:0]        req_credit;
  logic [CORES-1:0]        snp_valid;
  logic [CORES-1:0][31:0]  snp_data;
  logic [CORES-1:0]        snp_ready;
  logic [CORES-1:0]        ack_valid_in;
  logic [CORES-1:0][5:0]   ack_id_in;
  logic [CORES-1:0]        cpl_valid;
  logic [CORES-1:0][11:0]  cpl_data;

  assign req_valid = {core5_req_valid, core4_req_valid, core3_req_valid,
                      core2_req_valid, core1_req_valid, core0_req_valid};
  assign req_data = {core5_req_data, core4_req_data, core3_req_data,
                     core2_req_data, core1_req_data, core0_req_data};
  assign snp_ready = {core5_snp_ready, core4_snp_ready, core3_snp_ready,
                      core2_snp_ready, core1_snp_ready, core0_snp_ready};
  assign ack_valid_in = {core5_ack_valid, core4_ack_valid, core3_ack_valid,
                         core2_ack_valid, core1_ack_valid, core0_ack_valid};
  assign ack_id_in = {core5_ack_id, core4_ack_id, core3_ack_id,
                      core2_ack_id, core1_ack_id, core0_ack_id};

  assign {core5_req_credit, core4_req_credit, core3_req_credit,
          core2_req_credit, core1_req_credit, core0_req_credit} = req_credit;
  assign {core5_snp_valid, core4_snp_valid, core3_snp_valid,
          core2_snp_valid, core1_snp_valid, core0_snp_valid} = snp_valid;
  assign {core5_snp_data, core4_snp_data, core3_snp_data,
          core2_snp_data, core1_snp_data, core0_snp_data} = snp_data;
  assign {core5_cpl_valid, core4_cpl_valid, core3_cpl_valid,
          core2_cpl_valid, core1_cpl_valid, core0_cpl_valid} = cpl_valid;
  assign {core5_cpl_data, core4_cpl_data, core3_cpl_data,
          core2_cpl_data, core1_cpl_data, core0_cpl_data} = cpl_data;

  // The chains are stitched in the layout.
  assign scan_out = '0;

  // CORE RESET
  logic core_rst_n;

  barbtail_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // INTERNAL SIGNALS
  logic                              initialising;
  logic                              credit_init;
  logic                              open;

  logic [CORES-1:0]                  head_valid;
  logic [CORES-1:0][39:0]            head_data;
  logic [CORES-1:0][25:0]            head_line;
  logic [CORES-1:0]                  head_blocked;
  logic [CORES-1:0]                  pop;
  logic [CORES-1:0]                  overflow;
  logic [CORES-1:0]                  ingress_active;

  logic [CORES-1:0]                  snoop_push;
  logic [CORES-1:0][31:0]            snoop_push_data;
  logic [CORES-1:0]                  snoop_room;
  logic [CORES-1:0]                  snoop_active;

  logic [CORES-1:0]                  ack_valid;
  logic [CORES-1:0][5:0]             ack_id;
  logic [CORES-1:0]                  ack_active;
  logic [CORES-1:0]                  ack_error;
  logic [CORES-1:0]                  grant_active;

  logic [3*SLOTS-1:0]                slot_table;
  logic [CORES-1:0]                  core_enable;
  logic                              inject_valid;
  logic [1:0]                        inject_mode;
  logic [4:0]                        inject_bit;
  logic [7:0]                        ce_count;
  logic [7:0]                        de_count;
  logic [7:0]                        proto_count;

  logic [CORES-1:0]                  may_take;
  logic [CORES-1:0]                  replay_valid;
  logic [CORES-1:0][INDEX_WIDTH-1:0] replay_index;
  logic                              issue;
  logic                              issue_alloc;
  logic                              issue_replay;
  logic [INDEX_WIDTH-1:0]            issue_index;
  logic [2:0]                        issue_core;
  logic [25:0]                       alloc_line;
  logic [9:0]                        alloc_tag;
  logic [2:0]                        alloc_class;
  logic [INDEX_WIDTH-1:0]            alloc_index;
  logic                              order_active;

  logic [25:1]                       lookup_line;
  logic [2:0]                        lookup_class;
  logic [2:0]                        lookup_core;
  logic [1:0]                        lookup_way;
  logic                              lookup_install;
  logic                              lookup_miss_wait;
  logic                              lookup_tail;
  logic [WAYS-1:0]                   lookup_busy;
  logic [WAYS-1:0][INDEX_WIDTH-1:0]  lookup_holder;
  logic                              lookup_waiter;
  logic [INDEX_WIDTH-1:0]            lookup_waiter_index;
  logic                              dispatch_valid;
  dispatch_t                         dispatch;
  logic [ENTRIES-1:0]                free_vector;
  logic                              tracker_active;
  logic                              replay_any;
  logic [ENTRIES-1:0]                grant_pending;

  logic [ENTRIES-1:0]                grant_due_final;
  logic [ENTRIES-1:0]                grant_due_once;
  logic [ENTRIES-1:0][CORES-1:0]     entry_core_select;
  logic [ENTRIES-1:0][11:0]          entry_completion;
  logic [ENTRIES-1:0]                grant_taken;
  logic [CORES-1:0]                  final_taken;
  logic [ENTRIES-1:0]                l2_ready;
  logic [ENTRIES-1:0][39:0]          entry_l2_request;
  logic [ENTRIES-1:0]                l2_taken;
  logic                              l2_active;

  logic [2*WAYS-1:0]                 read_en;
  logic [8:0]                        read_addr;
  logic [2*WAYS-1:0][31:0]           read_data;
  logic [2*WAYS-1:0]                 write_en;
  logic [8:0]                        write_addr;
  logic [WAYS-1:0][31:0]             write_data;
  logic                              single_event;
  logic                              double_event;
  logic                              protocol_event;
  logic                              pipe_active;

  // The cycle of credit_init still belongs to the initialisation, because the first credit is
  // visible only in the next one. Acknowledges are ignored and the slot pointer holds until then.
  assign open = ~initialising & ~credit_init;

  // UNIT CLOCK GATES
  logic north_clk;
  logic south_clk;
  logic tracker_clk;
  logic pipe_clk;
  logic north_enable;
  logic south_enable;
  logic tracker_enable;

  // Each enable covers every register change of its unit. Late pick results stay out, because a
  // root gate needs its enable early: a pop or push always comes with a term that is already set.
  assign north_enable = credit_init | (|ingress_active[NORTH-1:0]) | (|snoop_active[NORTH-1:0])
                      | (|req_valid[NORTH-1:0]) | (|ack_active[NORTH-1:0]) | (|grant_active[NORTH-1:0]);
  assign south_enable = credit_init | (|ingress_active[CORES-1:NORTH]) | (|snoop_active[CORES-1:NORTH])
                      | (|req_valid[CORES-1:NORTH]) | (|ack_active[CORES-1:NORTH]) | (|grant_active[CORES-1:NORTH]);
  assign tracker_enable = tracker_active | order_active | l2_active;

  barbtail_clock_gate u_north_gate (
    .clk         (clk),
    .enable      (north_enable),
    .test_enable (scan_en),
    .gated_clk   (north_clk)
  );

  barbtail_clock_gate u_south_gate (
    .clk         (clk),
    .enable      (south_enable),
    .test_enable (scan_en),
    .gated_clk   (south_clk)
  );

  barbtail_clock_gate u_tracker_gate (
    .clk         (clk),
    .enable      (tracker_enable),
    .test_enable (scan_en),
    .gated_clk   (tracker_clk)
  );

  barbtail_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_active),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // CORE PORTS
  for (genvar n = 0; n < CORES; n++) begin : g_core
    logic port_clk;

    assign port_clk = (n < NORTH) ? north_clk : south_clk;
    assign head_line[n] = head_data[n][39:14];

    barbtail_ingress u_ingress (
      .clk         (port_clk),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .open        (open),
      .credit_init (credit_init),
      .req_valid   (req_valid[n]),
      .req_data    (req_data[n]),
      .req_credit  (req_credit[n]),
      .head_valid  (head_valid[n]),
      .head_data   (head_data[n]),
      .pop         (pop[n]),
      .overflow    (overflow[n]),
      .active      (ingress_active[n])
    );

    barbtail_snoop_queue u_snoop_queue (
      .clk         (port_clk),
      .rst_n       (core_rst_n),
      .test_enable (scan_en),
      .push        (snoop_push[n]),
      .push_data   (snoop_push_data[n]),
      .room        (snoop_room[n]),
      .snp_valid   (snp_valid[n]),
      .snp_data    (snp_data[n]),
      .snp_ready   (snp_ready[n]),
      .active      (snoop_active[n])
    );

    barbtail_ack_port u_ack_port (
      .clk          (port_clk),
      .rst_n        (core_rst_n),
      .open         (open),
      .ack_valid_in (ack_valid_in[n]),
      .ack_id_in    (ack_id_in[n]),
      .ack_valid    (ack_valid[n]),
      .ack_id       (ack_id[n]),
      .active       (ack_active[n])
    );
  end

  // SCHEDULER
  barbtail_scheduler #(
    .ENTRIES     (ENTRIES),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_scheduler (
    .clk           (clk),
    .slice_id      (slice_id),
    .order_clk     (tracker_clk),
    .rst_n         (core_rst_n),
    .running       (open),
    .slot_table    (slot_table),
    .core_enable   (core_enable),
    .head_valid    (head_valid),
    .head_data     (head_data),
    .head_blocked  (head_blocked),
    .may_take      (may_take),
    .replay_valid  (replay_valid),
    .replay_index  (replay_index),
    .issue         (issue),
    .issue_alloc   (issue_alloc),
    .issue_replay  (issue_replay),
    .issue_index   (issue_index),
    .issue_core    (issue_core),
    .alloc_line    (alloc_line),
    .alloc_tag     (alloc_tag),
    .alloc_class   (alloc_class),
    .pop           (pop),
    .order_active  (order_active)
  );

  // TRACKER
  barbtail_tracker #(
    .ENTRIES     (ENTRIES),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_tracker (
    .clk                 (tracker_clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .head_valid          (head_valid),
    .head_line           (head_line),
    .head_blocked        (head_blocked),
    .core_enable         (core_enable),
    .may_take            (may_take),
    .replay_valid        (replay_valid),
    .replay_index        (replay_index),
    .issue_alloc         (issue_alloc),
    .alloc_line          (alloc_line),
    .alloc_tag           (alloc_tag),
    .alloc_class         (alloc_class),
    .alloc_core          (issue_core),
    .alloc_index         (alloc_index),
    .issue_replay        (issue_replay),
    .issue_index         (issue_index),
    .lookup_line         (lookup_line),
    .lookup_class        (lookup_class),
    .lookup_core         (lookup_core),
    .lookup_way          (lookup_way),
    .lookup_install      (lookup_install),
    .lookup_miss_wait    (lookup_miss_wait),
    .lookup_tail         (lookup_tail),
    .lookup_busy         (lookup_busy),
    .lookup_holder       (lookup_holder),
    .lookup_waiter       (lookup_waiter),
    .lookup_waiter_index (lookup_waiter_index),
    .dispatch_valid      (dispatch_valid),
    .dispatch            (dispatch),
    .free_vector         (free_vector),
    .ack_valid           (ack_valid),
    .ack_id              (ack_id),
    .ack_error           (ack_error),
    .snoop_room          (snoop_room),
    .snoop_push          (snoop_push),
    .snoop_data          (snoop_push_data),
    .grant_due_final     (grant_due_final),
    .grant_due_once      (grant_due_once),
    .grant_pending       (grant_pending),
    .entry_core_select   (entry_core_select),
    .entry_completion    (entry_completion),
    .grant_taken         (grant_taken),
    .final_taken         (final_taken),
    .l2_ready            (l2_ready),
    .entry_l2_request    (entry_l2_request),
    .l2_taken            (l2_taken),
    .replay_any          (replay_any),
    .active              (tracker_active)
  );

  // DIRECTORY PIPELINE
  barbtail_dir_pipe #(
    .ENTRIES     (ENTRIES),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_pipe (
    .clk                 (pipe_clk),
    .rst_n               (core_rst_n),
    .test_enable         (scan_en),
    .issue               (issue),
    .issue_entry         (issue_replay ? issue_index : alloc_index),
    .issue_possible      ((|head_valid) | replay_any),
    .lookup_line         (lookup_line),
    .lookup_class        (lookup_class),
    .lookup_core         (lookup_core),
    .lookup_way          (lookup_way),
    .lookup_install      (lookup_install),
    .lookup_miss_wait    (lookup_miss_wait),
    .lookup_tail         (lookup_tail),
    .lookup_busy         (lookup_busy),
    .lookup_holder       (lookup_holder),
    .lookup_waiter       (lookup_waiter),
    .lookup_waiter_index (lookup_waiter_index),
    .free_vector         (free_vector),
    .read_en             (read_en),
    .read_addr           (read_addr),
    .read_data           (read_data),
    .write_en            (write_en),
    .write_addr          (write_addr),
    .write_data          (write_data),
    .inject_valid        (inject_valid),
    .inject_mode         (inject_mode),
    .inject_bit          (inject_bit),
    .dispatch_valid      (dispatch_valid),
    .dispatch            (dispatch),
    .single_event        (single_event),
    .double_event        (double_event),
    .protocol_event      (protocol_event),
    .initialising        (initialising),
    .credit_init         (credit_init),
    .active              (pipe_active)
  );

  // DIRECTORY MACROS
  // Bank b keeps way w in macro b*4+w, and both banks share the write data of a way.
  for (genvar m = 0; m < 2 * WAYS; m++) begin : g_way
    barbtail_dir_sram u_sram (
      .clk        (pipe_clk),
      .read_en    (read_en[m]),
      .read_addr  (read_addr),
      .read_data  (read_data[m]),
      .write_en   (write_en[m]),
      .write_addr (write_addr),
      .write_data (write_data[m % WAYS])
    );
  end

  // COMPLETIONS
  barbtail_grant #(
    .ENTRIES     (ENTRIES),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_grant (
    .north_clk         (north_clk),
    .south_clk         (south_clk),
    .rst_n             (core_rst_n),
    .due_final         (grant_due_final),
    .due_once          (grant_due_once),
    .pending           (grant_pending),
    .entry_core_select (entry_core_select),
    .entry_completion  (entry_completion),
    .grant_taken       (grant_taken),
    .final_taken       (final_taken),
    .cpl_valid         (cpl_valid),
    .cpl_data          (cpl_data),
    .active            (grant_active)
  );

  // L2 OUTPUT
  barbtail_l2_out #(
    .ENTRIES     (ENTRIES),
    .INDEX_WIDTH (INDEX_WIDTH)
  ) u_l2_out (
    .clk           (tracker_clk),
    .rst_n         (core_rst_n),
    .request       (l2_ready),
    .entry_request (entry_l2_request),
    .taken         (l2_taken),
    .l2_req_valid  (l2_req_valid),
    .l2_req_data   (l2_req_data),
    .l2_req_ready  (l2_req_ready),
    .active        (l2_active)
  );

  // ERROR COUNTERS
  barbtail_error_counters #(
    .EVENTS (2 * CORES + 1)
  ) u_counters (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_enable     (scan_en),
    .single_event    (single_event),
    .double_event    (double_event),
    .protocol_events ({ack_error, overflow, protocol_event}),
    .ce_count        (ce_count),
    .de_count        (de_count),
    .proto_count     (proto_count)
  );

  // REGISTER RING
  barbtail_ring u_ring (
    .ring_clk       (ring_clk),
    .slice_id       (slice_id),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .test_enable    (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .slot_table     (slot_table),
    .core_enable    (core_enable),
    .inject_valid   (inject_valid),
    .inject_mode    (inject_mode),
    .inject_bit     (inject_bit),
    .ce_count       (ce_count),
    .de_count       (de_count),
    .proto_count    (proto_count)
  );

endmodule
