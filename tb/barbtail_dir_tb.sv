`timescale 1ns/1ps

import barbtail_bench_pkg::*;

module barbtail_dir_tb;

  // CORE MODEL SETTINGS
  // | setting                | default | meaning                                              |
  // | ACK_LATENCY            | 2       | cycles from snoop handshake to acknowledge            |
  // | WRITE_BACK_LATENCY     | 3       | cycles for L2 to accept a dirty line before the ack   |
  // | SNOOP_READY_PCT        | 90      | share of cycles with snp_ready high                   |
  // | L2_READY_PCT           | 90      | share of cycles with l2_req_ready high                |
  // | FILL_LATENCY           | 4       | cycles from L2 accepting a read to the fill at a core |
  // +ack_latency, +snoop_ready_pct and +l2_ready_pct override the three settings of the same names.
  localparam int ACK_LATENCY = 2;
  localparam int WRITE_BACK_LATENCY = 3;
  localparam int SNOOP_READY_PCT = 90;
  localparam int L2_READY_PCT = 90;
  localparam int FILL_LATENCY = 4;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int WAKE_LIMIT = 24;                // cycles from a blocker's final acknowledge to the waiter's replay

  // MISS TIME SETTINGS
  // The misstime run bounds the low spells of both ready inputs, so that the worst-case miss time
  // has finite terms S and L.
  localparam int MISS_SNOOP_READY_PCT = 80;
  localparam int MISS_SNOOP_LOW_MAX = 3;         // longest run of snp_ready low
  localparam int MISS_L2_LOW = 40;               // l2_req_ready low this long
  localparam int MISS_L2_HIGH = 6;               // then high this long
  localparam int MISS_STREAM_CYCLES = 1500;

  // CLOCKS AND RESETS
  real period_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // PORTS
  logic [5:0] req_valid;
  logic [39:0] req_data [CORES];
  wire [5:0] req_credit;
  wire [5:0] snp_valid;
  wire [31:0] snp_data [CORES];
  logic [5:0] snp_ready;
  logic [5:0] ack_valid;
  logic [5:0] ack_id [CORES];
  wire [5:0] cpl_valid;
  wire [11:0] cpl_data [CORES];
  wire l2_req_valid;
  wire [39:0] l2_req_data;
  logic l2_req_ready;
  logic ring_in_valid;
  logic [7:0] ring_in_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  logic test_mode = 1'b0;
  logic slice_id = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  wire [7:0] scan_out;

  barbtail_dir dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .core0_req_valid(req_valid[0]), .core0_req_data(req_data[0]), .core0_req_credit(req_credit[0]),
    .core0_snp_valid(snp_valid[0]), .core0_snp_data(snp_data[0]), .core0_snp_ready(snp_ready[0]),
    .core0_ack_valid(ack_valid[0]), .core0_ack_id(ack_id[0]),
    .core0_cpl_valid(cpl_valid[0]), .core0_cpl_data(cpl_data[0]),
    .core1_req_valid(req_valid[1]), .core1_req_data(req_data[1]), .core1_req_credit(req_credit[1]),
    .core1_snp_valid(snp_valid[1]), .core1_snp_data(snp_data[1]), .core1_snp_ready(snp_ready[1]),
    .core1_ack_valid(ack_valid[1]), .core1_ack_id(ack_id[1]),
    .core1_cpl_valid(cpl_valid[1]), .core1_cpl_data(cpl_data[1]),
    .core2_req_valid(req_valid[2]), .core2_req_data(req_data[2]), .core2_req_credit(req_credit[2]),
    .core2_snp_valid(snp_valid[2]), .core2_snp_data(snp_data[2]), .core2_snp_ready(snp_ready[2]),
    .core2_ack_valid(ack_valid[2]), .core2_ack_id(ack_id[2]),
    .core2_cpl_valid(cpl_valid[2]), .core2_cpl_data(cpl_data[2]),
    .core3_req_valid(req_valid[3]), .core3_req_data(req_data[3]), .core3_req_credit(req_credit[3]),
    .core3_snp_valid(snp_valid[3]), .core3_snp_data(snp_data[3]), .core3_snp_ready(snp_ready[3]),
    .core3_ack_valid(ack_valid[3]), .core3_ack_id(ack_id[3]),
    .core3_cpl_valid(cpl_valid[3]), .core3_cpl_data(cpl_data[3]),
    .core4_req_valid(req_valid[4]), .core4_req_data(req_data[4]), .core4_req_credit(req_credit[4]),
    .core4_snp_valid(snp_valid[4]), .core4_snp_data(snp_data[4]), .core4_snp_ready(snp_ready[4]),
    .core4_ack_valid(ack_valid[4]), .core4_ack_id(ack_id[4]),
    .core4_cpl_valid(cpl_valid[4]), .core4_cpl_data(cpl_data[4]),
    .core5_req_valid(req_valid[5]), .core5_req_data(req_data[5]), .core5_req_credit(req_credit[5]),
    .core5_snp_valid(snp_valid[5]), .core5_snp_data(snp_data[5]), .core5_snp_ready(snp_ready[5]),
    .core5_ack_valid(ack_valid[5]), .core5_ack_id(ack_id[5]),
    .core5_cpl_valid(cpl_valid[5]), .core5_cpl_data(cpl_data[5]),
    .l2_req_valid(l2_req_valid), .l2_req_data(l2_req_data), .l2_req_ready(l2_req_ready),
    .ring_in_valid(ring_in_valid), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .test_mode(test_mode), .slice_id(slice_id), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // SLICE STRAP
  // The strap is set at time 0 and must then hold while either reset is released. +slice_flip_cycle
  // flips it in mid-run to show that the assertion fires.
  int slice_flip_cycle = -1;

  always @(slice_id) begin : strap_hold
    if ($time > 0)
      assert (rst_n === 1'b0 && ring_rst_n === 1'b0)
      else report.fail($sformatf("slice strap: slice_id changed to %b while a reset was released", slice_id));
  end

  always @(posedge rst_n or posedge ring_rst_n) begin : strap_known
    if ($time > 0)
      assert (!$isunknown(slice_id))
      else report.fail("slice strap: slice_id unknown when a reset was released");
  end

  // BENCH STATE
  barbtail_report report;
  barbtail_random rng;
  barbtail_coherence coherence;
  barbtail_l2_model l2;
  barbtail_core_model cores [CORES];
  barbtail_dir_model model;

  string test_name;
  int seed;
  int ack_latency;
  int snoop_ready_pct;
  longint cycle = 0;
  bit finishing = 1'b0;

  localparam int PHASE_RESET = 0;
  localparam int PHASE_INIT = 1;
  localparam int PHASE_RUN = 2;
  int phase = PHASE_RESET;
  int reset_edges = 0;
  longint release_cycle = 0;
  int init_cycles = -1;
  bit garbage_inputs = 1'b0;
  bit quiet_inputs = 1'b0;
  bit init_reported = 1'b0;
  bit reset_seen = 1'b0;

  // port history for the holding rules
  bit prev_snp_valid [CORES];
  logic [31:0] prev_snp_data [CORES];
  bit prev_snp_ready [CORES];
  bit prev_l2_valid = 1'b0;
  logic [39:0] prev_l2_data = '0;
  bit prev_l2_ready = 1'b0;
  int l2_low_run = 0;
  int l2_low_run_max = 0;

  // test controls
  bit bogus_ack_pending [CORES];
  int bogus_ack_index [CORES];
  longint window_start = -1;
  longint window_end = -1;
  int window_issues = 0;
  int issues_total = 0;
  int issue_count [CORES];
  longint last_issue_cycle [CORES];
  int max_fa_latency = 0;
  int final_ack_worst = 0;
  int ready_order_checks = 0;
  int final_ack_grants = 0;
  longint last_ack_cycle = -1;

  // per-stage checks of the misstime run
  bit stage_checks = 1'b0;
  int stage_set = -1;
  int stage_slot_gap = 0;
  longint snoop_taken_edges [CORES][$];
  int snoop_delivery_worst = 0;
  int snoop_delivery_checks = 0;
  barbtail_txn stage_waiters [$];
  bit stage_seen [int];
  longint lifetime_worst = 0;

  always @(posedge clk) begin
    if (!rst_n) reset_edges <= reset_edges + 1;
    else reset_edges <= 0;
  end

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 12.82;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  real ring_phase_ns = 0.0;
  initial begin
    #1.0;
    #(ring_phase_ns);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  // PER-CYCLE ENGINE
  function automatic void check_core_outputs_low(bit allow_credit);
    for (int c = 0; c < CORES; c++) begin
      if ((!allow_credit && req_credit[c] !== 1'b0) || snp_valid[c] !== 1'b0 || cpl_valid[c] !== 1'b0
          || snp_data[c] !== '0 || cpl_data[c] !== '0)
        report.fail($sformatf("core %0d output not low during reset or initialisation", c));
    end
    if (l2_req_valid !== 1'b0 || l2_req_data !== '0)
      report.fail("L2 output not low during reset or initialisation");
  endfunction

  function automatic void drive_inputs_idle();
    for (int c = 0; c < CORES; c++) begin
      req_valid[c] = garbage_inputs ? rng.chance(30) : 1'b0;
      req_data[c] = garbage_inputs ? {rng.next(), rng.next()} : '0;
      ack_valid[c] = garbage_inputs ? rng.chance(30) : 1'b0;
      ack_id[c] = garbage_inputs ? rng.next() : '0;
      snp_ready[c] = garbage_inputs ? rng.chance(50) : 1'b0;
      prev_snp_valid[c] = 0;
      prev_snp_ready[c] = 0;
    end
    l2_req_ready = garbage_inputs ? rng.chance(50) : 1'b0;
    prev_l2_valid = 0;
    prev_l2_ready = 0;
  endfunction

  function automatic void reset_models();
    model.reset();
    coherence.reset();
    l2.drop_fills();
    for (int c = 0; c < CORES; c++) begin
      bit keep_generating = cores[c].generate_traffic;
      cores[c].reset();
      cores[c].generate_traffic = keep_generating;
      bogus_ack_pending[c] = 0;
    end
  endfunction

  function automatic void run_cycle();
    bit l2_ready_now;

    // completions
    for (int c = 0; c < CORES; c++) begin
      barbtail_txn t = model.cpl_cycle(c, cpl_valid[c], cpl_data[c], cycle);
      if (t != null) begin
        cores[c].grant(t.tag, cpl_data[c][1:0], cycle);
        if (t.grant_at_ack && t.final_ack_cycle >= 0) begin
          int latency = int'(cycle - t.final_ack_cycle - 1);
          final_ack_grants++;
          if (latency > max_fa_latency) max_fa_latency = latency;
          if (latency > final_ack_worst) final_ack_worst = latency;
        end
      end
    end

    // L2 output
    l2_ready_now = l2.decide_ready();
    if (prev_l2_valid && !prev_l2_ready && (l2_req_valid !== 1'b1 || l2_req_data !== prev_l2_data))
      report.fail("L2 request dropped or changed before l2_req_ready");
    void'(model.l2_cycle(l2_req_valid, l2_req_data, l2_ready_now, cycle));
    l2_low_run = (l2_req_valid && !l2_ready_now) ? l2_low_run + 1 : 0;
    if (l2_low_run > l2_low_run_max) l2_low_run_max = l2_low_run;
    if (l2_req_valid && l2_ready_now) l2.accept(l2_req_data, cycle);
    prev_l2_valid = l2_req_valid;
    prev_l2_data = l2_req_data;
    prev_l2_ready = l2_ready_now;
    l2_req_ready = l2_ready_now;

    // snoops
    for (int k = 0; k < CORES; k++) begin
      bit ready = cores[k].snoop_ready();
      if (prev_snp_valid[k] && !prev_snp_ready[k] && (snp_valid[k] !== 1'b1 || snp_data[k] !== prev_snp_data[k]))
        report.fail($sformatf("snoop to core %0d dropped or changed before snp_ready", k));
      model.snoop_cycle(k, snp_valid[k], snp_data[k], ready, cycle);
      if (stage_checks && snp_valid[k] && ready) check_snoop_delivery(k, snp_data[k][5:0], cycle + 1);
      if (snp_valid[k] && ready) cores[k].snoop(snp_data[k], cycle);
      prev_snp_valid[k] = snp_valid[k];
      prev_snp_data[k] = snp_data[k];
      prev_snp_ready[k] = ready;
      snp_ready[k] = ready;
    end

    // fills from L2
    while (l2.fill_ready(cycle)) begin
      int core;
      int tag;
      int unsigned line;
      int version;
      l2.pop_fill(core, tag, line, version);
      cores[core].fill(tag, line, version, cycle);
    end

    // acknowledges
    for (int k = 0; k < CORES; k++) begin
      int index;
      cores[k].snoop_tick(cycle);
      if (cores[k].next_ack(cycle, index)) begin
        ack_valid[k] = 1'b1;
        ack_id[k] = index;
        model.ack(k, index, cycle);
        last_ack_cycle = cycle;
      end else if (bogus_ack_pending[k]) begin
        ack_valid[k] = 1'b1;
        ack_id[k] = bogus_ack_index[k];
        bogus_ack_pending[k] = 0;
        model.expect_protocol_error();
      end else begin
        ack_valid[k] = 1'b0;
        ack_id[k] = quiet_inputs ? 6'd0 : 6'(rng.next());
      end
    end

    // requests
    for (int c = 0; c < CORES; c++) begin
      int unsigned line;
      int op;
      int tag;
      bit no_credit;
      if (cores[c].pick_request(cycle, line, op, tag, no_credit)) begin
        barbtail_txn t;
        req_valid[c] = 1'b1;
        req_data[c] = pack_request(line, op, tag);
        t = model.request(c, line, op, tag, cycle);
        if (t == null) cores[c].forget(tag);
      end else begin
        req_valid[c] = 1'b0;
        req_data[c] = quiet_inputs ? 40'd0 : {rng.next(), rng.next()};
      end
    end

    // credits count from the next cycle
    for (int c = 0; c < CORES; c++) begin
      if (req_credit[c]) begin
        cores[c].credits++;
        if (cores[c].credits > QUEUE_DEPTH)
          report.fail($sformatf("core %0d holds %0d credits", c, cores[c].credits));
        model.credit(c, cycle);
        if (model.pulses[c] > QUEUE_DEPTH) begin
          issues_total++;
          issue_count[c]++;
          last_issue_cycle[c] = cycle;
          if (cycle >= window_start && cycle < window_end) window_issues++;
        end
      end
    end
    if (stage_checks) collect_stages();
  endfunction

  // The engine samples the outputs and drives the inputs at the falling edge, half a cycle away
  // from the edge at which the slice samples, so neither side races the other.
  always @(negedge clk) begin : engine
    cycle++;
    report.cycle = cycle;
    if (cycle == slice_flip_cycle) slice_id = ~slice_id;
    if (!reset_seen) begin
      reset_seen = !rst_n;
      drive_inputs_idle();
    end
    if (!reset_seen) begin
    end else if (!rst_n) begin
      if (phase != PHASE_RESET) begin
        phase = PHASE_RESET;
        reset_models();
      end
      if (reset_edges >= 1) check_core_outputs_low(0);
      drive_inputs_idle();
    end else begin
      if (phase == PHASE_RESET) begin
        phase = PHASE_INIT;
        release_cycle = cycle;
        init_reported = 0;
      end
      if (phase == PHASE_INIT) begin
        check_core_outputs_low(1);
        if (req_credit != '0) begin
          if (req_credit !== 6'h3F) report.fail($sformatf("first credits %b not given to every core", req_credit));
          if (cycle - release_cycle < INIT_CYCLES)
            report.fail($sformatf("credits %0d cycles after reset, before the initialisation", cycle - release_cycle));
          init_cycles = int'(cycle - release_cycle);
          phase = PHASE_RUN;
          for (int c = 0; c < CORES; c++) begin
            prev_snp_valid[c] = 0;
            prev_snp_ready[c] = 0;
          end
          prev_l2_valid = 0;
          prev_l2_ready = 0;
        end else begin
          if (cycle - release_cycle > INIT_CYCLES + 40 && !init_reported) begin
            report.fail("no credits after the initialisation");
            init_reported = 1;
          end
          drive_inputs_idle();
        end
      end
      if (phase == PHASE_RUN) run_cycle();
    end
    model.cycle_end(cycle);
    if (report.errors >= report.limit && !finishing) finish_run();
  end

  // RING
  // In test mode the ring domain runs on clk, and so does the bench's side of the ring.
  wire ring_bench_clk = test_mode ? clk : ring_clk;
  logic [8:0] ring_beats [$];
  int ring_reads_done = 0;
  int ring_last_value = 0;
  int ring_slot [12];
  int ring_enable = 8'h3F;
  int ring_pos = -1;
  logic [7:0] ring_frame_node = '0;
  logic [7:0] ring_frame_command = '0;
  bit ring_prev_valid = 1'b0;
  logic [7:0] ring_prev_data = '0;
  bit ring_expect_read = 1'b0;
  int ring_read_index = 0;
  longint ring_cycle = 0;
  int ring_reset_edges = 0;
  int ring_edges_since_release = 0;
  bit ring_in_reset = 1'b0;
  bit ring_reset_seen = 1'b0;
  longint ring_write_cycle = 0;
  int ring_frames = 0;

  always @(posedge ring_bench_clk) begin
    if (!ring_rst_n) begin
      ring_reset_edges <= ring_reset_edges + 1;
      ring_edges_since_release <= 0;
    end else begin
      ring_reset_edges <= 0;
      ring_edges_since_release <= ring_edges_since_release + 1;
    end
  end

  function automatic void ring_registers_reset();
    for (int i = 0; i < 12; i++) ring_slot[i] = i % 6;
    ring_enable = 8'h3F;
  endfunction

  function automatic int ring_expected(int index);
    if (index < 12) return ring_slot[index];
    if (index == REG_ENABLE) return ring_enable;
    return 0;
  endfunction

  function automatic void ring_check_output();
    if (ring_out_valid !== ring_prev_valid) begin
      report.fail($sformatf("ring_out_valid %b, expected %b", ring_out_valid, ring_prev_valid));
    end else if (ring_prev_valid && ring_expect_read) begin
      int value = ring_out_data;
      bit good;
      if (ring_read_index == REG_CE_COUNT || ring_read_index == REG_DE_COUNT
          || ring_read_index == REG_PROTO_COUNT)
        good = model.counter_matches(ring_read_index, value, cycle - 120);
      else
        good = value == ring_expected(ring_read_index);
      if (!good)
        report.fail($sformatf("ring read of register 0x%02h returned 0x%02h", ring_read_index, value));
      ring_last_value = value;
      ring_reads_done++;
    end else if (ring_prev_valid && ring_out_data !== ring_prev_data) begin
      report.fail($sformatf("ring beat 0x%02h passed on as 0x%02h", ring_prev_data, ring_out_data));
    end
  endfunction

  function automatic void ring_decode(bit valid, logic [7:0] data);
    ring_expect_read = 0;
    if (!valid) begin
      ring_pos = -1;
      return;
    end
    ring_pos = ring_prev_valid ? ring_pos + 1 : 0;
    if (ring_pos == 0) ring_frame_node = data;
    if (ring_pos == 1) ring_frame_command = data;
    if (ring_pos == 2 && ring_frame_node == ring_node()) begin
      int index = ring_frame_command[6:0];
      ring_frames++;
      if (ring_frame_command[7]) begin
        ring_write_cycle = cycle;
        if (index < 12) ring_slot[index] = data[2:0];
        if (index == REG_ENABLE) ring_enable = data[5:0];
      end else begin
        ring_expect_read = 1;
        ring_read_index = index;
      end
    end
  endfunction

  always @(negedge ring_bench_clk) begin : ring_engine
    bit valid;
    logic [7:0] data;
    ring_cycle++;
    if (!ring_reset_seen) begin
      ring_reset_seen = !ring_rst_n;
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end
    if (!ring_reset_seen) begin
    end else if (!ring_rst_n) begin
      if (!ring_in_reset) begin
        ring_in_reset = 1;
        ring_registers_reset();
      end
      if (ring_reset_edges >= 1 && ring_out_valid !== 1'b0)
        report.fail("ring_out_valid high during ring reset");
      ring_prev_valid = 0;
      ring_expect_read = 0;
      ring_pos = -1;
      ring_in_valid = 1'b0;
      ring_in_data = '0;
    end else begin
      ring_in_reset = 0;
      if (ring_reset_edges == 0) ring_check_output();
      valid = 0;
      data = rng.next();
      if (ring_beats.size() > 0 && ring_edges_since_release >= 2) {valid, data} = ring_beats.pop_front();
      ring_in_valid = valid;
      ring_in_data = (valid || !quiet_inputs) ? data : 8'h00;
      ring_decode(valid, data);
      ring_prev_valid = valid;
      ring_prev_data = data;
    end
  end

  task automatic ring_send(logic [7:0] node, logic [7:0] command, logic [7:0] data, int extra = 0);
    ring_beats.push_back({1'b1, node});
    ring_beats.push_back({1'b1, command});
    ring_beats.push_back({1'b1, data});
    for (int i = 0; i < extra; i++) ring_beats.push_back({1'b1, 8'(rng.next())});
    ring_beats.push_back({1'b0, 8'h00});
    while (ring_beats.size() != 0) @(negedge ring_bench_clk);
    @(negedge ring_bench_clk);
  endtask

  task automatic ring_write(int index, int data);
    ring_send(ring_node(), 8'h80 | index[7:0], data[7:0]);
  endtask

  task automatic ring_read(int index, output int value);
    int reads_before = ring_reads_done;
    ring_send(ring_node(), index[7:0], 8'(rng.next()));
    while (ring_reads_done <= reads_before) @(negedge ring_bench_clk);
    value = ring_last_value;
  endtask

  // Writes reach the core copy about ten ring cycles after the frame.
  task automatic ring_settle();
    repeat (16) @(negedge ring_bench_clk);
  endtask

  task automatic read_counters_exact();
    int value;
    repeat (24) @(negedge ring_bench_clk);
    for (int index = REG_CE_COUNT; index <= REG_PROTO_COUNT; index++) begin
      ring_read(index, value);
      if (value != model.counter_now(index))
        report.fail($sformatf("register 0x%02h reads %0d, expected %0d", index, value,
                              model.counter_now(index)));
    end
  endtask

  // HELPERS
  function automatic int unsigned line_at(int bank, int set, int tag);
    return make_line(bank, set, tag);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit all_quiet();
    for (int c = 0; c < CORES; c++) if (!cores[c].idle()) return 0;
    return model.open_transactions() == 0 && !l2.fill_ready(64'h7FFF_FFFF_FFFF_FFFF);
  endfunction

  task automatic wait_quiet(int limit = 4000);
    longint start = cycle;
    while (!all_quiet()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        report.fail($sformatf("not quiet after %0d cycles (%0d transactions open)", limit,
                              model.open_transactions()));
        return;
      end
    end
    cycles(4);
  endtask

  // Ready once every core has had its eight initial credits.
  task automatic wait_ready();
    bit ready = 0;
    while (!ready) begin
      @(posedge clk);
      ready = phase == PHASE_RUN;
      for (int c = 0; c < CORES; c++) if (model.pulses[c] < QUEUE_DEPTH) ready = 0;
    end
    cycles(2);
  endtask

  task automatic send(int core, int unsigned line, int op);
    cores[core].queue(line, op);
  endtask

  task automatic send_wait(int core, int unsigned line, int op);
    cores[core].queue(line, op);
    wait_quiet();
  endtask

  task automatic core_reset(int length, real offset_ns);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    repeat (length) @(posedge clk);
    #(offset_ns);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset(int length, real offset_ns);
    @(posedge ring_bench_clk);
    #(offset_ns);
    ring_rst_n = 1'b0;
    repeat (length) @(posedge ring_bench_clk);
    #(offset_ns);
    ring_rst_n = 1'b1;
  endtask

  task automatic all_acks(bit hold);
    for (int c = 0; c < CORES; c++) cores[c].hold_acks = hold;
  endtask

  task automatic set_traffic(bit on, int shared_sets, int private_pct);
    for (int c = 0; c < CORES; c++) begin
      cores[c].set_footprint(shared_sets, 400 + c);
      cores[c].private_pct = private_pct;
      cores[c].generate_traffic = on;
    end
  endtask

  task automatic stop_traffic();
    for (int c = 0; c < CORES; c++) cores[c].generate_traffic = 0;
  endtask

  task automatic check_latency(int core, int expected, string what);
    int measured = int'(cores[core].last_grant_cycle - cores[core].last_sent_cycle - 1);
    if (measured != expected)
      report.fail($sformatf("%s: granted %0d cycles after acceptance, expected %0d", what, measured, expected));
  endtask

  task automatic end_of_run();
    wait_quiet();
    for (int c = 0; c < CORES; c++)
      if (cores[c].credits != QUEUE_DEPTH)
        report.fail($sformatf("core %0d ends with %0d credits", c, cores[c].credits));
    read_counters_exact();
  endtask

  function automatic void finish_run();
    finishing = 1;
    $display("FIGURE cycles %0d", cycle);
    if (init_cycles >= 0) $display("FIGURE init_cycles %0d", init_cycles);
    $display("FIGURE lookups %0d", model.lookups);
    if (final_ack_grants > 0) $display("FIGURE final_ack_grant_worst_cycles %0d", final_ack_worst);
    if (report.errors > 0) $display("BENCH FAIL %0d errors in run %s", report.errors, test_name);
    else $display("BENCH PASS");
    $finish;
  endfunction

  // TESTS
  task automatic expect_issue(int core, int count_before, bit expected, string what);
    if ((issue_count[core] > count_before) != expected)
      report.fail($sformatf("%s: core %0d %s", what, core, expected ? "did not issue" : "issued while disabled"));
  endtask

  // WORKLOAD
  task automatic test_workload();
    real rate;
    int window = 3000;
    set_traffic(1, 24, 10);
    cycles(300);
    window_start = cycle;
    window_end = cycle + window;
    window_issues = 0;
    $display("FIGURE window_start_ns %0d", longint'($realtime));
    cycles(window);
    $display("FIGURE window_end_ns %0d", longint'($realtime));
    stop_traffic();
    rate = 100.0 * window_issues / window;
    $display("FIGURE lookup_rate_pct %0.2f", rate);
    end_of_run();
    $display("FIGURE snoop_share_pct %0.2f", 100.0 * model.snooping_lookups / model.lookups);
    $display("FIGURE evict_share_pct %0.2f", 100.0 * model.evicting_lookups / model.lookups);
    $display("FIGURE dispatch_latency_max %0d", model.ao_latency_max);
    $display("FIGURE entry_lifetime_mean_cycles %0.2f", 1.0 * model.lifetime_sum / model.lifetime_count);
    $display("FIGURE transactions_open_max %0d", model.occupancy_max);
    if (rate < 99.0) report.fail($sformatf("lookup rate %0.2f per hundred cycles", rate));
  endtask

  // STRESS
  // Slow acknowledges, low ready duty and busy private sets keep the tracker full and evict often.
  task automatic test_stress();
    for (int c = 0; c < CORES; c++) begin
      cores[c].ack_latency = 9;
      cores[c].snoop_ready_pct = 60;
    end
    l2.ready_pct = 70;
    set_traffic(1, 12, 25);
    cycles(2500);
    stop_traffic();
    end_of_run();
    $display("FIGURE stress_snoop_share_pct %0.2f", 100.0 * model.snooping_lookups / model.lookups);
    $display("FIGURE stress_evict_share_pct %0.2f", 100.0 * model.evicting_lookups / model.lookups);
  endtask

  // TEST MODE
  // The reset synchronizers are bypassed and the ring domain runs on clk.
  task automatic test_testmode();
    int value;
    int issued_before;
    for (int index = 0; index < 20; index++) ring_read(index, value);
    send_wait(1, line_at(0, 40, 1), OP_READ_SHARED);
    check_latency(1, 6, "miss in test mode");
    send_wait(2, line_at(0, 40, 1), OP_READ_UNIQUE);
    ring_write(REG_ENABLE, 8'h3E);
    ring_write(REG_SLOT0 + 4, 2);
    ring_settle();
    issued_before = issue_count[0];
    send(0, line_at(0, 41, 1), OP_READ_SHARED);
    cycles(60);
    expect_issue(0, issued_before, 0, "ENABLE bit 0 cleared in test mode");
    ring_write(REG_ENABLE, 8'h3F);
    ring_settle();
    wait_quiet();
    ring_reset(2, 1.0);
    ring_read(REG_SLOT0 + 4, value);
    core_reset(2, 1.0);
    wait_ready();
    send_wait(3, line_at(1, 41, 1), OP_READ_SHARED);
    check_latency(3, 6, "miss after a core reset in test mode");
    end_of_run();
  endtask

  // IDLE
  task automatic test_idle();
    int value;
    for (int c = 0; c < CORES; c++) cores[c].snoop_ready_pct = 100;
    l2.ready_pct = 100;
    ring_read(REG_ENABLE, value);
    ring_read(REG_SLOT0 + 5, value);
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    cycles(2500);
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    ring_read(REG_PROTO_COUNT, value);
    end_of_run();
  endtask

  // LATENCY
  // Every core whose acknowledges are held answers all that it has received in one common cycle.
  task automatic release_held_acks();
    all_acks(0);
    @(posedge clk);
    all_acks(1);
  endtask

  // Core 0 asks for six lines with ReadUnique. Cores 1 to 5 own five of them, and the sixth misses
  // in a full set whose victim core 0 owns, so six cores acknowledge. The owners hold their
  // acknowledges and release them together, round by round, since only three entries of core 0
  // may have snoops out at a time.
  task automatic six_owners(int set);
    int unsigned lines [6];
    barbtail_txn owned [6];
    int rounds = 0;

    for (int tag = 1; tag <= 4; tag++) send_wait(0, line_at(1, set, tag), OP_READ_UNIQUE);
    for (int k = 1; k < 6; k++) begin
      lines[k - 1] = line_at(0, set + k / 4, k);
      send_wait(k, lines[k - 1], OP_READ_UNIQUE);
    end
    lines[5] = line_at(1, set, 5);

    all_acks(1);
    foreach (lines[k]) send(0, lines[k], OP_READ_UNIQUE);
    cycles(20);
    foreach (lines[k]) owned[k] = model.find(0, lines[k]);
    max_fa_latency = 0;
    while (!cores[0].idle() && rounds < 6) begin
      cycles(30);
      release_held_acks();
      rounds++;
    end
    all_acks(0);
    wait_quiet();

    $display("FIGURE grants6_last_cycles %0d", max_fa_latency);
    $display("FIGURE grants6_release_rounds %0d", rounds);
    if (max_fa_latency > 3)
      report.fail($sformatf("snoop release: six owners acknowledging together, a grant left %0d cycles after its final acknowledge, limit 3",
                            max_fa_latency));
    for (int k = 1; k < 6; k++) begin
      if (owned[k] == null || owned[k - 1] == null) begin
        report.fail($sformatf("six owners: request %0d of core 0 not found", k));
      end else if (owned[k].first_event_cycle < owned[k - 1].first_event_cycle) begin
        report.fail($sformatf("snoop release: %s snooped before %s, which dispatched first",
                              owned[k].describe(), owned[k - 1].describe()));
      end
    end
  endtask

  // Three owners acknowledge core 5's ReadUnique requests on one edge while those requests sit in
  // entries 10 to 12, and core 5's last final-acknowledge grant went to entry 0. Misses held by
  // L2 fill the lower entries. The grants must leave in round-robin order from entry 0.
  task automatic upper_grants(int set);
    int unsigned lines [3];
    barbtail_txn owned [3];
    for (int k = 0; k < 3; k++) begin
      lines[k] = line_at(0, set, 1 + k);
      send_wait(1 + k, lines[k], OP_READ_UNIQUE);
    end
    send_wait(1, line_at(1, set, 1), OP_READ_SHARED);
    send_wait(5, line_at(1, set, 1), OP_READ_UNIQUE);

    l2.force_low = 1;
    for (int i = 0; i < 11; i++) begin
      send(i % 5, line_at(1, set + 1 + i / 4, 1 + i % 4), OP_READ_SHARED);
      cycles(2);
    end
    cycles(20);
    all_acks(1);
    for (int k = 0; k < 3; k++) begin
      send(5, lines[k], OP_READ_UNIQUE);
      cycles(2);
    end
    cycles(30);
    for (int k = 0; k < 3; k++) owned[k] = model.find(5, lines[k]);
    max_fa_latency = 0;
    release_held_acks();
    cycles(20);
    all_acks(0);
    l2.force_low = 0;
    wait_quiet();
    for (int k = 0; k < 3; k++)
      if (owned[k] == null || owned[k].idx != 10 + k)
        report.fail($sformatf("upper grants: core 5's request %0d not in entry %0d", k, 10 + k));
    if (max_fa_latency != 3)
      report.fail($sformatf("upper grants: three grants due together, the last after %0d cycles", max_fa_latency));
  endtask

  // L2 takes nothing, and misses of every core hold entries 0 to 22 except entry 9, which an
  // Upgrade holds until its acknowledge. Core 5 holds one entry and the others at least two. Once
  // the Upgrade frees, entries 9 and 23 are free and one is owed to core 5, so a miss of core 0
  // must issue at once.
  task automatic free_entry_count(int base_set);
    int unsigned upgraded = line_at(1, base_set, 1);
    int cores_in_order [22] = '{5, 0, 1, 2, 3, 4, 0, 1, 2, 3, 4, 0, 1, 2, 3, 4, 0, 1, 2, 3, 4, 0};
    int unsigned probe = line_at(0, base_set + 7, 1);
    barbtail_txn upgrade;
    barbtail_txn probe_txn;
    int next = 0;

    send_wait(1, upgraded, OP_READ_SHARED);
    send_wait(2, upgraded, OP_READ_SHARED);
    l2.force_low = 1;
    send(3, line_at(1, base_set, 2), OP_READ_SHARED);
    cycles(12);
    for (int entry = 0; entry < 23; entry++) begin
      if (entry == 9) begin
        cores[2].hold_line[upgraded] = 1;
        send(1, upgraded, OP_UPGRADE);
      end else begin
        send(cores_in_order[next], line_at(0, base_set + 1 + next / 4, 1 + next % 4), OP_READ_SHARED);
        next++;
      end
      cycles(2);
    end
    cycles(10);
    upgrade = model.find(1, upgraded);
    cores[2].hold_line.delete(upgraded);
    cycles(10);
    send(0, probe, OP_READ_SHARED);
    cycles(10);
    probe_txn = model.find(0, probe);
    if (upgrade == null || upgrade.idx != 9)
      report.fail("free entry count: the Upgrade did not hold entry 9");
    else if (upgrade.cpl_cycle < 0)
      report.fail("free entry count: the Upgrade was not granted");
    if (probe_txn == null || !probe_txn.committed || probe_txn.issue_cycle != probe_txn.sent_cycle + 1)
      report.fail("free entry count: core 0 did not issue at once with two entries free and one owed to core 5");
    l2.force_low = 0;
    wait_quiet();
  endtask

  task automatic test_latency();
    int unsigned line = line_at(0, 10, 1);

    send_wait(1, line, OP_READ_SHARED);
    check_latency(1, 6, "uncontended miss");
    send_wait(0, line, OP_READ_SHARED);
    check_latency(0, 6, "uncontended hit");
    $display("FIGURE hit_latency_cycles %0d", cores[0].last_grant_cycle - cores[0].last_sent_cycle - 1);

    // every core, lone hit
    for (int c = 0; c < CORES; c++) begin
      int unsigned shared_line = line_at(c % 2, 20 + c, 3);
      send_wait((c + 1) % CORES, shared_line, OP_READ_SHARED);
      send_wait(c, shared_line, OP_READ_SHARED);
      check_latency(c, 6, $sformatf("lone hit of core %0d", c));
      send_wait(c, shared_line, OP_UPGRADE);
    end

    // final acknowledge to grant
    max_fa_latency = 0;
    send_wait(2, line, OP_READ_UNIQUE);
    $display("FIGURE final_ack_grant_cycles %0d", max_fa_latency);
    if (max_fa_latency != 1) report.fail($sformatf("final acknowledge to grant took %0d cycles", max_fa_latency));

    // two grants due together
    send_wait(1, line_at(0, 11, 1), OP_READ_UNIQUE);
    send_wait(2, line_at(1, 11, 1), OP_READ_UNIQUE);
    all_acks(1);
    send(0, line_at(0, 11, 1), OP_READ_UNIQUE);
    send(0, line_at(1, 11, 1), OP_READ_UNIQUE);
    cycles(40);
    max_fa_latency = 0;
    all_acks(0);
    wait_quiet();
    $display("FIGURE grants2_last_cycles %0d", max_fa_latency);
    if (max_fa_latency != 2) report.fail($sformatf("two grants due together, last after %0d cycles", max_fa_latency));

    // six owners acknowledge on one edge, with every snoop port ready
    for (int c = 0; c < CORES; c++) cores[c].snoop_ready_pct = 100;
    six_owners(12);
    upper_grants(30);
    free_entry_count(40);
    for (int c = 0; c < CORES; c++) cores[c].snoop_ready_pct = snoop_ready_pct;
    end_of_run();
  endtask

  // MISS TIME
  function automatic longint larger(longint a, longint b);
    return a > b ? a : b;
  endfunction

  // Longest distance between two successive slots of one enabled core; 0 when such a core owns no
  // slot, which leaves its wait unbounded.
  function automatic int slot_distance();
    int longest = 0;
    for (int c = 0; c < CORES; c++) begin
      int slots [$];
      if (!ring_enable[c]) continue;
      for (int slot = 0; slot < 12; slot++) if (ring_slot[slot] == c) slots.push_back(slot);
      if (slots.size() == 0) return 0;
      foreach (slots[i]) begin
        int next = i + 1 < slots.size() ? slots[i + 1] : slots[0] + 12;
        if (next - slots[i] > longest) longest = next - slots[i];
      end
    end
    return longest;
  endfunction

  // Worst-case miss time M, term by term as the interface specification gives it.
  function automatic longint miss_time_bound(longint n, longint g, longint s, longint k, longint l);
    longint d = (n + 8) * s + 2;
    longint f = d + k;
    longint r = ((n + 2) / 3) * (f + 4);
    longint t = 5 + r + f + larger(3, larger(n * l + 1, n * g + 5));
    longint w = n * (2 * n * g + t) + 4;
    longint i = n * g + 6 * (w + t + n * g);
    $display("miss time terms: D %0d F %0d R %0d T %0d W %0d I %0d", d, f, r, t, w, i);
    return 8 * i + 4 + w + r + f + 3;
  endfunction

  // Hits from cores 1 to 4 to the lines resident in set sk, one request per core at a time.
  task automatic set_stream(int sk, int length);
    for (int step = 0; step < length; step++) begin
      for (int c = 1; c <= 4; c++) begin
        int unsigned resident [$];
        int unsigned line;
        if (cores[c].outstanding.size() != 0 || cores[c].script_line.size() != 0) continue;
        if (cores[c].credits == 0 || !rng.chance(40)) continue;
        foreach (model.dir_state[candidate])
          if (set_key(candidate) == sk && !cores[c].snoop_pending(candidate)) resident.push_back(candidate);
        if (resident.size() == 0) continue;
        line = resident[rng.range(0, resident.size() - 1)];
        if (coherence.get(c, line) == L1_INVALID) send(c, line, OP_READ_SHARED);
        else if (coherence.is_dirty(c, line)) send(c, line, OP_DIRTY_EVICT);
        else send(c, line, OP_CLEAN_EVICT);
      end
      @(posedge clk);
    end
  endtask

  // STAGE CHECKS
  // A released snoop needs two edges to reach the port, and it and every snoop that the core takes
  // ahead of it can wait up to S cycles for snp_ready. The release is the dispatch, or the edge
  // after the grant that released a held entry.
  function automatic void check_snoop_delivery(int core, int index, longint taken);
    barbtail_txn t;
    longint released;
    int ahead = 0;
    int bound;
    snoop_taken_edges[core].push_back(taken);
    if (snoop_taken_edges[core].size() > 64) void'(snoop_taken_edges[core].pop_front());
    if (!model.by_idx.exists(index)) return;
    t = model.by_idx[index];
    if (!t.timing_exact() || t.evicting) return;
    if (!t.held) released = t.issue_cycle + 5;
    else if (t.held_until >= 0) released = t.held_until + 1;
    else return;
    foreach (snoop_taken_edges[core][i])
      if (snoop_taken_edges[core][i] > released && snoop_taken_edges[core][i] < taken) ahead++;
    bound = (ahead + 1) * (MISS_SNOOP_LOW_MAX + 1) + 2;
    snoop_delivery_checks++;
    if (taken - released > snoop_delivery_worst) snoop_delivery_worst = int'(taken - released);
    if (taken - released > bound)
      report.fail($sformatf("snoop delivery: core %0d took the snoop of %s %0d cycles after its released, %0d taken ahead of it allow %0d",
                            core, t.describe(), taken - released, ahead, bound));
  endfunction

  // Way takers of the stage set that queue behind a waiter, and the lifetime of every entry that
  // did not wait. An evicting entry's install write can wait behind every ready entry of its core.
  function automatic void collect_stages();
    foreach (model.active[i]) begin
      barbtail_txn t = model.active[i];
      if (stage_seen.exists(t.serial)) continue;
      if (set_key(t.line) == stage_set && (t.waits_for_way || t.behind != null)) begin
        stage_waiters.push_back(t);
        stage_seen[t.serial] = 1;
      end else if (t.finished && t.timing_exact()) begin
        longint free = t.evicting ? t.cpl_cycle + TRACKER_ENTRIES * stage_slot_gap + 6 : model.free_edge(t);
        if (free - t.issue_cycle - 1 > lifetime_worst) lifetime_worst = free - t.issue_cycle - 1;
        stage_seen[t.serial] = 1;
      end
    end
  endfunction

  // A waiter waits for the entries ahead of it in the set's queue, each for at most the longest
  // lifetime seen and two replays, and for its own replays. Its replay dispatches at least one
  // cycle before its first event.
  task automatic check_way_waits();
    int checks = 0;
    longint worst = 0;
    int worst_place = 0;
    foreach (stage_waiters[i]) begin
      barbtail_txn t = stage_waiters[i];
      longint start = t.issue_cycle + 5;
      longint waited;
      longint bound;
      int place = 0;
      if (!t.holds_way || t.first_event_cycle < 0 || !t.issue_exact) continue;
      foreach (stage_waiters[j]) begin
        barbtail_txn a = stage_waiters[j];
        if (j == i || !a.holds_way || a.commit_seq >= t.commit_seq) continue;
        if (a.first_event_cycle < 0 || a.first_event_cycle - 1 > start) place++;
      end
      waited = t.first_event_cycle - 1 - start;
      bound = (place + 1) * (2 * TRACKER_ENTRIES * stage_slot_gap + lifetime_worst) + 4;
      checks++;
      if (waited > worst) begin
        worst = waited;
        worst_place = place;
      end
      if (waited > bound)
        report.fail($sformatf("way wait: %s waited %0d cycles at place %0d of its set's queue, bound %0d",
                              t.describe(), waited, place, bound));
    end
    $display("FIGURE way_wait_checks %0d", checks);
    $display("FIGURE way_wait_worst_cycles %0d", worst);
    $display("FIGURE way_wait_worst_place %0d", worst_place);
    $display("FIGURE entry_lifetime_worst_cycles %0d", lifetime_worst);
    if (checks == 0) report.fail("way wait: no waiter of the set was timed");
  endtask

  // WAY RELEASE
  // Core 0 shares the four ways of the set and L2 stops taking requests. Hits of cores 1 to 4
  // follow one cycle apart. Core 1's L2 request loads the L2 output register, so its entry frees
  // while the other three wait for that register. Core 5's miss issues at the edge at which core
  // 1's entry frees (lead 0) or one edge earlier (lead 1).
  task automatic way_release(int set, int lead);
    int unsigned lines [4];
    int unsigned miss_line = line_at(0, set, 5);
    barbtail_txn holder;
    barbtail_txn miss;
    string what = $sformatf("way release, miss %0d edge%s before the holder frees", lead, lead == 1 ? "" : "s");

    foreach (lines[w]) begin
      lines[w] = line_at(0, set, 1 + w);
      send_wait(0, lines[w], OP_READ_SHARED);
    end
    l2.force_low = 1;
    for (int c = 1; c <= 4; c++) begin
      send(c, lines[c - 1], OP_READ_SHARED);
      cycles(1);
    end
    cycles(2 - lead);
    send(5, miss_line, OP_READ_UNIQUE);
    cycles(16);
    l2.force_low = 0;
    wait_quiet();

    holder = model.find(1, lines[0]);
    miss = model.find(5, miss_line);
    if (holder == null || miss == null || !holder.l2_loaded || !miss.issue_exact) begin
      report.fail($sformatf("%s: the hit of core 1 or the miss not seen", what));
      return;
    end
    if (miss.issue_cycle + 1 != holder.l2_cycle + 1 - lead) begin
      report.fail($sformatf("%s: the miss issued at edge %0d, core 1's L2 request loaded at %0d",
                            what, miss.issue_cycle + 1, holder.l2_cycle));
      return;
    end
    if (lead == 1) begin
      if (miss.first_event_cycle < miss.issue_cycle + 11)
        report.fail($sformatf("%s: its snoop came %0d cycles after issue, so it took a way without waiting",
                              what, miss.first_event_cycle - miss.issue_cycle - 1));
    end else begin
      if (miss.snoop_line != lines[0] || miss.first_event_cycle != miss.issue_cycle + 6)
        report.fail($sformatf("%s: line 0x%07h taken as victim %0d cycles after issue, expected way 0 at dispatch",
                              what, miss.snoop_line, miss.first_event_cycle - miss.issue_cycle - 1));
      if (l2.accepted_cycle(holder.line) <= miss.first_event_cycle)
        report.fail($sformatf("%s: L2 took core 1's request before the victim snoop", what));
      if (!cores[1].fill_cycle.exists(lines[0]) || !cores[1].ack_cycle.exists(lines[0])
          || cores[1].ack_cycle[lines[0]] < cores[1].fill_cycle[lines[0]])
        report.fail($sformatf("%s: core 1 acknowledged the invalidate before its fill", what));
      else if (miss.final_ack_cycle != cores[1].ack_cycle[lines[0]] || miss.cpl_cycle <= miss.final_ack_cycle)
        report.fail($sformatf("%s: the miss was granted at %0d, core 1 acknowledged at %0d", what,
                              miss.cpl_cycle, cores[1].ack_cycle[lines[0]]));
    end
    model.learn_pointer(0, miss_line);
  endtask

  task automatic test_misstime();
    int unsigned lines [4];
    int unsigned miss_line = line_at(0, 262, 5);
    int sk = set_key(miss_line);
    barbtail_txn waiter;
    int blocker;
    int worst = 0;
    longint bound;
    int slot_gap;
    int snoop_term;
    int ack_term;
    int ack_worst = 0;
    int ack_stall = 0;
    int l2_term;

    // way release at the L2 register load, and one edge before it
    for (int c = 0; c < CORES; c++) cores[c].snoop_ready_pct = 100;
    way_release(260, 0);
    way_release(261, 1);

    for (int c = 0; c < CORES; c++) begin
      cores[c].snoop_ready_pct = MISS_SNOOP_READY_PCT;
      cores[c].snoop_low_max = MISS_SNOOP_LOW_MAX;
    end
    l2.low_stretch = MISS_L2_LOW;
    l2.high_stretch = MISS_L2_HIGH;
    slot_gap = slot_distance();
    stage_slot_gap = slot_gap;
    stage_set = sk;
    stage_checks = 1;

    // core 0 shares every way of the set
    foreach (lines[w]) begin
      lines[w] = line_at(0, 262, 1 + w);
      send_wait(0, lines[w], OP_READ_SHARED);
    end

    // Cores 1 to 4 take the lines with ReadUnique while core 0 holds the acknowledges, so every
    // way is held and the miss waits.
    foreach (lines[w]) begin
      cores[0].hold_line[lines[w]] = 1;
      send(1 + w, lines[w], OP_READ_UNIQUE);
    end
    cycles(20);
    send(5, miss_line, OP_READ_UNIQUE);
    cycles(20);
    waiter = model.find(5, miss_line);
    if (waiter == null || !waiter.committed || !waiter.waits_for_way)
      report.fail("misstime: the miss did not find every way of its set held");

    // The holders' acknowledges follow one by one while the stream runs, the miss's blocker in the
    // round-robin way last, so that hits issue on the freed lines while the miss still waits.
    if (!model.rr_known[0]) report.fail("round-robin pointer of bank 0 unknown to the bench");
    blocker = model.rr[0];
    fork
      begin
        cycles(100);
        foreach (lines[w]) begin
          if (w == blocker) continue;
          cores[0].hold_line.delete(lines[w]);
          cycles(rng.range(20, 60));
        end
        cycles(300);
        cores[0].hold_line.delete(lines[blocker]);
      end
    join_none

    // hits stream in while the miss waits and L2 takes requests in short bursts
    set_stream(sk, MISS_STREAM_CYCLES);
    wait_quiet(6000);
    stage_checks = 0;
    $display("FIGURE miss_wait_checks %0d", model.behind_checked);
    if (model.behind_checked == 0)
      report.fail("set wait queue: no lookup was issued behind the waiting miss, so the order went unchecked");
    $display("FIGURE snoop_delivery_checks %0d", snoop_delivery_checks);
    $display("FIGURE snoop_delivery_worst_cycles %0d", snoop_delivery_worst);
    if (snoop_delivery_checks == 0) report.fail("snoop delivery: no released snoop was timed");
    check_way_waits();

    // K of the core model: an acknowledge 2 cycles after the snoop, or 3 with a write-back, or a
    // hold until the fill. The held core's L2 request was loaded at least 7 cycles before the
    // snoop was taken (free, issue, dispatch, queue, port), L2 takes it within L, and the fill
    // and the write-back follow. One acknowledge leaves a cycle, so 23 others may go first.
    snoop_term = MISS_SNOOP_LOW_MAX + 1;
    l2_term = MISS_L2_LOW + 1;
    ack_term = int'(larger(larger(cores[0].ack_latency, cores[0].write_back_latency),
                           l2_term + l2.fill_latency + cores[0].write_back_latency - 7)) + TRACKER_ENTRIES - 1;
    for (int c = 0; c < CORES; c++) begin
      if (cores[c].ack_time_max > ack_worst) ack_worst = cores[c].ack_time_max;
      if (cores[c].ack_stall_max > ack_stall) ack_stall = cores[c].ack_stall_max;
    end
    $display("FIGURE ack_time_worst_cycles %0d", ack_worst);
    $display("FIGURE ack_time_held_cycles %0d", ack_stall);
    if (ack_worst > ack_term)
      report.fail($sformatf("core model: an acknowledge took %0d cycles, K is %0d", ack_worst, ack_term));

    // bound from the bench's own core, L2 and slot settings, with K covering core 0's held acks
    if (l2_low_run_max > MISS_L2_LOW)
      report.fail($sformatf("misstime: l2_req_ready stayed low %0d cycles under a request, the bound assumes %0d",
                            l2_low_run_max, MISS_L2_LOW));
    if (slot_gap == 0) report.fail("misstime: an enabled core owns no slot, so the miss time has no bound");
    bound = miss_time_bound(TRACKER_ENTRIES, slot_gap, snoop_term, larger(ack_term, ack_stall), l2_term);
    for (int c = 0; c < CORES; c++) if (cores[c].latency_max > worst) worst = cores[c].latency_max;
    $display("miss time settings: N %0d G %0d S %0d K %0d (model %0d) L %0d", TRACKER_ENTRIES, slot_gap,
             snoop_term, larger(ack_term, ack_stall), ack_term, l2_term);
    $display("FIGURE miss_time_worst_cycles %0d", worst);
    $display("FIGURE miss_time_bound_cycles %0d", bound);
    if (worst > bound)
      report.fail($sformatf("worst-case miss time: a request was granted %0d cycles after acceptance, bound %0d",
                            worst, bound));

    l2.low_stretch = 0;
    for (int c = 0; c < CORES; c++) begin
      cores[c].snoop_ready_pct = snoop_ready_pct;
      cores[c].snoop_low_max = 0;
    end
    end_of_run();
  endtask

  // ONE-SIDED TRAFFIC
  // Not a sign-off run: the gate check uses it to see one edge's queues stay unclocked while only
  // the other edge's cores send. +side names the edge that sends. Each core keeps at most three
  // requests open, so that no grant waits for the snoop release.
  task automatic test_oneside();
    string side;
    int first;
    if (!$value$plusargs("side=%s", side)) side = "south";
    first = side == "north" ? 0 : 3;
    for (int c = 0; c < CORES; c++) cores[c].outstanding_max = 3;
    for (int round = 0; round < 3; round++) begin
      set_traffic(1, 16, 10);
      for (int c = 0; c < CORES; c++) cores[c].generate_traffic = c >= first && c < first + 3;
      cycles(600);
      stop_traffic();
      wait_quiet();
      cycles(60);
    end
    end_of_run();
  endtask

  // RESETS
  task automatic enable_check(bit enabled, int tag, string what);
    int issued_before = issue_count[5];
    send(5, line_at(1, 401, tag), OP_READ_SHARED);
    cycles(120);
    expect_issue(5, issued_before, enabled, what);
  endtask

  task automatic test_resets();
    int value;
    int unsigned first_line = line_at(0, 3, 7);

    // core reset alone, mid-traffic, minimum length
    set_traffic(1, 8, 3);
    cycles(rng.range(150, 300));
    core_reset(2, rng.range(1, 99) * period_ns / 100.0);
    wait_ready();
    cycles(200);

    // ring reset alone, mid-traffic, minimum length, then a frame at the first edge allowed
    send(1, line_at(0, 9, 9), 9);
    ring_write(REG_SLOT0 + 3, 5);
    ring_reset(2, rng.range(1, 99) * RING_PERIOD_NS / 100.0);
    ring_read(REG_SLOT0 + 3, value);
    cycles(200);

    // counters kept through a ring reset
    repeat (24) @(negedge ring_bench_clk);
    ring_read(REG_PROTO_COUNT, value);
    if (value != model.proto_count)
      report.fail($sformatf("PROTO_COUNT reads %0d after a ring reset, expected %0d", value, model.proto_count));

    // both together
    fork
      core_reset(2, rng.range(1, 99) * period_ns / 100.0);
      ring_reset(2, rng.range(1, 99) * RING_PERIOD_NS / 100.0);
    join
    ring_read(REG_ENABLE, value);
    wait_ready();
    cycles(200);
    stop_traffic();
    wait_quiet();

    // request in the cycle after the first credit
    fork
      core_reset(2, rng.range(1, 99) * period_ns / 100.0);
      begin
        while (phase != PHASE_RESET) @(posedge clk);
        while (phase != PHASE_INIT) @(posedge clk);
        send(0, first_line, OP_READ_SHARED);
      end
    join
    wait_ready();
    wait_quiet();
    if (cores[0].last_sent_cycle != model.first_credit_cycle[0] + 1)
      report.fail($sformatf("first request sent in cycle %0d, first credit in cycle %0d",
                            cores[0].last_sent_cycle, model.first_credit_cycle[0]));

    // core reset swept across a ring-to-core transfer of ENABLE
    for (int offset = 0; offset < 48; offset++) begin
      int enable = offset % 2 ? 8'h3F : 8'h1F;
      int frames = ring_frames;
      fork
        ring_write(REG_ENABLE, enable);
        begin
          while (ring_frames == frames) @(negedge ring_bench_clk);
          cycles(offset);
          core_reset(2, 1.0);
        end
      join
      wait_ready();
      enable_check(enable[5], offset % 4 + 1, $sformatf("core reset %0d cycles after ENABLE write", offset));
    end

    // ring reset swept across the same transfer
    for (int offset = 0; offset < 14; offset++) begin
      int frames = ring_frames;
      fork
        ring_write(REG_ENABLE, 8'h1F);
        begin
          while (ring_frames == frames) @(negedge ring_bench_clk);
          repeat (offset) @(posedge ring_bench_clk);
          ring_reset(2, 3.0);
        end
      join
      ring_read(REG_ENABLE, value);
      ring_settle();
      enable_check(1, offset % 4 + 1, $sformatf("ring reset %0d ring cycles after ENABLE write", offset));
    end
    end_of_run();
  endtask

  // BACKPRESSURE
  task automatic test_backpressure();
    // nine invalidations of one core while it takes no snoops
    for (int i = 0; i < 10; i++) send(5, line_at(i % 2, 60 + i, 1), OP_READ_SHARED);
    wait_quiet();
    cores[5].snoop_ready_low = 1;
    for (int i = 0; i < 10; i++) send(i % 5, line_at(i % 2, 60 + i, 1), OP_READ_UNIQUE);
    cycles(200);
    cores[5].snoop_ready_low = 0;
    wait_quiet();

    set_traffic(1, 16, 3);
    cycles(300);
    l2.force_low = 1;
    for (int c = 0; c < CORES; c++) cores[c].snoop_ready_low = 1;
    cycles(200);
    l2.force_low = 0;
    for (int c = 0; c < CORES; c++) cores[c].snoop_ready_low = 0;
    cycles(300);
    stop_traffic();
    end_of_run();
  endtask

  // REVIEW: ORDERING AND RESOURCES
  task automatic fill_set(int bank, int set, int holder);
    for (int tag = 1; tag <= 4; tag++) send_wait(holder, line_at(bank, set, tag), OP_READ_SHARED);
  endtask

  task automatic test_review_order();
    int issued;
    int worst;

    // R1: Upgrade waits on a slow acknowledge while a miss in the set needs a victim
    send_wait(1, line_at(0, 70, 1), OP_READ_SHARED);
    send_wait(2, line_at(0, 70, 1), OP_READ_SHARED);
    for (int tag = 2; tag <= 4; tag++) send_wait(3, line_at(0, 70, tag), OP_READ_SHARED);
    cores[2].hold_acks = 1;
    send(1, line_at(0, 70, 1), OP_UPGRADE);
    cycles(20);
    send(4, line_at(0, 70, 5), OP_READ_SHARED);
    cycles(60);
    cores[2].hold_acks = 0;
    wait_quiet();
    send_wait(5, line_at(0, 70, 1), OP_READ_UNIQUE);

    // R5: every tracker entry holds a miss while L2 takes nothing
    l2.force_low = 1;
    issued = issues_total;
    for (int i = 0; i < 48; i++) send(i % CORES, line_at(i % 2, 80 + i / 2, 1), OP_READ_SHARED);
    cycles(150);
    $display("FIGURE misses_outstanding %0d", issues_total - issued);
    if (issues_total - issued != TRACKER_ENTRIES + 1)
      report.fail($sformatf("%0d misses issued with L2 stalled, expected %0d tracker entries and the L2 register",
                            issues_total - issued, TRACKER_ENTRIES + 1));
    l2.force_low = 0;
    wait_quiet();

    // R7: same-set lookups at distances 1 to 4
    for (int distance = 1; distance <= 4; distance++) begin
      int set = 130 + distance;
      send(1, line_at(1, set, 1), OP_READ_SHARED);
      cycles(distance);
      send(2, line_at(1, set, 2), OP_READ_SHARED);
      wait_quiet();
      send(3, line_at(1, set, 3), OP_READ_SHARED);
      cycles(distance);
      send(4, line_at(1, set, 1), OP_READ_UNIQUE);
      wait_quiet();
      send(5, line_at(1, set, 2), OP_READ_UNIQUE);
      cycles(distance);
      send(0, line_at(1, set, 3), OP_READ_UNIQUE);
      wait_quiet();
      send(1, line_at(1, set, 4), OP_READ_SHARED);
      cycles(distance);
      send(2, line_at(1, set, 5), OP_READ_SHARED);
      wait_quiet();
    end

    // case 1: a lookup right behind a miss that claims the victim a core then reads
    fill_set(0, 140, 3);
    send(1, line_at(0, 140, 5), OP_READ_SHARED);
    cycles(1);
    send(2, line_at(0, 140, model.rr[0] + 1), OP_READ_SHARED);
    wait_quiet();

    // case 5: four busy ways freed together, then two misses to the set
    for (int tag = 1; tag <= 4; tag++) send_wait(tag == 4 ? 5 : tag, line_at(1, 141, tag), OP_READ_SHARED);
    all_acks(1);
    for (int tag = 1; tag <= 4; tag++) send(0, line_at(1, 141, tag), OP_READ_UNIQUE);
    cycles(30);
    send(4, line_at(1, 141, 5), OP_READ_SHARED);
    cycles(3);
    send(4, line_at(1, 141, 6), OP_READ_UNIQUE);
    cycles(30);
    all_acks(0);
    wait_quiet();

    // case 5 again, with three misses from different cores queued on the set, freed in each slot
    for (int c = 0; c < CORES; c++) cores[c].snoop_ready_pct = 100;
    l2.ready_pct = 100;
    for (int delay = 0; delay < 12; delay++) begin
      int set = 142 + delay;
      for (int tag = 1; tag <= 4; tag++) send_wait(tag == 4 ? 5 : tag, line_at(1, set, tag), OP_READ_SHARED);
      all_acks(1);
      for (int tag = 1; tag <= 4; tag++) send(0, line_at(1, set, tag), OP_READ_UNIQUE);
      cycles(30);
      send(4, line_at(1, set, 5), OP_READ_SHARED);
      cycles(2);
      send(5, line_at(1, set, 6), OP_READ_UNIQUE);
      cycles(2);
      send(3, line_at(1, set, 7), OP_READ_SHARED);
      cycles(20);
      while ((cycle - model.first_credit_cycle[0]) % 12 != delay) @(posedge clk);
      all_acks(0);
      wait_quiet();
    end

    // R10: four cores queue on one line in a random order, freed in each slot of the table
    for (int c = 0; c < CORES; c++) cores[c].snoop_ready_pct = 100;
    l2.ready_pct = 100;
    for (int round = 0; round < 24; round++) begin
      int unsigned line = line_at(1, 160 + round, 1);
      int holder = round % 5;
      int order [$];
      for (int c = 0; c < 5; c++) if (c != holder) order.push_back(c);
      for (int i = order.size() - 1; i > 0; i--) begin
        int j = rng.range(0, i);
        int swap = order[i];
        order[i] = order[j];
        order[j] = swap;
      end
      send_wait(5, line, OP_READ_SHARED);
      cores[5].hold_acks = 1;
      send(holder, line, OP_READ_UNIQUE);
      cycles(12);
      foreach (order[i]) begin
        send(order[i], line, OP_READ_SHARED);
        cycles(3);
      end
      cycles(10);
      while ((cycle - model.first_credit_cycle[0]) % 12 != round % 12) @(posedge clk);
      cores[5].hold_acks = 0;
      wait_quiet();
      for (int i = 1; i < order.size(); i++)
        if (cores[order[i]].last_grant_cycle < cores[order[i - 1]].last_grant_cycle)
          report.fail($sformatf("core %0d went ahead of core %0d, which waited longer on line 0x%07h",
                                order[i], order[i - 1], line));
    end
    for (int c = 0; c < CORES; c++) cores[c].snoop_ready_pct = snoop_ready_pct;
    l2.ready_pct = L2_READY_PCT;

    // R6: five cores saturate, core 0 owns one slot
    for (int slot = 0; slot < 12; slot++) ring_write(REG_SLOT0 + slot, slot == 0 ? 0 : 1 + (slot - 1) % 5);
    ring_settle();
    for (int i = 0; i < 16; i++) send(0, line_at(i % 2, 170 + i / 2, 2), OP_READ_SHARED);
    wait_quiet();
    set_traffic(1, 24, 0);
    cores[0].generate_traffic = 0;
    cycles(100);
    worst = 0;
    for (int i = 0; i < 16; i++) begin
      if (i == 8) l2.force_low = 1;
      send(0, line_at(i % 2, 170 + i / 2, 2), i < 8 ? OP_UPGRADE : OP_CLEAN_EVICT);
      while (!cores[0].idle()) @(posedge clk);
      if (cores[0].last_grant_cycle - cores[0].last_sent_cycle - 1 > worst)
        worst = int'(cores[0].last_grant_cycle - cores[0].last_sent_cycle - 1);
      cycles(rng.range(1, 12));
    end
    l2.force_low = 0;
    stop_traffic();
    $display("FIGURE slot_wait_worst_cycles %0d", worst - 6);
    if (worst > 6 + 11) report.fail($sformatf("core 0 waited %0d cycles for a grant, bound is %0d", worst, 17));
    for (int slot = 0; slot < 12; slot++) ring_write(REG_SLOT0 + slot, slot % 6);
    end_of_run();
  endtask

  // REVIEW: DATA AND CORE RULES
  task automatic test_review_data();
    int unsigned line;

    // R8: dirty owner downgraded, data checked at the fill
    line = line_at(0, 200, 1);
    send_wait(0, line, OP_READ_UNIQUE);
    send_wait(1, line, OP_READ_SHARED);
    send_wait(2, line, OP_READ_UNIQUE);
    send_wait(3, line, OP_READ_UNIQUE);

    // R8: owner made dirty after an Upgrade, then invalidated and downgraded
    line = line_at(0, 209, 1);
    send_wait(1, line, OP_READ_SHARED);
    send_wait(1, line, OP_UPGRADE);
    send_wait(0, line, OP_READ_UNIQUE);
    send_wait(2, line, OP_READ_SHARED);

    // R9: Upgrade from a core invalidated while it waited is handled as ReadUnique
    line = line_at(1, 201, 1);
    send_wait(1, line, OP_READ_SHARED);
    send_wait(2, line, OP_READ_SHARED);
    cores[1].hold_acks = 1;
    send(2, line, OP_UPGRADE);
    cycles(10);
    send(1, line, OP_UPGRADE);
    cycles(5);
    cores[1].hold_acks = 0;
    wait_quiet();

    // R9: Upgrade waiting behind a ReadUnique that invalidates its core
    line = line_at(0, 208, 1);
    send_wait(1, line, OP_READ_SHARED);
    cores[1].hold_acks = 1;
    send(0, line, OP_READ_UNIQUE);
    cycles(10);
    send(1, line, OP_UPGRADE);
    cycles(5);
    cores[1].hold_acks = 0;
    wait_quiet();

    // R9: CleanEvict from a sharer invalidated meanwhile, then its ReadShared downgrades the owner
    line = line_at(1, 208, 1);
    send_wait(1, line, OP_READ_SHARED);
    cores[1].hold_acks = 1;
    send(0, line, OP_READ_UNIQUE);
    cycles(10);
    send(1, line, OP_CLEAN_EVICT);
    cycles(5);
    cores[1].hold_acks = 0;
    wait_quiet();
    send_wait(1, line, OP_READ_SHARED);

    // R9: DirtyEvict from a core invalidated meanwhile leaves the new owner in place
    line = line_at(0, 202, 1);
    send_wait(0, line, OP_READ_UNIQUE);
    cores[0].hold_acks = 1;
    send(1, line, OP_READ_UNIQUE);
    cycles(10);
    send(0, line, OP_DIRTY_EVICT);
    cycles(5);
    cores[0].hold_acks = 0;
    wait_quiet();
    send_wait(2, line, OP_READ_SHARED);

    // R9: DirtyEvict from a core downgraded meanwhile is a CleanEvict
    line = line_at(1, 203, 1);
    send_wait(3, line, OP_READ_UNIQUE);
    cores[3].hold_acks = 1;
    send(4, line, OP_READ_SHARED);
    cycles(10);
    send(3, line, OP_DIRTY_EVICT);
    cycles(5);
    cores[3].hold_acks = 0;
    wait_quiet();
    send_wait(5, line, OP_READ_UNIQUE);

    // R9 and case 2: a snoop that reaches a core between its grant and its fill
    line = line_at(0, 204, 1);
    l2.force_low = 1;
    send(0, line, OP_READ_SHARED);
    cycles(12);
    send(1, line, OP_READ_UNIQUE);
    cycles(40);
    l2.force_low = 0;
    wait_quiet();

    // case 2: a core acknowledges at once before its own grant
    line = line_at(1, 205, 1);
    send_wait(2, line, OP_READ_SHARED);
    send_wait(3, line, OP_READ_SHARED);
    cores[3].hold_acks = 1;
    send(2, line, OP_UPGRADE);
    cycles(8);
    send(3, line, OP_UPGRADE);
    cycles(8);
    cores[3].hold_acks = 0;
    wait_quiet();

    // case 3: evicting miss granted in the cycle after its final acknowledge
    fill_set(0, 206, 4);
    max_fa_latency = 0;
    send_wait(0, line_at(0, 206, 5), OP_READ_UNIQUE);
    if (max_fa_latency != 1)
      report.fail($sformatf("evicting miss granted %0d cycles after its final acknowledge", max_fa_latency));

    // protocol errors: bad opcode, wrong slice, stray acknowledges
    send_wait(1, line_at(0, 207, 1), 7);
    send_wait(2, line_at(0, 207, 2) ^ 1, OP_READ_SHARED);
    bogus_ack_index[4] = 40;
    bogus_ack_pending[4] = 1;
    cycles(4);
    bogus_ack_index[3] = 5;
    bogus_ack_pending[3] = 1;
    cycles(4);
    read_counters_exact();

    // PROTO_COUNT saturates
    for (int i = 0; i < 260; i++) begin
      bogus_ack_index[i % CORES] = 32 + i % 32;
      bogus_ack_pending[i % CORES] = 1;
      if (i % CORES == CORES - 1) cycles(1);
    end
    cycles(8);
    end_of_run();
  endtask

  // FOREIGN NODES
  // Nodes 8'h20 and 8'h21 belong to another block on the ring. Each command byte is sent to both,
  // and every frame must pass unchanged and leave the slice's own registers as programmed.
  task automatic foreign_frames();
    int value;
    int frames_before;
    int issued_before [CORES];
    int foreign_table [12] = '{2, 0, 5, 1, 3, 7, 2, 0, 5, 1, 3, 6};
    int saved_slot [12];
    int saved_enable;
    int unsigned line = line_at(0, 350, 3);

    // own node programmed, core 4 disabled
    foreach (foreign_table[slot]) ring_write(slot, foreign_table[slot]);
    ring_write(REG_ENABLE, 8'h2F);
    ring_settle();
    saved_slot = ring_slot;
    saved_enable = ring_enable;
    frames_before = ring_frames;

    // every command at both foreign nodes
    // A write's data always differs from the programmed value and an INJECT write always arms,
    // so that a foreign write that took effect shows.
    for (int node = 8'h20; node <= 8'h21; node++) begin
      for (int command = 0; command < 256; command++) begin
        int index = command & 8'h7F;
        logic [7:0] data = 8'(rng.next());
        if (command >= 8'h80 && index < 12) data[2:0] = 3'(saved_slot[index] ^ rng.range(1, 7));
        if (command >= 8'h80 && index == REG_ENABLE) data[5:0] = 6'(saved_enable ^ rng.range(1, 63));
        if (command >= 8'h80 && index == REG_INJECT) data[7:6] = 2'(rng.range(1, 2));
        ring_send(8'(node), 8'(command), data, command % 4 == 3 ? rng.range(1, 4) : 0);
      end
    end

    // bench decode left alone
    if (ring_frames != frames_before)
      report.fail($sformatf("foreign frames: the bench took %0d of them as its own", ring_frames - frames_before));
    if (ring_slot != saved_slot || ring_enable != saved_enable)
      report.fail("foreign frames: the bench's register copy changed");

    // registers read back at the own node
    for (int slot = 0; slot < 12; slot++) begin
      ring_read(REG_SLOT0 + slot, value);
      if (value != saved_slot[slot])
        report.fail($sformatf("foreign frames: SLOT%0d reads %0d, written %0d", slot, value, saved_slot[slot]));
    end
    ring_read(REG_ENABLE, value);
    if (value != saved_enable)
      report.fail($sformatf("foreign frames: ENABLE reads 0x%02h, written 0x%02h", value, saved_enable));

    // no injection armed
    send_wait(0, line, OP_READ_SHARED);
    cycles(10);
    send_wait(1, line, OP_READ_UNIQUE);
    read_counters_exact();

    // core 4 still disabled under traffic
    foreach (issued_before[c]) issued_before[c] = issue_count[c];
    set_traffic(1, 16, 0);
    cycles(300);
    for (int c = 0; c < CORES; c++)
      expect_issue(c, issued_before[c], saved_enable[c], "after the foreign frames");
    ring_write(REG_ENABLE, 8'h3F);
    ring_settle();
    issued_before[4] = issue_count[4];
    cycles(100);
    expect_issue(4, issued_before[4], 1, "ENABLE bit 4 set again");
    stop_traffic();
    wait_quiet();
    for (int slot = 0; slot < 12; slot++) ring_write(slot, slot % 6);
    ring_settle();
  endtask

  task automatic test_foreign();
    foreign_frames();
    end_of_run();
  endtask

  // RING
  // The foreign frames run first, so that the sign-off run covers them.
  task automatic test_ring();
    int value;
    int issued_before;
    int ring_test_table [12] = '{1, 6, 2, 7, 4, 6, 5, 3, 1, 7, 2, 0};

    foreign_frames();
    for (int index = 0; index < 20; index++) ring_read(index, value);
    ring_read(8'h7F, value);
    for (int index = 0; index < 12; index++) ring_write(index, 8'hF8 | ((index + 3) % 8));
    ring_write(REG_ENABLE, 8'hFF);
    ring_write(REG_CE_COUNT, 8'h55);
    ring_write(8'h0E, 8'h12);
    for (int index = 0; index < 20; index++) ring_read(index, value);
    ring_send(ring_node() ^ 8'h01, 8'h80 | REG_ENABLE, 8'h00);
    ring_send(ring_node() ^ 8'h01, REG_ENABLE, 8'h33);
    ring_send(ring_node(), REG_SLOT0 + 2, 8'h00, 3);
    ring_send(ring_node(), 8'h80 | REG_ENABLE, 8'h3F, 2);
    ring_read(REG_ENABLE, value);
    for (int index = 0; index < 12; index++) ring_write(index, index % 6);

    // enable change under traffic
    set_traffic(1, 16, 0);
    cycles(200);
    ring_write(REG_ENABLE, 8'h3B);
    ring_settle();
    issued_before = issue_count[2];
    cycles(200);
    expect_issue(2, issued_before, 0, "ENABLE bit 2 cleared");
    ring_write(REG_ENABLE, 8'h3F);
    ring_settle();
    issued_before = issue_count[2];
    cycles(100);
    expect_issue(2, issued_before, 1, "ENABLE bit 2 set again");

    // slot table change under traffic: core 3 keeps one slot
    foreach (ring_test_table[slot]) ring_write(slot, ring_test_table[slot]);
    ring_settle();
    cores[3].generate_traffic = 0;
    while (!cores[3].idle()) @(posedge clk);
    for (int i = 0; i < 8; i++) begin
      int unsigned line = line_at(i % 2, 300 + i, 1);
      send(3, line, OP_READ_SHARED);
      while (!cores[3].idle()) @(posedge clk);
      if (cores[3].last_grant_cycle - cores[3].last_sent_cycle - 1 > 6 + 11)
        report.fail($sformatf("core 3 with one slot granted after %0d cycles",
                              cores[3].last_grant_cycle - cores[3].last_sent_cycle - 1));
      send(3, line, OP_CLEAN_EVICT);
      while (!cores[3].idle()) @(posedge clk);
    end
    stop_traffic();
    wait_quiet();
    for (int slot = 0; slot < 12; slot++) ring_write(slot, slot % 6);

    // queue overflow while a core is disabled
    ring_write(REG_ENABLE, 8'h37);
    ring_settle();
    for (int i = 0; i < 8; i++) send(3, line_at(0, 310 + i, 1), OP_READ_SHARED);
    cycles(20);
    cores[3].queue(line_at(0, 319, 1), OP_READ_SHARED, 1);
    cycles(20);
    ring_write(REG_ENABLE, 8'h3F);
    ring_settle();
    wait_quiet();

    disabled_waiter(line_at(1, 330, 1));
    end_of_run();
  endtask

  // Core 2 starts waiting on a held line and is then disabled. Core 4 starts waiting later and must
  // take the line when it frees, and core 2 must follow once it is enabled again.
  task automatic disabled_waiter(int unsigned line);
    int core2_before;
    int core4_before;
    longint released;
    longint enabled;

    // holder with a slow acknowledge
    send_wait(5, line, OP_READ_SHARED);
    cores[5].hold_acks = 1;
    send(0, line, OP_READ_UNIQUE);
    cycles(10);

    // core 2 waits, then loses its enable
    core2_before = issue_count[2];
    send(2, line, OP_READ_SHARED);
    cycles(10);
    ring_write(REG_ENABLE, 8'h3B);
    ring_settle();

    // core 4 waits behind it
    core4_before = issue_count[4];
    send(4, line, OP_READ_SHARED);
    cycles(10);
    if (issue_count[2] != core2_before || issue_count[4] != core4_before)
      report.fail("disabled waiter: a waiting head issued while the line was held");

    // line frees
    cores[5].hold_acks = 0;
    released = cycle;
    while (!cores[4].idle() && cycle - released < 300) @(posedge clk);
    if (!cores[4].idle() || cores[4].last_grant_cycle <= released)
      report.fail($sformatf("disabled waiter: core 4 not granted on line 0x%07h while core 2 was disabled", line));
    cycles(40);
    if (issue_count[2] != core2_before)
      report.fail("disabled waiter: core 2 issued while disabled");

    // core 2 enabled again
    ring_write(REG_ENABLE, 8'h3F);
    enabled = cycle;
    ring_settle();
    wait_quiet();
    if (issue_count[2] == core2_before)
      report.fail("disabled waiter: core 2 did not issue after it was enabled again");
    else if (cores[2].last_grant_cycle <= enabled)
      report.fail("disabled waiter: core 2 not granted after it was enabled again");
  endtask

  // ECC
  task automatic test_ecc();
    int unsigned line;

    // single-bit error is corrected and counted once
    line = line_at(0, 30, 1);
    ring_write(REG_INJECT, (1 << 6) | 5);
    ring_settle();
    model.arm_injection(1);
    send_wait(1, line, OP_READ_SHARED);
    cycles(10);
    send_wait(2, line, OP_READ_SHARED);
    send_wait(3, line, OP_READ_UNIQUE);
    read_counters_exact();

    // bit 31 means bit 0
    line = line_at(1, 32, 1);
    ring_write(REG_INJECT, (1 << 6) | 31);
    ring_settle();
    model.arm_injection(1);
    send_wait(1, line, OP_READ_UNIQUE);
    cycles(10);
    send_wait(2, line, OP_READ_SHARED);

    // mode 3 injects nothing
    line = line_at(0, 33, 1);
    ring_write(REG_INJECT, (3 << 6) | 4);
    ring_settle();
    send_wait(1, line, OP_READ_SHARED);
    cycles(10);
    send_wait(2, line, OP_READ_UNIQUE);

    // double-bit error: every lookup of the set gets an error grant
    line = line_at(1, 31, 1);
    ring_write(REG_INJECT, (2 << 6) | 29);
    ring_settle();
    model.arm_injection(2);
    send_wait(1, line, OP_READ_SHARED);
    cycles(10);
    send_wait(2, line, OP_READ_SHARED);
    send_wait(3, line_at(1, 31, 2), OP_READ_UNIQUE);
    send_wait(4, line_at(0, 31, 2), OP_READ_UNIQUE);
    send_wait(1, line, OP_CLEAN_EVICT);
    read_counters_exact();

    // DE_COUNT saturates
    for (int i = 0; i < 260; i++) send(i % CORES, line_at(1, 31, 2 + (i % CORES) * 16 + (i / CORES) % 16), OP_READ_SHARED);
    wait_quiet();
    read_counters_exact();

    // lines of the other slice get error grants, whatever the opcode
    for (int op = OP_READ_SHARED; op <= OP_DIRTY_EVICT; op++)
      send_wait(op, line_at(op % 2, 34, 1 + op) ^ 1, op);
    read_counters_exact();

    // R12: an armed injection does not survive a core reset
    ring_write(REG_INJECT, (2 << 6) | 3);
    ring_settle();
    core_reset(4, 2.0);
    wait_ready();
    for (int tag = 1; tag <= 2; tag++) begin
      send_wait(0, line_at(0, 0, tag), OP_READ_SHARED);
      cycles(10);
      send_wait(1, line_at(0, 0, tag), OP_READ_UNIQUE);
      send_wait(2, line_at(1, 0, tag), OP_READ_SHARED);
      cycles(10);
      send_wait(3, line_at(1, 0, tag), OP_READ_UNIQUE);
    end
    end_of_run();
  endtask

  // REPLAYS AND ORDER
  task automatic grants_together(int core, int base_set);
    int others [$];
    for (int c = 0; c < CORES; c++) if (c != core) others.push_back(c);
    for (int i = 0; i < 12; i++) send(others[i % 5], line_at(1, base_set + i / 4, 1 + i % 4), OP_READ_SHARED);
    wait_quiet();
    foreach (others[i]) cores[others[i]].hold_acks = 1;
    for (int i = 0; i < 12; i++) send(core, line_at(1, base_set + i / 4, 1 + i % 4), OP_READ_UNIQUE);
    cycles(80);
    all_acks(0);
    wait_quiet();
  endtask

  // Two heads wait on one line, the first three cycles ahead of the second, and the line frees in
  // each slot phase of the table.
  task automatic line_order_pair(int first, int second, int offset, int unsigned line);
    int sharer = 0;
    int holder;
    while (sharer == first || sharer == second) sharer++;
    holder = sharer + 1;
    while (holder == first || holder == second) holder++;
    send_wait(sharer, line, OP_READ_SHARED);
    cores[sharer].hold_acks = 1;
    send(holder, line, OP_READ_UNIQUE);
    cycles(10);
    send(first, line, OP_READ_SHARED);
    cycles(3);
    send(second, line, OP_READ_SHARED);
    cycles(8);
    while ((cycle - model.first_credit_cycle[0]) % 6 != offset) @(posedge clk);
    cores[sharer].hold_acks = 0;
    wait_quiet();
    if (cores[second].last_grant_cycle < cores[first].last_grant_cycle)
      report.fail($sformatf("core %0d went ahead of core %0d, which waited longer on line 0x%07h",
                            second, first, line));
  endtask

  // One acknowledge of a core whose acknowledges are held.
  task automatic release_one_ack(int core);
    cores[core].hold_acks = 0;
    @(posedge clk);
    cores[core].hold_acks = 1;
  endtask

  task automatic check_wake(barbtail_txn waiter, longint freed_after, string what);
    if (waiter == null) begin
      report.fail($sformatf("%s: waiting request not found", what));
    end else if (waiter.first_event_cycle < 0 || waiter.first_event_cycle > freed_after + WAKE_LIMIT) begin
      report.fail($sformatf("%s: %s not replayed within %0d cycles of its blocker's final acknowledge",
                            what, waiter.describe(), WAKE_LIMIT));
    end else if (waiter.first_event_cycle <= freed_after) begin
      report.fail($sformatf("%s: %s replayed before its blocker freed", what, waiter.describe()));
    end
  endtask

  // Four holders keep every way of a set busy and the set has three misses waiting in a chain.
  // Fillers hold other entries, so the waiters take higher entries as the count grows. The holders
  // free one at a time in way order, and only the one in the round-robin way may wake the first
  // waiter. Each later waiter replays only after the one ahead of it has freed.
  task automatic waiter_chain(int fillers, int shift, int set);
    int hold_core = 5;
    int filler_hold = 4;
    int holder_core = set % 4;
    int filler_cores [5] = '{0, 1, 2, 3, 5};
    int waiter_cores [3];
    int unsigned filler_line [$];
    int pointer;
    barbtail_txn holder [4];
    barbtail_txn waiter [3];
    int other_cores [$];

    for (int i = 0; i < fillers; i++) filler_line.push_back(line_at(1, 420 + i, 1));
    // The waiters come from cores other than the holders' own. A waiter of the holders' core would
    // find three of its entries active and have its victim snoop held by the snoop release.
    for (int c = 0; c < CORES; c++) if (c != holder_core) other_cores.push_back(c);
    for (int k = 0; k < 3; k++) waiter_cores[k] = other_cores[(fillers + k + shift) % other_cores.size()];

    // preload
    for (int w = 1; w <= 4; w++) send(hold_core, line_at(0, set, w), OP_READ_SHARED);
    for (int g = 1; g <= 2; g++) send(hold_core, line_at(1, 440, g), OP_READ_SHARED);
    foreach (filler_line[i]) send(filler_hold, filler_line[i], OP_READ_SHARED);
    wait_quiet();

    // holders, fillers and waiters
    // The core that holds the fillers' acknowledges takes two entries itself, so that none stays
    // reserved for it and the waiters can reach the last entries.
    cores[hold_core].hold_acks = 1;
    cores[filler_hold].hold_acks = 1;
    for (int w = 1; w <= 4; w++) send(holder_core, line_at(0, set, w), OP_READ_UNIQUE);
    cycles(20);
    for (int g = 1; g <= 2; g++) send(filler_hold, line_at(1, 440, g), OP_READ_UNIQUE);
    cycles(12);
    foreach (filler_line[i]) send(filler_cores[i % 5], filler_line[i], OP_READ_UNIQUE);
    cycles(30);
    for (int k = 0; k < 3; k++) begin
      send(waiter_cores[k], line_at(0, set, 5 + k), OP_READ_SHARED);
      cycles(12);
    end
    cycles(10);
    for (int k = 0; k < 3; k++) waiter[k] = model.find(waiter_cores[k], line_at(0, set, 5 + k));
    if (!model.rr_known[0]) report.fail("round-robin pointer of bank 0 unknown to the bench");
    pointer = model.rr[0];

    // The fillers have pushed the waiters into the upper entries. Their acknowledges go now, so
    // that the snoop release holds no waiter's victim snoop behind a filler of the same core.
    cores[filler_hold].hold_acks = 0;
    cycles(40);

    // Free the holders one acknowledge at a time. The fourth holder's snoop waits for the snoop
    // release and reaches core 5 after the fillers', so acknowledges go on until every holder has
    // its final one, and the wake is timed from the blocker's.
    for (int w = 0; w < 4; w++) holder[w] = model.find(holder_core, line_at(0, set, w + 1));
    for (int step = 0; step < 8; step++) begin
      bit all_in = 1;
      for (int w = 0; w < 4; w++) if (holder[w] != null && holder[w].final_ack_cycle < 0) all_in = 0;
      if (all_in) break;
      release_one_ack(hold_core);
      cycles(40);
    end
    if (holder[pointer] == null || holder[pointer].final_ack_cycle < 0)
      report.fail($sformatf("waiter chain with %0d fillers: the blocker in way %0d never had its final acknowledge",
                            fillers, pointer));
    else
      check_wake(waiter[0], holder[pointer].final_ack_cycle - 1, $sformatf("first waiter with %0d fillers", fillers));
    for (int wait_cycles = 0; wait_cycles < 400; wait_cycles++) begin
      if (waiter[2] == null || waiter[2].finished) break;
      @(posedge clk);
    end
    for (int k = 1; k < 3; k++) begin
      if (waiter[k - 1] == null || waiter[k] == null) continue;
      if (waiter[k - 1].finish_cycle < 0 || waiter[k].first_event_cycle < 0)
        report.fail($sformatf("waiter %0d with %0d fillers: chain did not finish", k, fillers));
      else if (waiter[k].first_event_cycle <= waiter[k - 1].finish_cycle)
        report.fail($sformatf("%s replayed before %s, which waited ahead of it, freed",
                              waiter[k].describe(), waiter[k - 1].describe()));
    end
    all_acks(0);
    wait_quiet();
    model.learn_pointer(0, line_at(0, set, 7));
  endtask

  // The blocker frees in each cycle between the waiter's tracker search and its decision, and a
  // new request takes the freed entry in that window.
  task automatic blocker_free_window(int offset, int set);
    int hold_core = 5;
    int holder_core = 1;
    int pointer;
    longint released;
    barbtail_txn waiter;

    for (int w = 1; w <= 4; w++) send(hold_core, line_at(0, set, w), OP_READ_SHARED);
    wait_quiet();
    if (!model.rr_known[0]) report.fail("round-robin pointer of bank 0 unknown to the bench");
    pointer = model.rr[0];
    cores[hold_core].hold_acks = 1;
    send(holder_core, line_at(0, set, pointer + 1), OP_READ_UNIQUE);
    cycles(10);
    for (int w = 1; w <= 4; w++) if (w != pointer + 1) send(holder_core, line_at(0, set, w), OP_READ_UNIQUE);
    cycles(30);
    send(2, line_at(0, set, 5), OP_READ_SHARED);
    cycles(offset);
    released = cycle;
    release_one_ack(hold_core);
    send(3, line_at(1, 441 + offset, 1), OP_READ_SHARED);
    cycles(40);
    waiter = model.find(2, line_at(0, set, 5));
    if (waiter == null || waiter.first_event_cycle < 0 || waiter.first_event_cycle > released + WAKE_LIMIT + 8)
      report.fail($sformatf("waiter whose blocker freed %0d cycles after it was sent did not replay", offset));
    cores[hold_core].hold_acks = 0;
    wait_quiet();
    model.learn_pointer(0, line_at(0, set, 5));
  endtask

  // X takes the one free way, the round-robin way, and Y waits for X's entry. Y then evicts X,
  // whose fill is held back, so core 0 holds the acknowledge until its fill arrives.
  task automatic victim_before_fill(int set);
    int unsigned x = line_at(0, set, 5);
    int unsigned y = line_at(0, set, 6);
    int pointer;
    barbtail_txn evictor;
    barbtail_txn later;

    for (int w = 1; w <= 4; w++) send(5, line_at(0, set, w), OP_READ_SHARED);
    wait_quiet();
    if (!model.rr_known[0]) report.fail("round-robin pointer of bank 0 unknown to the bench");
    pointer = model.rr[0];
    send_wait(5, line_at(0, set, pointer + 1), OP_CLEAN_EVICT);
    cores[5].hold_acks = 1;
    for (int w = 1; w <= 4; w++) if (w != pointer + 1) send(1, line_at(0, set, w), OP_READ_UNIQUE);
    cycles(30);
    l2.fill_latency = 80;
    send(0, x, OP_READ_UNIQUE);
    cycles(2);
    send(0, y, OP_READ_UNIQUE);
    cycles(40);
    l2.fill_latency = FILL_LATENCY;
    evictor = model.find(0, y);
    send(2, x, OP_READ_SHARED);
    cycles(2);
    later = model.find(2, x);
    while (!cores[0].idle()) @(posedge clk);
    cores[5].hold_acks = 0;
    wait_quiet();
    if (evictor == null || later == null || evictor.snoop_line != x)
      report.fail("victim snoop before fill: Y did not take X's way as its victim");
    else if (later.first_event_cycle <= evictor.finish_cycle)
      report.fail("victim snoop before fill: a request for X went ahead of Y's install");
  endtask

  // The round-robin way and the ways after it are busy, so the victim is the next free way.
  task automatic victim_order(int set, int busy_count);
    int pointer;
    for (int w = 1; w <= 4; w++) send(5, line_at(0, set, w), OP_READ_SHARED);
    wait_quiet();
    if (!model.rr_known[0]) report.fail("round-robin pointer of bank 0 unknown to the bench");
    pointer = model.rr[0];
    cores[5].hold_acks = 1;
    for (int b = 0; b < busy_count; b++) send(1, line_at(0, set, (pointer + b) % 4 + 1), OP_READ_UNIQUE);
    cycles(30);
    send(2, line_at(0, set, 5), OP_READ_SHARED);
    cycles(30);
    cores[5].hold_acks = 0;
    wait_quiet();
    model.learn_pointer(0, line_at(0, set, 5));
  endtask

  // Five misses to a set with every way free, in consecutive cycles, then a ReadUnique of each
  // line, whose snoops show that every line is still listed.
  task automatic back_to_back_misses(int set);
    for (int c = 0; c < 5; c++) send(c, line_at(1, set, 1 + c), OP_READ_SHARED);
    wait_quiet();
    for (int c = 0; c < 5; c++) send_wait(5, line_at(1, set, 1 + c), OP_READ_UNIQUE);
  endtask

  // Core 0 has a waiter in one set of each bank, each blocked by the holder of its set's
  // round-robin way. Core 5 holds the holders' acknowledges and releases the two blockers three
  // cycles apart, in either order and in each slot phase. Cores 3 and 4 keep their slots busy and
  // core 0 owns one slot, so that both waiters are often ready when that slot comes.
  task automatic ready_order(int round);
    int set = 260 + round;
    int unsigned lines [2][4];
    int unsigned blocker_line [2];
    barbtail_txn blocker [2];
    barbtail_txn waiter [2];
    int first = round % 2;
    int earlier;
    int later;

    // Core 5 fills both sets, and a fifth line evicts one way, which shows the bank's pointer.
    for (int bank = 0; bank < 2; bank++)
      for (int tag = 1; tag <= 4; tag++) send(5, line_at(bank, set, tag), OP_READ_SHARED);
    wait_quiet();
    for (int bank = 0; bank < 2; bank++) send(5, line_at(bank, set, 6), OP_READ_SHARED);
    wait_quiet();
    for (int bank = 0; bank < 2; bank++) begin
      int sk = set_key(line_at(bank, set, 6));
      model.learn_pointer(bank, line_at(bank, set, 6));
      for (int w = 0; w < 4; w++) lines[bank][w] = model.way_line[sk * 4 + w];
      blocker_line[bank] = lines[bank][model.rr[bank]];
      foreach (lines[bank][w]) cores[5].hold_line[lines[bank][w]] = 1;
    end

    // Core 1 sends both blockers first, so that its fourth holder, which waits for the snoop
    // release, blocks no waiter. Core 2 holds the other ways.
    send(1, blocker_line[0], OP_READ_UNIQUE);
    send(1, blocker_line[1], OP_READ_UNIQUE);
    for (int bank = 0; bank < 2; bank++)
      foreach (lines[bank][w]) begin
        int unsigned line = lines[bank][w];
        if (line == blocker_line[0] || line == blocker_line[1]) continue;
        if (cores[1].script_line.size() + cores[1].outstanding.size() < 4) send(1, line, OP_READ_UNIQUE);
        else send(2, line, OP_READ_UNIQUE);
      end
    cycles(30);
    for (int bank = 0; bank < 2; bank++) blocker[bank] = model.find(1, blocker_line[bank]);

    // load on cores 3 and 4, then the two waiters
    for (int c = 3; c <= 4; c++) cores[c].generate_traffic = 1;
    cycles(40);
    for (int bank = 0; bank < 2; bank++) begin
      send(0, line_at(bank, set, 5), OP_READ_SHARED);
      cycles(2);
    end
    cycles(40);
    for (int bank = 0; bank < 2; bank++) waiter[bank] = model.find(0, line_at(bank, set, 5));

    // blockers freed three cycles apart
    while ((cycle - model.first_credit_cycle[0]) % 12 != (round / 2) % 12) @(posedge clk);
    cores[5].hold_line.delete(blocker_line[first]);
    cycles(3);
    cores[5].hold_line.delete(blocker_line[1 - first]);
    for (int wait_cycles = 0; wait_cycles < 300; wait_cycles++) begin
      if (waiter[0] != null && waiter[1] != null && waiter[0].first_event_cycle >= 0
          && waiter[1].first_event_cycle >= 0) break;
      @(posedge clk);
    end
    for (int c = 3; c <= 4; c++) cores[c].generate_traffic = 0;
    cores[5].hold_line.delete();
    wait_quiet();
    for (int bank = 0; bank < 2; bank++) model.learn_pointer(bank, line_at(bank, set, 5));

    if (blocker[0] == null || blocker[1] == null || waiter[0] == null || waiter[1] == null
        || blocker[0].cpl_cycle < 0 || blocker[1].cpl_cycle < 0
        || waiter[0].first_event_cycle < 0 || waiter[1].first_event_cycle < 0) begin
      report.fail($sformatf("ready order round %0d: a blocker or waiter of core 0 not seen", round));
      return;
    end
    if (blocker[0].cpl_cycle == blocker[1].cpl_cycle) return;
    earlier = blocker[0].cpl_cycle < blocker[1].cpl_cycle ? 0 : 1;
    later = 1 - earlier;
    ready_order_checks++;
    if (waiter[later].first_event_cycle < waiter[earlier].first_event_cycle)
      report.fail($sformatf("ready order: core 0 replayed %s before %s, whose blocker freed %0d cycles earlier",
                            waiter[later].describe(), waiter[earlier].describe(),
                            blocker[later].cpl_cycle - blocker[earlier].cpl_cycle));
  endtask

  // Core 5 shares the four ways of the set and holds its acknowledges. Cores 1 to 4 take one line
  // each with ReadUnique, core 0's miss then finds every way busy and waits for the holder of the
  // round-robin way, and the other three holders free. Returns that way.
  task automatic waiting_set(int set, output int pointer);
    for (int w = 1; w <= 4; w++) send(5, line_at(0, set, w), OP_READ_SHARED);
    wait_quiet();
    if (!model.rr_known[0]) report.fail("round-robin pointer of bank 0 unknown to the bench");
    pointer = model.rr[0];
    for (int w = 1; w <= 4; w++) begin
      cores[5].hold_line[line_at(0, set, w)] = 1;
      send(w, line_at(0, set, w), OP_READ_UNIQUE);
    end
    cycles(30);
    send(0, line_at(0, set, 5), OP_READ_SHARED);
    cycles(20);
    for (int w = 0; w < 4; w++) if (w != pointer) cores[5].hold_line.delete(line_at(0, set, w + 1));
    cycles(30);
  endtask

  // A fifth line evicts one way of a fresh set, which shows the bank's pointer.
  task automatic learn_bank0_pointer(int set);
    for (int w = 1; w <= 4; w++) send(5, line_at(0, set, w), OP_READ_SHARED);
    wait_quiet();
    send_wait(5, line_at(0, set, 5), OP_READ_SHARED);
    model.learn_pointer(0, line_at(0, set, 5));
  endtask

  // A CleanEvict miss takes no way and leaves the wait queue as it is, so a hit on a freed way one
  // cycle behind it still waits behind the set's waiter.
  task automatic evict_ahead_of_hit(int set);
    int pointer;
    int way;
    waiting_set(set, pointer);
    way = (pointer + 1) % 4;
    send(5, line_at(0, set, 6), OP_CLEAN_EVICT);
    cycles(1);
    send(way + 1, line_at(0, set, way + 1), OP_DIRTY_EVICT);
    cycles(40);
    cores[5].hold_line.delete();
    wait_quiet();
    model.learn_pointer(0, line_at(0, set, 5));
  endtask

  // The waiter's replay takes its way, and a hit on a freed way issues near it. A hit issued after
  // the replay finds the queue empty and is granted 6 cycles after acceptance, and one issued
  // before it waits behind the waiter.
  int queue_distance_seen [int];

  task automatic hit_after_last_waiter(int set, int offset);
    int pointer;
    int way;
    barbtail_txn waiter;
    barbtail_txn hit;
    longint replay;
    longint distance;
    waiting_set(set, pointer);
    way = (pointer + 1) % 4;
    cores[5].hold_line.delete(line_at(0, set, pointer + 1));
    cycles(offset);
    send(way + 1, line_at(0, set, way + 1), OP_DIRTY_EVICT);
    wait_quiet();
    model.learn_pointer(0, line_at(0, set, 5));

    waiter = model.find(0, line_at(0, set, 5));
    hit = model.find(way + 1, line_at(0, set, way + 1));
    if (waiter == null || hit == null || waiter.first_event_cycle < 0 || !hit.issue_exact || hit.cpl_cycle < 0) begin
      report.fail($sformatf("hit after the last waiter, set %0d: the waiter or the hit not seen", set));
      return;
    end
    replay = waiter.first_event_cycle - 5;
    distance = hit.issue_cycle + 1 - replay;
    queue_distance_seen[int'(distance)] = 1;
    if (distance >= 1 && hit.cpl_cycle != hit.issue_cycle + 6)
      report.fail($sformatf("set wait queue: %s issued %0d cycles after the replay of the set's last waiter, granted %0d cycles after its issue",
                            hit.describe(), distance, hit.cpl_cycle - hit.issue_cycle - 1));
    if (distance <= -1 && hit.cpl_cycle < waiter.cpl_cycle)
      report.fail($sformatf("set wait queue: %s issued %0d cycles before the waiter's replay and was granted first",
                            hit.describe(), -distance));
  endtask

  // Three waiters of cores 0, 1 and 2 queue in a set, and a lookup of another set dispatches in
  // the cycle after the second one moved the set's last-waiter mark. Three ways are free when the
  // first waiter frees, so the third must still wait for the second to free. A CleanEvict miss
  // between the holders leaves entry 2 for the first waiter.
  task automatic waiters_with_free_ways(int set);
    int pointer;
    barbtail_txn waiter [3];
    for (int w = 1; w <= 4; w++) send(5, line_at(0, set, w), OP_READ_SHARED);
    wait_quiet();
    if (!model.rr_known[0]) report.fail("round-robin pointer of bank 0 unknown to the bench");
    pointer = model.rr[0];
    for (int w = 1; w <= 4; w++) begin
      cores[5].hold_line[line_at(0, set, w)] = 1;
      send(w, line_at(0, set, w), OP_READ_UNIQUE);
      cycles(1);
      if (w == 2) begin
        send(5, line_at(1, set, 8), OP_CLEAN_EVICT);
        cycles(1);
      end
    end
    cycles(30);
    for (int k = 0; k < 3; k++) begin
      send(k, line_at(0, set, 5 + k), OP_READ_SHARED);
      if (k == 1) begin
        cycles(1);
        send(4, line_at(1, set, 9), OP_CLEAN_EVICT);
        cycles(11);
      end else begin
        cycles(12);
      end
    end
    for (int w = 0; w < 4; w++) if (w != pointer) cores[5].hold_line.delete(line_at(0, set, w + 1));
    cycles(40);
    for (int k = 0; k < 3; k++) waiter[k] = model.find(k, line_at(0, set, 5 + k));
    cores[5].hold_line.delete();
    wait_quiet();
    model.learn_pointer(0, line_at(0, set, 7));
    if (waiter[0] == null || waiter[0].idx != 2)
      report.fail($sformatf("waiters with free ways, set %0d: the first waiter is not in entry 2", set));
    for (int k = 1; k < 3; k++) begin
      if (waiter[k - 1] == null || waiter[k] == null || waiter[k - 1].finish_cycle < 0 || waiter[k].first_event_cycle < 0)
        report.fail($sformatf("waiters with free ways, set %0d: waiter %0d not seen to finish", set, k));
      else if (waiter[k].first_event_cycle <= waiter[k - 1].finish_cycle)
        report.fail($sformatf("%s replayed before %s, which waited ahead of it, freed",
                              waiter[k].describe(), waiter[k - 1].describe()));
    end
  endtask

  // READY GROUPS
  // Core 0 owns slots 0 and 1, and cores 3 and 4 keep every other slot busy with CleanEvict misses.
  // Three waiters of core 0 in three sets become ready on successive edges before core 0's slots
  // come, so they form three groups. Fillers place the second waiter in entry 22 and the third in
  // entry 2. Core 0's two slots must replay the first and second waiters, in that order.
  int ready_group_checks = 0;

  task automatic ready_groups(int base_set, int phase);
    int unsigned lines [3][4];
    int unsigned fillers [9];
    barbtail_txn waiter [3];
    barbtail_txn blocker [3];
    longint replay [3];
    longint ready [3];
    int pointer;

    // preload
    for (int k = 0; k < 3; k++)
      for (int w = 0; w < 4; w++) begin
        lines[k][w] = line_at(0, base_set + k, w + 1);
        send(5, lines[k][w], OP_READ_SHARED);
      end
    foreach (fillers[i]) begin
      fillers[i] = line_at(1, 500 + i / 3, 1 + i % 3);
      send(4, fillers[i], OP_READ_SHARED);
    end
    wait_quiet();
    if (!model.rr_known[0]) report.fail("round-robin pointer of bank 0 unknown to the bench");
    pointer = model.rr[0];
    foreach (lines[k, w]) cores[5].hold_line[lines[k][w]] = 1;
    foreach (fillers[i]) cores[4].hold_line[fillers[i]] = 1;

    // entries 0 to 2, holders in 3 to 14 (core 1 in the round-robin way), held fillers in 15 to 20
    for (int i = 0; i < 3; i++) begin
      send(5, fillers[i], OP_READ_UNIQUE);
      cycles(2);
    end
    for (int k = 0; k < 3; k++)
      for (int w = 0; w < 4; w++) begin
        send(w == pointer ? 1 : 2 + (w - pointer + 3) % 4, lines[k][w], OP_READ_UNIQUE);
        cycles(2);
      end
    for (int i = 3; i < 9; i++) begin
      send(5, fillers[i], OP_READ_UNIQUE);
      cycles(2);
    end
    cycles(10);

    // waiters in entries 21 and 22, then in entry 2 once its filler frees
    for (int k = 0; k < 2; k++) begin
      send(0, line_at(0, base_set + k, 5), OP_READ_SHARED);
      cycles(12);
    end
    cores[4].hold_line.delete(fillers[2]);
    cycles(20);
    send(0, line_at(0, base_set + 2, 5), OP_READ_SHARED);
    cycles(12);

    // fillers and the other holders go, then the other cores fill their slots
    cores[4].hold_line.delete();
    for (int k = 0; k < 3; k++)
      for (int w = 0; w < 4; w++) if (w != pointer) cores[5].hold_line.delete(lines[k][w]);
    cycles(120);
    for (int i = 0; i < 80; i++)
      for (int c = 3; c <= 4; c++) send(c, line_at(1, 100 + i, 20 + c), OP_CLEAN_EVICT);
    cycles(30);

    // blockers freed on successive edges
    while ((cycle - model.first_credit_cycle[0]) % 12 != phase) @(posedge clk);
    for (int k = 0; k < 3; k++) cores[5].hold_line.delete(lines[k][pointer]);
    for (int k = 0; k < 3; k++) waiter[k] = model.find(0, line_at(0, base_set + k, 5));
    for (int wait_cycles = 0; wait_cycles < 200; wait_cycles++) begin
      if (waiter[0] != null && waiter[1] != null && waiter[2] != null && waiter[0].first_event_cycle >= 0
          && waiter[1].first_event_cycle >= 0 && waiter[2].first_event_cycle >= 0) break;
      @(posedge clk);
    end
    for (int c = 3; c <= 4; c++) begin
      cores[c].script_line.delete();
      cores[c].script_op.delete();
      cores[c].script_no_credit.delete();
    end
    wait_quiet();
    model.learn_pointer(0, line_at(0, base_set + 2, 5));

    for (int k = 0; k < 3; k++) begin
      blocker[k] = model.find(1, lines[k][pointer]);
      if (waiter[k] == null || blocker[k] == null || waiter[k].first_event_cycle < 0 || blocker[k].cpl_cycle < 0) begin
        report.fail($sformatf("ready groups, sets %0d: waiter %0d or its blocker not seen", base_set, k));
        return;
      end
      replay[k] = waiter[k].first_event_cycle - 5;
      ready[k] = model.free_edge(blocker[k]);
    end
    if (waiter[1].idx != 22 || waiter[2].idx != 2)
      report.fail($sformatf("ready groups, sets %0d: waiters in entries %0d, %0d and %0d, expected 22 and 2 for the second and third",
                            base_set, waiter[0].idx, waiter[1].idx, waiter[2].idx));
    if (!(ready[0] < ready[1] && ready[1] < ready[2])) return;
    if (!(replay[0] < replay[1] && replay[1] < replay[2]))
      report.fail($sformatf("ready order: core 0 replayed its waiters at %0d, %0d and %0d, their blockers freed at %0d, %0d and %0d",
                            replay[0], replay[1], replay[2], ready[0], ready[1], ready[2]));
    if (ready[2] < replay[0]) begin
      ready_group_checks++;
      if (replay[1] != replay[0] + 1)
        report.fail($sformatf("ready order: core 0 replayed its first waiter at %0d and its second, ready since %0d, at %0d, not in its next own slot",
                              replay[0], ready[1], replay[1]));
    end
  endtask

  task automatic test_replays();
    int round = 0;
    for (int c = 0; c < CORES; c++) cores[c].snoop_ready_pct = 100;
    l2.ready_pct = 100;

    // completion order of grants due together
    for (int core = 0; core < CORES; core++) grants_together(core, 480 + 3 * core);

    // longest waiter first, for every ordered pair of cores and six slot phases
    for (int first = 0; first < CORES; first++)
      for (int second = 0; second < CORES; second++) begin
        if (first == second) continue;
        for (int offset = 0; offset < 6; offset++) begin
          line_order_pair(first, second, offset, line_at(1, 300 + round % 90, 1 + round / 90));
          round++;
        end
      end

    // waiters at each depth of the tracker, with each core in each waiter position
    round = 0;
    for (int shift = 0; shift < CORES; shift++)
      for (int fillers = 0; fillers <= 15; fillers++) begin
        waiter_chain(fillers, shift, 100 + round);
        round++;
      end

    for (int offset = 0; offset <= 10; offset++) blocker_free_window(offset, 210 + offset);
    for (int busy_count = 1; busy_count <= 3; busy_count++)
      for (int repeat_count = 0; repeat_count < 4; repeat_count++)
        victim_order(240 + 4 * busy_count + repeat_count, busy_count);
    victim_before_fill(230);
    back_to_back_misses(231);

    // set wait queue seen by lookups right behind a CleanEvict miss or the last waiter's replay
    learn_bank0_pointer(299);
    evict_ahead_of_hit(300);
    for (int offset = 0; offset <= 6; offset++) hit_after_last_waiter(301 + offset, offset);
    waiters_with_free_ways(308);
    for (int distance = 1; distance <= 3; distance++)
      if (!queue_distance_seen.exists(distance))
        report.fail($sformatf("set wait queue: no hit issued %0d cycles after the last waiter's replay", distance));

    // ready order of one core's waiters, core 0 owning one slot of twelve
    for (int slot = 0; slot < 12; slot++) ring_write(REG_SLOT0 + slot, slot == 0 ? 0 : 3 + slot % 2);
    ring_settle();
    set_traffic(0, 16, 0);
    for (int round = 0; round < 24; round++) ready_order(round);

    // three ready groups of core 0, which owns two successive slots
    for (int slot = 0; slot < 12; slot++) ring_write(REG_SLOT0 + slot, slot < 2 ? 0 : 3 + slot % 2);
    ring_settle();
    for (int round = 0; round < 4; round++) ready_groups(310 + 3 * round, 3 * round);
    for (int slot = 0; slot < 12; slot++) ring_write(REG_SLOT0 + slot, slot % 6);
    $display("FIGURE ready_order_checks %0d", ready_order_checks);
    $display("FIGURE ready_group_checks %0d", ready_group_checks);
    if (ready_order_checks == 0) report.fail("ready order: no round freed the two blockers in different cycles");
    if (ready_group_checks == 0) report.fail("ready order: no round had three groups of core 0 ready before its slots");
    end_of_run();
  endtask

  // Each run has a process of its own, and waits poll a clock. Verilator splits long processes
  // into several functions and then loses the locals of a dynamic wait or fork between them.
  bit tests_started = 1'b0;

  initial begin
    while (!tests_started) @(posedge clk);
    if (test_name == "workload") begin
      wait_ready();
      test_workload();
      finish_run();
    end
  end

  initial begin
    while (!tests_started) @(posedge clk);
    if (test_name == "testmode") begin
      wait_ready();
      test_testmode();
      finish_run();
    end
  end

  initial begin
    while (!tests_started) @(posedge clk);
    if (test_name == "stress") begin
      wait_ready();
      test_stress();
      finish_run();
    end
  end

  initial begin
    while (!tests_started) @(posedge clk);
    if (test_name == "idle") begin
      quiet_inputs = 1;
      wait_ready();
      test_idle();
      finish_run();
    end
  end

  initial begin
    while (!tests_started) @(posedge clk);
    if (test_name == "latency") begin
      wait_ready();
      test_latency();
      finish_run();
    end
  end

  initial begin
    while (!tests_started) @(posedge clk);
    if (test_name == "resets") begin
      wait_ready();
      test_resets();
      finish_run();
    end
  end

  initial begin
    while (!tests_started) @(posedge clk);
    if (test_name == "backpressure") begin
      wait_ready();
      test_backpressure();
      finish_run();
    end
  end

  initial begin
    while (!tests_started) @(posedge clk);
    if (test_name == "review") begin
      wait_ready();
      test_review_order();
      test_review_data();
      finish_run();
    end
  end

  initial begin
    while (!tests_started) @(posedge clk);
    if (test_name == "oneside") begin
      wait_ready();
      test_oneside();
      finish_run();
    end
  end

  initial begin
    while (!tests_started) @(posedge clk);
    if (test_name == "misstime") begin
      wait_ready();
      test_misstime();
      finish_run();
    end
  end

  initial begin
    while (!tests_started) @(posedge clk);
    if (test_name == "ring") begin
      wait_ready();
      test_ring();
      finish_run();
    end
  end

  initial begin
    while (!tests_started) @(posedge clk);
    if (test_name == "foreign") begin
      wait_ready();
      test_foreign();
      finish_run();
    end
  end

  initial begin
    while (!tests_started) @(posedge clk);
    if (test_name == "replays") begin
      wait_ready();
      test_replays();
      finish_run();
    end
  end

  initial begin
    while (!tests_started) @(posedge clk);
    if (test_name == "ecc") begin
      wait_ready();
      test_ecc();
      finish_run();
    end
  end


  // RUN
  // Both resets start released so that the reset synchronizers come out of their start state, and
  // then fall. Otherwise a synchronized reset that starts low never falls, and registers behind a
  // closed clock gate never see their asynchronous reset in simulation.
  task automatic power_on_reset();
    real offset = rng.range(1, 90) * period_ns / 100.0;
    int core_cycles = test_name == "resets" ? rng.range(2, 9) : 4;
    int ring_cycles = test_name == "resets" ? rng.range(2, 5) : 3;
    repeat (4) @(posedge ring_clk);
    #(offset);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (core_cycles) @(posedge clk);
        #(offset);
        rst_n = 1'b1;
      end
      begin
        repeat (ring_cycles) @(posedge ring_clk);
        #(offset);
        ring_rst_n = 1'b1;
      end
    join
  endtask

  // WATCHDOG
  // About twice the length of each run, so that a hung design ends early.
  function automatic int run_limit_cycles(string name);
    case (name)
      "resets": return 90000;
      "replays": return 160000;
      "review": return 18000;
      "misstime": return 16000;
      "latency": return 6000;
      "ring": return 34000;
      "foreign": return 27000;
      default: return 12000;
    endcase
  endfunction

  initial begin
    string name;
    real period;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (!$value$plusargs("period_ns=%f", period)) period = 12.82;
    #(run_limit_cycles(name) * period);
    report.fail($sformatf("watchdog: run %s did not finish", name));
    finish_run();
  end

  string known_tests [14] = '{"workload", "stress", "idle", "latency", "resets", "backpressure",
                              "review", "misstime", "ring", "ecc", "testmode", "replays", "oneside",
                              "foreign"};

  function automatic bit known_test();
    foreach (known_tests[i]) if (known_tests[i] == test_name) return 1;
    return 0;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    test_mode = test_name == "testmode";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("slice=%d", slice_strap)) slice_strap = 0;
    slice_id = slice_strap[0];
    void'($value$plusargs("slice_flip_cycle=%d", slice_flip_cycle));
    report = new();
    rng = new(longint'(seed) * 7919 + 17);
    coherence = new(report);
    l2 = new(report, rng, coherence);
    l2.ready_pct = L2_READY_PCT;
    l2.fill_latency = FILL_LATENCY;
    model = new(report);
    if (!$value$plusargs("ack_latency=%d", ack_latency)) ack_latency = ACK_LATENCY;
    if (!$value$plusargs("snoop_ready_pct=%d", snoop_ready_pct)) snoop_ready_pct = SNOOP_READY_PCT;
    void'($value$plusargs("l2_ready_pct=%d", l2.ready_pct));
    for (int c = 0; c < CORES; c++) begin
      cores[c] = new(c, report, rng, coherence, l2);
      cores[c].ack_latency = ack_latency;
      cores[c].write_back_latency = WRITE_BACK_LATENCY;
      cores[c].snoop_ready_pct = snoop_ready_pct;
      bogus_ack_pending[c] = 0;
      bogus_ack_index[c] = 0;
      issue_count[c] = 0;
      last_issue_cycle[c] = 0;
      prev_snp_valid[c] = 0;
      prev_snp_ready[c] = 0;
      prev_snp_data[c] = '0;
      req_valid[c] = 1'b0;
      req_data[c] = '0;
      ack_valid[c] = 1'b0;
      ack_id[c] = '0;
      snp_ready[c] = 1'b0;
    end
    l2_req_ready = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_registers_reset();
    ring_phase_ns = rng.range(0, 4900) / 100.0;

    // power-on reset
    garbage_inputs = test_name == "resets";
    power_on_reset();
    tests_started = 1;
    if (!known_test()) begin
      report.fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end

endmodule
