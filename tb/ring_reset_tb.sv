`timescale 1ns/1ps

import barbtail_bench_pkg::*;

module ring_reset_tb;

  localparam real CLK_PERIOD_NS = 12.82;
  localparam real RING_PERIOD_NS = 50.0;
  localparam real SKEW_NS = 0.1;                 // reset tree skew between two ends of a handshake
  localparam real LEAD_NS = 0.05;                // early reset ahead of the receiving clock edge
  localparam real PRE_EDGE_NS = 0.01;            // ring sampling point before each rising edge
  localparam int CORE_RESET_EDGES = 3;
  localparam int RING_RESET_EDGES = 2;
  localparam int ATTEMPTS = 8;
  localparam logic [35:0] SLOT_RESET = {3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0, 3'd5, 3'd4, 3'd3, 3'd2, 3'd1, 3'd0};
  localparam logic [48:0] COPY_RESET = {SLOT_RESET, 6'h3F, 2'd0, 5'd0};

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic slice_id = 1'b0;
  logic test_mode = 1'b0;
  int seed;
  string test_name;
  real ring_phase_ns;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("test=%s", test_name)) test_name = "ring_counts";
    test_mode = test_name == "testmode_ring_reset";
    ring_phase_ns = ((seed * 7919) % 4900 + 50) / 100.0;
    forever #(CLK_PERIOD_NS / 2.0) clk = ~clk;
  end

  // The ring side is also sampled just before each rising edge, because a handshake end can clear
  // asynchronously between the falling and the rising edge.
  event ring_edge_due;

  // In test_mode the ring domain runs on clk, so the ring port is driven on that clock too.
  initial begin
    #1.0;
    if (test_mode) forever @(clk) ring_clk = clk;
    #(ring_phase_ns);
    forever begin
      #(RING_PERIOD_NS / 2.0 - PRE_EDGE_NS);
      ->ring_edge_due;
      #(PRE_EDGE_NS);
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  // PORTS
  logic [5:0] req_valid = '0;
  logic [39:0] req_data [CORES];
  wire [5:0] req_credit;
  wire [5:0] snp_valid;
  wire [31:0] snp_data [CORES];
  wire [5:0] cpl_valid;
  wire [11:0] cpl_data [CORES];
  wire l2_req_valid;
  wire [39:0] l2_req_data;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [7:0] scan_out;

  initial foreach (req_data[c]) req_data[c] = '0;

  barbtail_dir dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .test_mode(test_mode), .slice_id(slice_id), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .core0_req_valid(req_valid[0]), .core0_req_data(req_data[0]), .core0_req_credit(req_credit[0]),
    .core0_snp_valid(snp_valid[0]), .core0_snp_data(snp_data[0]), .core0_snp_ready(1'b1),
    .core0_ack_valid(1'b0), .core0_ack_id(6'd0), .core0_cpl_valid(cpl_valid[0]), .core0_cpl_data(cpl_data[0]),
    .core1_req_valid(req_valid[1]), .core1_req_data(req_data[1]), .core1_req_credit(req_credit[1]),
    .core1_snp_valid(snp_valid[1]), .core1_snp_data(snp_data[1]), .core1_snp_ready(1'b1),
    .core1_ack_valid(1'b0), .core1_ack_id(6'd0), .core1_cpl_valid(cpl_valid[1]), .core1_cpl_data(cpl_data[1]),
    .core2_req_valid(req_valid[2]), .core2_req_data(req_data[2]), .core2_req_credit(req_credit[2]),
    .core2_snp_valid(snp_valid[2]), .core2_snp_data(snp_data[2]), .core2_snp_ready(1'b1),
    .core2_ack_valid(1'b0), .core2_ack_id(6'd0), .core2_cpl_valid(cpl_valid[2]), .core2_cpl_data(cpl_data[2]),
    .core3_req_valid(req_valid[3]), .core3_req_data(req_data[3]), .core3_req_credit(req_credit[3]),
    .core3_snp_valid(snp_valid[3]), .core3_snp_data(snp_data[3]), .core3_snp_ready(1'b1),
    .core3_ack_valid(1'b0), .core3_ack_id(6'd0), .core3_cpl_valid(cpl_valid[3]), .core3_cpl_data(cpl_data[3]),
    .core4_req_valid(req_valid[4]), .core4_req_data(req_data[4]), .core4_req_credit(req_credit[4]),
    .core4_snp_valid(snp_valid[4]), .core4_snp_data(snp_data[4]), .core4_snp_ready(1'b1),
    .core4_ack_valid(1'b0), .core4_ack_id(6'd0), .core4_cpl_valid(cpl_valid[4]), .core4_cpl_data(cpl_data[4]),
    .core5_req_valid(req_valid[5]), .core5_req_data(req_data[5]), .core5_req_credit(req_credit[5]),
    .core5_snp_valid(snp_valid[5]), .core5_snp_data(snp_data[5]), .core5_snp_ready(1'b1),
    .core5_ack_valid(1'b0), .core5_ack_id(6'd0), .core5_cpl_valid(cpl_valid[5]), .core5_cpl_data(cpl_data[5]),
    .l2_req_valid(l2_req_valid), .l2_req_data(l2_req_data), .l2_req_ready(1'b1),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data)
  );

  // REPORT
  barbtail_report report = new();
  longint cycle = 0;

  always @(posedge clk) begin
    cycle++;
    report.cycle = cycle;
  end

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (report.errors > 0) $display("BENCH FAIL %0d errors in run %s", report.errors, test_name);
    else $display("BENCH PASS");
    $finish;
  endfunction

  initial begin
    #(2ms);
    report.fail($sformatf("run %s did not finish", test_name));
    finish_run();
  end

  // CORE PORTS
  int credits [CORES];
  int completions [$];                           // core * 4096 + cpl_data
  int next_tag = 0;

  initial foreach (credits[c]) credits[c] = 0;

  always @(negedge clk) begin
    if (!rst_n) completions.delete();
    for (int c = 0; c < CORES; c++) begin
      if (!rst_n) begin
        credits[c] = 0;
      end else begin
        if (req_credit[c] === 1'b1) credits[c]++;
        if (cpl_valid[c] === 1'b1) completions.push_back(c * 4096 + int'(cpl_data[c]));
      end
    end
  end

  task automatic wait_credits();
    longint start = cycle;
    bit ready = 0;
    while (!ready) begin
      @(negedge clk);
      ready = 1;
      for (int c = 0; c < CORES; c++) if (credits[c] < QUEUE_DEPTH) ready = 0;
      if (cycle - start > INIT_CYCLES + 200) begin
        report.fail("credits not returned after the initialisation");
        return;
      end
    end
  endtask

  task automatic send_requests(logic [5:0] senders, int unsigned line, int op);
    @(negedge clk);
    for (int c = 0; c < CORES; c++) begin
      if (!senders[c]) continue;
      req_valid[c] = 1'b1;
      req_data[c] = pack_request(line, op, next_tag);
      next_tag = (next_tag + 1) % 1024;
      credits[c]--;
    end
    @(negedge clk);
    req_valid = '0;
    foreach (req_data[c]) req_data[c] = '0;
  endtask

  task automatic expect_grant(int core, int grant, string what);
    longint start = cycle;
    int found = -1;
    logic [11:0] completion;
    while (found < 0) begin
      foreach (completions[i]) if (found < 0 && completions[i] / 4096 == core) found = i;
      if (found >= 0) break;
      @(negedge clk);
      if (cycle - start > 200) begin
        report.fail($sformatf("%s: no completion at core %0d", what, core));
        return;
      end
    end
    completion = 12'(completions[found] % 4096);
    completions.delete(found);
    if (completion[1:0] != grant)
      report.fail($sformatf("%s: core %0d granted %0d, expected %0d", what, core, completion[1:0], grant));
  endtask

  // RING PORTS
  // Beats are driven at the falling edge, so a beat queued after a rising edge enters at the next.
  logic [8:0] ring_beats [$];
  int ring_position = -1;
  logic [7:0] ring_out_node;
  logic [7:0] ring_out_command;
  int ring_reads = 0;
  int ring_value = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      ring_position++;
      if (ring_position == 0) ring_out_node = ring_out_data;
      if (ring_position == 1) ring_out_command = ring_out_data;
      if (ring_position == 2 && ring_out_node == ring_node() && !ring_out_command[7]) begin
        ring_value = ring_out_data;
        ring_reads++;
      end
    end else begin
      ring_position = -1;
    end
    if (ring_beats.size() > 0) begin
      {ring_in_valid, ring_in_data} = ring_beats.pop_front();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
    end
  end

  // ring outputs held in a ring reset
  always @(negedge ring_clk)
    if (ring_rst_n === 1'b0 && ring_out_valid !== 1'b0)
      report.fail($sformatf("ring_out_valid is %b at %0.3f ns while ring_rst_n is low", ring_out_valid, $realtime));

  task automatic ring_queue(logic [7:0] command, logic [7:0] data);
    ring_beats.push_back({1'b1, ring_node()});
    ring_beats.push_back({1'b1, command});
    ring_beats.push_back({1'b1, data});
    ring_beats.push_back({1'b0, 8'h00});
  endtask

  task automatic ring_write(int index, int data);
    ring_queue(8'h80 | index[7:0], data[7:0]);
    while (ring_beats.size() > 0) @(negedge ring_clk);
  endtask

  task automatic ring_read(int index, output int value);
    int reads_before = ring_reads;
    int waited = 0;
    ring_queue(index[7:0], 8'h5A);
    while (ring_reads == reads_before) begin
      @(negedge ring_clk);
      if (++waited > 20) begin
        report.fail($sformatf("ring read of register 0x%02h came back with no data beat", index));
        value = -1;
        return;
      end
    end
    value = ring_value;
  endtask

  task automatic ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // RESETS
  task automatic power_up();
    slice_strap = seed % 2;
    slice_id = slice_strap[0];

    // Both clocks run before the resets fall. The reset synchronizers start from random values,
    // and a reset net that starts low has no falling edge to clear the flops behind it.
    repeat (3) @(posedge ring_clk);
    repeat (1 + seed % 5) @(posedge clk);
    #(CLK_PERIOD_NS / 3.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (4) @(posedge clk);
        #(CLK_PERIOD_NS / 4.0);
        rst_n = 1'b1;
      end
      begin
        repeat (3) @(posedge ring_clk);
        #(RING_PERIOD_NS / 4.0);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // Low across exactly two rising edges, then a frame may start at the third edge after release.
  task automatic ring_reset(real offset_ns);
    @(posedge ring_clk);
    #(offset_ns);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_EDGES) @(posedge ring_clk);
    #(offset_ns);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
  endtask

  task automatic core_reset();
    rst_n = 1'b0;
    repeat (CORE_RESET_EDGES) @(posedge clk);
    #(CLK_PERIOD_NS / 4.0);
    rst_n = 1'b1;
  endtask

  // BRIDGE VIEW
  wire [48:0] core_copy = {dut.u_ring.u_bridge.slot_table, dut.u_ring.u_bridge.core_enable,
                           dut.u_ring.u_bridge.inject_mode, dut.u_ring.u_bridge.inject_bit};
  wire inject_valid = dut.u_ring.u_bridge.inject_valid;
  wire command_pending = dut.u_ring.u_node.command_pending;
  wire program_request = dut.u_ring.u_bridge.program_request;
  wire program_ack_seen = dut.u_ring.u_bridge.program_ack_seen;

  // SKEW MODEL, CORE END OF THE PROGRAM TRANSFER
  // The late flops keep the value of the last falling edge of their clock, because at the moment
  // the early flop clears their own reset may already have cleared them in the same time step.
  // A release does not rerun an asynchronous reset, so a late flop with that reset is forced to
  // its reset value before it is released.
  bit core_skew_armed = 1'b0;
  real core_skew_time = -1.0;
  logic ack_sampled;
  logic ack_kept;
  logic [35:0] held_slot_sampled;
  logic [5:0] held_enable_sampled;
  logic held_command_sampled;
  logic [1:0] held_mode_sampled;
  logic [4:0] held_bit_sampled;
  logic [35:0] held_slot_kept;
  logic [5:0] held_enable_kept;
  logic held_command_kept;
  logic [1:0] held_mode_kept;
  logic [4:0] held_bit_kept;

  always @(negedge clk) ack_sampled = dut.u_ring.u_bridge.program_ack;

  always @(negedge ring_clk) begin
    held_slot_sampled = dut.u_ring.u_bridge.held_slot;
    held_enable_sampled = dut.u_ring.u_bridge.held_enable;
    held_command_sampled = dut.u_ring.u_bridge.held_command;
    held_mode_sampled = dut.u_ring.u_bridge.held_mode;
    held_bit_sampled = dut.u_ring.u_bridge.held_bit;
  end

  always @(negedge dut.u_ring.u_bridge.u_program_request_sync.u_stage1.RESET_B) begin
    if (core_skew_armed) begin
      core_skew_armed = 1'b0;
      core_skew_time = $realtime;
      ack_kept = ack_sampled;
      held_slot_kept = held_slot_sampled;
      held_enable_kept = held_enable_sampled;
      held_command_kept = held_command_sampled;
      held_mode_kept = held_mode_sampled;
      held_bit_kept = held_bit_sampled;
      force dut.u_ring.u_bridge.program_ack = ack_kept;
      force dut.u_ring.u_bridge.held_slot = held_slot_kept;
      force dut.u_ring.u_bridge.held_enable = held_enable_kept;
      force dut.u_ring.u_bridge.held_command = held_command_kept;
      force dut.u_ring.u_bridge.held_mode = held_mode_kept;
      force dut.u_ring.u_bridge.held_bit = held_bit_kept;
      #(SKEW_NS);
      force dut.u_ring.u_bridge.program_ack = 1'b0;
      release dut.u_ring.u_bridge.program_ack;
      release dut.u_ring.u_bridge.held_slot;
      release dut.u_ring.u_bridge.held_enable;
      release dut.u_ring.u_bridge.held_command;
      release dut.u_ring.u_bridge.held_mode;
      release dut.u_ring.u_bridge.held_bit;
    end
  end

  // SKEW MODEL, RING END OF THE PROGRAM TRANSFER
  // program_request shares its reset net with the first stage of the acknowledge synchronizer.
  bit ring_skew_armed = 1'b0;
  real ring_skew_time = -1.0;
  logic link_ready_sampled;
  logic ack_stage0_sampled;
  logic ack_stage1_sampled;
  logic link_ready_kept;
  logic ack_stage0_kept;
  logic ack_stage1_kept;

  always @(negedge ring_clk) begin
    link_ready_sampled = dut.u_ring.u_bridge.link_ready;
    ack_stage0_sampled = dut.u_ring.u_bridge.u_program_ack_sync.u_stage0.Q;
    ack_stage1_sampled = dut.u_ring.u_bridge.u_program_ack_sync.u_stage1.Q;
  end

  always @(negedge dut.u_ring.u_bridge.u_program_ack_sync.u_stage0.RESET_B) begin
    if (ring_skew_armed) begin
      ring_skew_armed = 1'b0;
      ring_skew_time = $realtime;
      link_ready_kept = link_ready_sampled;
      ack_stage0_kept = ack_stage0_sampled;
      ack_stage1_kept = ack_stage1_sampled;
      force dut.u_ring.u_bridge.link_ready = link_ready_kept;
      force dut.u_ring.u_bridge.u_program_ack_sync.u_stage0.Q = ack_stage0_kept;
      force dut.u_ring.u_bridge.u_program_ack_sync.u_stage1.Q = ack_stage1_kept;
      #(SKEW_NS);
      force dut.u_ring.u_bridge.link_ready = 1'b0;
      force dut.u_ring.u_bridge.u_program_ack_sync.u_stage0.Q = 1'b0;
      force dut.u_ring.u_bridge.u_program_ack_sync.u_stage1.Q = 1'b0;
      release dut.u_ring.u_bridge.link_ready;
      release dut.u_ring.u_bridge.u_program_ack_sync.u_stage0.Q;
      release dut.u_ring.u_bridge.u_program_ack_sync.u_stage1.Q;
    end
  end

  // COMMAND CHECK
  // A command that leaves command_pending at a ring edge must go with a transfer that starts at
  // the same edge.
  bit command_check = 1'b0;
  int commands_taken = 0;
  logic pending_before;
  logic request_before;
  logic ring_released_before;

  always @(ring_edge_due) begin
    pending_before = command_pending;
    request_before = program_request;
    ring_released_before = ring_rst_n;
  end

  always @(posedge ring_clk) begin
    #0.001;
    if (command_check && ring_released_before && ring_rst_n && pending_before === 1'b1 && command_pending === 1'b0) begin
      commands_taken++;
      if (program_request === request_before)
        report.fail($sformatf("INJECT command taken at the ring edge at %0.3f ns with program_request held at %b",
                              $realtime - 0.001, program_request));
    end
  end

  // COPY CHECK
  // From the fall of ring_rst_n the injection must not arm again, the core copy must hold while
  // the ring reset lasts, and it must change once to the reset values after the release.
  bit copy_check = 1'b0;
  logic [48:0] copy_before;
  int copy_changes_high = 0;
  int inject_pulses = 0;

  always @(negedge clk) begin
    if (inject_valid === 1'b1) inject_pulses++;
    if (copy_check) begin
      if (inject_valid === 1'b1)
        report.fail($sformatf("inject_valid pulsed at %0.3f ns, after ring_rst_n fell", $realtime));
      if (core_copy !== copy_before) begin
        if (!ring_rst_n) begin
          report.fail($sformatf("core copy changed from %h to %h while ring_rst_n was low", copy_before, core_copy));
        end else begin
          copy_changes_high++;
          if (copy_changes_high > 1)
            report.fail($sformatf("core copy changed again, from %h to %h, after the ring reset", copy_before, core_copy));
        end
        copy_before = core_copy;
      end
    end
  end

  // COUNTER LINK ORDER
  // The core end of the counter transfer must clear just after a clk edge and only once the ring
  // end has cleared. The check is off in test_mode, where both ends take the reset ports.
  bit link_check = 1'b0;
  int link_resets = 0;
  real clk_rise_ns = 0.0;

  always @(posedge clk) clk_rise_ns = $realtime;

  always @(negedge dut.u_ring.u_bridge.u_counts_ack_sync.u_stage0.RESET_B) begin
    if (link_check && !test_mode) begin
      link_resets++;
      if (dut.u_ring.u_bridge.u_counts_request_sync.u_stage0.RESET_B !== 1'b0)
        report.fail($sformatf("core end of the counter transfer cleared at %0.3f ns before the ring end", $realtime));
      if ($realtime - clk_rise_ns > 1.0)
        report.fail($sformatf("core end of the counter transfer cleared at %0.3f ns, %0.3f ns after a clk edge",
                              $realtime, $realtime - clk_rise_ns));
    end
  end

  // TESTS
  task automatic expect_register(int index, int expected, string what);
    int value;
    ring_read(index, value);
    if (value != expected)
      report.fail($sformatf("register 0x%02h reads %0d %s, expected %0d", index, value, what, expected));
  endtask

  // Leaves CE_COUNT at 1, DE_COUNT at 1 and PROTO_COUNT at 5, settled in the ring copies.
  task automatic raise_counts();
    int unsigned error_line;
    int unsigned single_line;
    int unsigned double_line;

    error_line = make_line(0, 9, 1);
    single_line = make_line(0, 20, 2);
    double_line = make_line(1, 21, 3);
    wait_credits();

    // protocol errors from five cores
    send_requests(6'b011111, error_line, 9);
    for (int c = 0; c < 5; c++) expect_grant(c, GRANT_ERROR, "opcode 9");

    // single-bit error taken by an install and seen by the evict
    ring_write(REG_INJECT, {2'd1, 1'b0, 5'd3});
    ring_cycles(16);
    send_requests(6'b000001, single_line, OP_READ_SHARED);
    expect_grant(0, GRANT_SHARED, "ReadShared after a single-bit injection");
    repeat (8) @(negedge clk);
    send_requests(6'b000001, single_line, OP_CLEAN_EVICT);
    expect_grant(0, GRANT_DONE, "CleanEvict of a line with a single-bit error");

    // double-bit error
    ring_write(REG_INJECT, {2'd2, 1'b0, 5'd3});
    ring_cycles(16);
    send_requests(6'b000001, double_line, OP_READ_SHARED);
    expect_grant(0, GRANT_SHARED, "ReadShared after a double-bit injection");
    repeat (8) @(negedge clk);
    send_requests(6'b000001, double_line, OP_CLEAN_EVICT);
    expect_grant(0, GRANT_ERROR, "CleanEvict of a line with a double-bit error");
    ring_cycles(30);
  endtask

  task automatic test_ring_counts();
    int counts [3] = '{1, 1, 5};

    power_up();
    raise_counts();
    for (int i = 0; i < 3; i++) expect_register(REG_CE_COUNT + i, counts[i], "before the ring reset");

    // one ring reset per counter, read in the first frame allowed
    for (int i = 2; i >= 0; i--) begin
      ring_reset(RING_PERIOD_NS * (0.2 + 0.3 * i));
      expect_register(REG_CE_COUNT + i, counts[i], "in the first frame after a ring reset");
      ring_cycles(8);
    end
    for (int i = 0; i < 3; i++) expect_register(REG_CE_COUNT + i, counts[i], "after the ring resets");
  endtask

  task automatic test_ring_reset_skew();
    int pulses_before;

    power_up();
    ring_cycles(30);

    // slot write, then an INJECT write that leaves the core end with both toggles at 1
    ring_write(REG_SLOT0, 3);
    ring_cycles(16);
    if (dut.u_ring.u_bridge.program_ack !== 1'b0) begin
      ring_write(REG_SLOT0, 3);
      ring_cycles(16);
    end
    pulses_before = inject_pulses;
    ring_write(REG_INJECT, {2'd2, 1'b0, 5'd7});
    ring_cycles(16);
    if (inject_pulses != pulses_before + 1)
      report.fail($sformatf("INJECT write gave %0d inject_valid pulses, expected 1", inject_pulses - pulses_before));
    if (dut.u_ring.u_bridge.program_ack !== 1'b1 || dut.u_ring.u_bridge.held_command !== 1'b1
        || core_copy[6:0] !== {2'd2, 5'd7} || core_copy[15:13] !== 3'd3)
      report.fail($sformatf("core end not staged: program_ack %b, held_command %b, copy %h",
                            dut.u_ring.u_bridge.program_ack, dut.u_ring.u_bridge.held_command, core_copy));

    // ring reset alone, falling just before a clk edge
    @(posedge clk);
    core_skew_armed = 1'b1;
    copy_before = core_copy;
    #(CLK_PERIOD_NS - LEAD_NS);
    ring_rst_n = 1'b0;
    copy_check = 1'b1;
    repeat (RING_RESET_EDGES) @(posedge ring_clk);
    #(RING_PERIOD_NS / 4.0);
    ring_rst_n = 1'b1;
    ring_cycles(60);
    copy_check = 1'b0;

    if (core_skew_armed) begin
      core_skew_armed = 1'b0;
      report.fail("the core end of the program transfer was never reset");
    end
    if (copy_changes_high != 1)
      report.fail($sformatf("core copy changed %0d times after the ring reset, expected once", copy_changes_high));
    if (core_copy !== COPY_RESET)
      report.fail($sformatf("core copy is %h after the ring reset, expected %h", core_copy, COPY_RESET));
    $display("ring reset fell at the core end at %0.3f ns", core_skew_time);
  endtask

  task automatic test_core_reset_skew();
    int unsigned error_line;
    bit staged = 0;

    power_up();
    error_line = make_line(1, 30, 4);
    wait_credits();
    send_requests(6'b000001, error_line, 9);
    expect_grant(0, GRANT_ERROR, "opcode 9");
    ring_cycles(30);
    expect_register(REG_PROTO_COUNT, 1, "before the core reset");
    command_check = 1'b1;

    // Each attempt restarts the program transfer and streams INJECT writes across its reload.
    for (int attempt = 0; attempt < ATTEMPTS && !staged; attempt++) begin
      ring_reset(RING_PERIOD_NS * (0.1 + 0.1 * attempt));
      for (int frame = 0; frame < 6; frame++) ring_queue(8'h80 | REG_INJECT, {2'd1, 1'b0, 5'(attempt)});
      while (!staged && (ring_beats.size() > 0 || ring_in_valid)) begin
        @(posedge ring_clk);
        #1.0;
        if (command_pending === 1'b1 && program_request === 1'b1 && program_ack_seen === 1'b0) begin
          staged = 1;
          ring_skew_armed = 1'b1;
          #(RING_PERIOD_NS - 1.0 - LEAD_NS);
          core_reset();
          $display("core reset at attempt %0d, %0.3f ns", attempt, $realtime);
        end
      end
      while (ring_beats.size() > 0 || ring_in_valid) @(negedge ring_clk);
      ring_cycles(8);
    end
    if (!staged) report.fail("no INJECT write landed while a reload was in flight");

    wait_credits();
    ring_cycles(30);
    if (ring_skew_armed) begin
      ring_skew_armed = 1'b0;
      report.fail("the ring end of the program transfer was never reset");
    end
    if (commands_taken == 0) report.fail("no INJECT command was taken");
    if (command_pending !== 1'b0 || program_request !== program_ack_seen)
      report.fail($sformatf("program transfer not idle after the core reset: command_pending %b, program_request %b, program_ack_seen %b",
                            command_pending, program_request, program_ack_seen));

    // counters cleared by the core reset, and the copy still reloads
    expect_register(REG_PROTO_COUNT, 0, "after the core reset");
    ring_write(REG_SLOT0 + 1, 4);
    ring_cycles(16);
    if (dut.u_ring.u_bridge.slot_table[5:3] !== 3'd4)
      report.fail($sformatf("SLOT1 write reached the core copy as %0d", dut.u_ring.u_bridge.slot_table[5:3]));
    $display("ring end reset at %0.3f ns, %0d INJECT commands taken", ring_skew_time, commands_taken);
  endtask

  task automatic test_core_reset_copies();
    int counts [3] = '{1, 1, 5};
    int value;

    power_up();
    raise_counts();
    for (int i = 0; i < 3; i++) expect_register(REG_CE_COUNT + i, counts[i], "before the core reset");
    link_check = 1'b1;

    // core reset falling half a ring cycle before the data beat of a read
    fork
      ring_read(REG_PROTO_COUNT, value);
      begin
        wait (ring_in_valid === 1'b1 && ring_in_data === 8'h5A);
        #(RING_PERIOD_NS / 4.0);
        rst_n = 1'b0;
      end
    join
    if (value != counts[2])
      report.fail($sformatf("register 0x%02h reads %0d with its data beat at the 1st ring edge of a core reset, expected %0d",
                            REG_PROTO_COUNT, value, counts[2]));

    // copies cleared from the 2nd ring edge while the core reset lasts
    for (int i = 0; i < 3; i++) expect_register(REG_CE_COUNT + i, 0, "during a core reset");
    ring_cycles(2);
    @(posedge ring_clk);
    #(RING_PERIOD_NS / 2.0);
    rst_n = 1'b1;
    wait_credits();
    for (int i = 0; i < 3; i++) expect_register(REG_CE_COUNT + i, 0, "after the core reset");

    // ring reset alone, for the order of the link resets
    ring_reset(RING_PERIOD_NS * 0.4);
    expect_register(REG_CE_COUNT, 0, "after the ring reset");
    if (link_resets != 2)
      report.fail($sformatf("core end of the counter transfer cleared %0d times, expected 2", link_resets));
  endtask

  task automatic test_testmode_ring_reset();
    int reads_before;

    power_up();
    ring_cycles(8);
    ring_write(REG_ENABLE, 8'h15);
    expect_register(REG_ENABLE, 8'h15, "in test_mode");

    // ring reset between the command and data beats of a read, with beats still arriving
    reads_before = ring_reads;
    ring_beats.push_back({1'b1, ring_node()});
    ring_beats.push_back({1'b1, 8'(REG_ENABLE)});
    ring_beats.push_back({1'b1, 8'h5A});
    repeat (3) ring_beats.push_back({1'b1, 8'hA5});
    ring_beats.push_back({1'b0, 8'h00});
    wait (ring_in_valid === 1'b1 && ring_in_data === 8'h5A);
    #(CLK_PERIOD_NS / 4.0);
    ring_rst_n = 1'b0;
    repeat (RING_RESET_EDGES + 2) @(posedge ring_clk);
    #(CLK_PERIOD_NS / 4.0);
    ring_rst_n = 1'b1;
    ring_cycles(4);
    if (ring_reads != reads_before)
      report.fail($sformatf("read cut by a ring reset in test_mode returned %0d", ring_value));
    expect_register(REG_ENABLE, 8'h3F, "after a ring reset in test_mode");
  endtask

  initial begin
    #0.5;
    case (test_name)
      "ring_counts": test_ring_counts();
      "ring_reset_skew": test_ring_reset_skew();
      "core_reset_skew": test_core_reset_skew();
      "core_reset_copies": test_core_reset_copies();
      "testmode_ring_reset": test_testmode_ring_reset();
      default: report.fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (4) @(negedge clk);
    finish_run();
  end

endmodule
