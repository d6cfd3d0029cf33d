`timescale 1ns/1ps

import barbtail_bench_pkg::*;

class barbtail_core_request;
  int tag;
  int unsigned line;
  int op;
  longint sent_cycle;
  bit granted;
  int grant;
  bit need_fill;
  bit filled;
  int fill_version;
  bit invalidated;
  longint grant_cycle;
endclass

class barbtail_core_snoop;
  int unsigned line;
  bit downgrade;
  int idx;
  longint arrive_cycle;
  longint ready_cycle;
  bit acted;
  bit write_back;
  bit stalled;                         // its acknowledge was held back by the test
endclass

class barbtail_core_model;
  int id;
  barbtail_report report;
  barbtail_random rng;
  barbtail_coherence coherence;
  barbtail_l2_model l2;

  // SNOOP SIDE PARAMETERS
  int ack_latency;
  int write_back_latency;
  int snoop_ready_pct;
  int snoop_low_max;                   // longest run of snp_ready low, 0 for no limit
  int snoop_low_run;
  bit snoop_ready_low;
  bit hold_acks;
  bit hold_line[int unsigned];         // acknowledges of these lines wait

  // CREDITS AND REQUESTS
  int credits;
  barbtail_core_request outstanding[int];
  int line_tag[int unsigned];
  int next_tag;
  barbtail_core_snoop snoops[$];
  int sent;
  int completed;
  int latency_max;
  longint last_grant_cycle;
  longint last_sent_cycle;
  longint fill_cycle[int unsigned];
  longint ack_cycle[int unsigned];
  int ack_time_max;                    // snoop handshake to acknowledge, edges
  int ack_stall_max;                   // the same for acknowledges that the test held back

  // SCRIPTED REQUESTS
  int unsigned script_line[$];
  int script_op[$];
  bit script_no_credit[$];

  // WORKLOAD
  bit generate_traffic;
  int outstanding_max;
  int send_pct;
  int read_shared_pct;
  int private_pct;
  int unsigned shared_lines[$];
  int unsigned private_lines[$];
  bit store_after_grant;

  function new(int id, barbtail_report report, barbtail_random rng, barbtail_coherence coherence,
               barbtail_l2_model l2);
    this.id = id;
    this.report = report;
    this.rng = rng;
    this.coherence = coherence;
    this.l2 = l2;
    ack_latency = 2;
    write_back_latency = 3;
    snoop_ready_pct = 90;
    snoop_low_max = 0;
    snoop_low_run = 0;
    snoop_ready_low = 0;
    hold_acks = 0;
    send_pct = 100;
    read_shared_pct = 60;
    private_pct = 0;
    generate_traffic = 0;
    outstanding_max = 1024;
    store_after_grant = 1;
    reset();
  endfunction

  // The core drops everything when the coherence domain resets.
  function void reset();
    credits = 0;
    outstanding.delete();
    line_tag.delete();
    snoops.delete();
    hold_line.delete();
    script_line.delete();
    script_op.delete();
    script_no_credit.delete();
    next_tag = rng.range(0, 1023);
    sent = 0;
    completed = 0;
    latency_max = 0;
    last_grant_cycle = -1;
    last_sent_cycle = -1;
    fill_cycle.delete();
    ack_cycle.delete();
    ack_time_max = 0;
    ack_stall_max = 0;
  endfunction

  function bit idle();
    return outstanding.size() == 0 && snoops.size() == 0 && script_line.size() == 0;
  endfunction

  function bit snoop_pending(int unsigned line);
    foreach (snoops[i]) if (snoops[i].line == line) return 1;
    return 0;
  endfunction

  // REQUESTS
  function void queue(int unsigned line, int op, bit no_credit = 0);
    script_line.push_back(line);
    script_op.push_back(op);
    script_no_credit.push_back(no_credit);
  endfunction

  function int allocate_tag();
    for (int tries = 0; tries < 1024; tries++) begin
      int tag = next_tag;
      next_tag = (next_tag + 1) % 1024;
      if (!outstanding.exists(tag)) return tag;
    end
    report.fail("bench ran out of tags");
    return 0;
  endfunction

  // Returns the request to drive this cycle, if any.
  function bit pick_request(longint now, output int unsigned line, output int op, output int tag,
                            output bit no_credit);
    line = 0;
    op = 0;
    tag = 0;
    no_credit = 0;
    if (script_line.size() > 0) begin
      if (credits == 0 && !script_no_credit[0]) return 0;
      line = script_line.pop_front();
      op = script_op.pop_front();
      no_credit = script_no_credit.pop_front();
    end else if (generate_traffic && credits > 0 && outstanding.size() < outstanding_max
                 && rng.chance(send_pct)) begin
      if (!choose_request(line, op)) return 0;
    end else begin
      return 0;
    end
    tag = send(line, op, now, no_credit);
    return 1;
  endfunction

  // Shared sets hold at most four lines of the footprint, so they never evict. Each core keeps
  // one request at a time in its own five-line sets, which do.
  function void set_footprint(int shared_sets, int private_set);
    shared_lines.delete();
    private_lines.delete();
    for (int set = 0; set < shared_sets; set++)
      for (int bank = 0; bank < 2; bank++)
        for (int tag = 1; tag <= 4; tag++) shared_lines.push_back(make_line(bank, set, tag));
    for (int bank = 0; bank < 2; bank++)
      for (int tag = 1; tag <= 5; tag++) private_lines.push_back(make_line(bank, private_set, tag));
  endfunction

  function bit private_set_busy(int unsigned line);
    foreach (line_tag[other])
      if (set_key(other) == set_key(line)) return 1;
    return 0;
  endfunction

  function bit choose_request(output int unsigned line, output int op);
    line = 0;
    op = 0;
    for (int tries = 0; tries < 6; tries++) begin
      bit is_private = private_lines.size() > 0 && rng.chance(private_pct);
      int state;
      if (is_private) line = private_lines[rng.range(0, private_lines.size() - 1)];
      else line = shared_lines[rng.range(0, shared_lines.size() - 1)];
      if (line_tag.exists(line) || snoop_pending(line)) continue;
      if (is_private && private_set_busy(line)) continue;
      state = coherence.get(id, line);
      if (state == L1_INVALID) begin
        op = rng.chance(read_shared_pct) ? OP_READ_SHARED : OP_READ_UNIQUE;
      end else if (state == L1_SHARED) begin
        op = rng.chance(50) ? OP_UPGRADE : OP_CLEAN_EVICT;
      end else begin
        if (rng.chance(50)) begin
          coherence.store(id, line);
          continue;
        end
        op = coherence.is_dirty(id, line) ? OP_DIRTY_EVICT : OP_CLEAN_EVICT;
      end
      return 1;
    end
    return 0;
  endfunction

  function int send(int unsigned line, int op, longint now, bit no_credit);
    barbtail_core_request r = new;
    int state = coherence.get(id, line);
    if (!no_credit) begin
      if (credits == 0) report.fail($sformatf("bench core %0d sends without a credit", id));
      credits--;
    end
    r.tag = allocate_tag();
    r.line = line;
    r.op = op;
    r.sent_cycle = now;
    r.granted = 0;
    r.need_fill = op == OP_READ_SHARED || op == OP_READ_UNIQUE || (op == OP_UPGRADE && state != L1_SHARED);
    r.filled = 0;
    r.invalidated = state != L1_SHARED;
    r.grant_cycle = -1;

    // A dirty line goes back to L2 before DirtyEvict leaves, and an evicted copy is dropped at once.
    if (op == OP_DIRTY_EVICT && state == L1_OWNED && coherence.is_dirty(id, line))
      coherence.write_back(id, line);
    if (op == OP_CLEAN_EVICT || op == OP_DIRTY_EVICT) coherence.set(id, line, L1_INVALID);

    outstanding[r.tag] = r;
    line_tag[line] = r.tag;
    sent++;
    return r.tag;
  endfunction

  // A request that the slice drops for a full queue never completes.
  function void forget(int tag);
    if (outstanding.exists(tag)) begin
      line_tag.delete(outstanding[tag].line);
      outstanding.delete(tag);
    end
  endfunction

  // GRANTS AND FILLS
  function void grant(int tag, int code, longint now);
    barbtail_core_request r;
    if (!outstanding.exists(tag)) return;
    r = outstanding[tag];
    if (r.granted) begin
      report.fail($sformatf("core %0d granted tag %0d twice", id, tag));
      return;
    end
    r.granted = 1;
    r.grant = code;
    r.grant_cycle = now;
    last_grant_cycle = now;
    last_sent_cycle = r.sent_cycle;
    if (now - r.sent_cycle - 1 > latency_max) latency_max = int'(now - r.sent_cycle - 1);
    if (code == GRANT_ERROR) begin
      r.need_fill = 0;
    end else if (r.op == OP_READ_SHARED) begin
      coherence.check_grant(id, r.line, 0);
      coherence.set(id, r.line, L1_SHARED);
    end else if (r.op == OP_READ_UNIQUE || r.op == OP_UPGRADE) begin
      coherence.check_grant(id, r.line, 1);
      coherence.set(id, r.line, L1_OWNED);
      if (r.op == OP_UPGRADE) r.need_fill = r.invalidated;
    end
    try_complete(r, now);
  endfunction

  function void fill(int tag, int unsigned line, int version, longint now);
    barbtail_core_request r;
    if (!outstanding.exists(tag) || outstanding[tag].line != line || outstanding[tag].filled) begin
      report.fail($sformatf("core %0d got an unexpected fill of line 0x%07h for tag %0d", id, line, tag));
      return;
    end
    r = outstanding[tag];
    if (!(r.op == OP_READ_SHARED || r.op == OP_READ_UNIQUE || (r.op == OP_UPGRADE && r.invalidated)))
      report.fail($sformatf("core %0d got a fill for its %s of line 0x%07h", id, op_name(r.op), line));
    if (version != coherence.latest_version(line))
      report.fail($sformatf("core %0d filled line 0x%07h with version %0d, latest is %0d", id, line,
                            version, coherence.latest_version(line)));
    r.filled = 1;
    r.fill_version = version;
    fill_cycle[line] = now;
    try_complete(r, now);
  endfunction

  function void try_complete(barbtail_core_request r, longint now);
    if (!r.granted || (r.need_fill && !r.filled)) return;
    if (r.grant != GRANT_ERROR && r.need_fill && coherence.get(id, r.line) != L1_INVALID)
      coherence.set_data(id, r.line, r.fill_version, 0);
    outstanding.delete(r.tag);
    line_tag.delete(r.line);
    completed++;
    if (store_after_grant && r.grant == GRANT_EXCLUSIVE && coherence.get(id, r.line) == L1_OWNED)
      coherence.store(id, r.line);
  endfunction

  // SNOOPS AND ACKNOWLEDGES
  function bit snoop_ready();
    bit ready;
    if (snoop_ready_low) return 0;
    ready = rng.chance(snoop_ready_pct);
    if (snoop_low_max > 0) begin
      if (!ready && snoop_low_run >= snoop_low_max) ready = 1;
      snoop_low_run = ready ? 0 : snoop_low_run + 1;
    end
    return ready;
  endfunction

  function void snoop(logic [31:0] data, longint now);
    barbtail_core_snoop s = new;
    s.line = {data[31:7], slice_strap[0]};
    s.downgrade = data[6];
    s.idx = data[5:0];
    s.arrive_cycle = now;
    s.ready_cycle = 0;
    s.acted = 0;
    s.write_back = 0;
    s.stalled = 0;
    snoops.push_back(s);
  endfunction

  // A granted line whose fill is still on its way holds the acknowledge until the data is in.
  function void snoop_tick(longint now);
    foreach (snoops[i]) begin
      barbtail_core_snoop s = snoops[i];
      if (s.acted) continue;
      if (line_tag.exists(s.line)) begin
        barbtail_core_request r = outstanding[line_tag[s.line]];
        if (r.granted && r.need_fill && !r.filled) continue;
      end
      s.acted = 1;
      s.write_back = coherence.get(id, s.line) == L1_OWNED && coherence.is_dirty(id, s.line);
      s.ready_cycle = now + (s.write_back ? write_back_latency : 0);
      if (s.arrive_cycle + ack_latency > s.ready_cycle) s.ready_cycle = s.arrive_cycle + ack_latency;
    end
  endfunction

  // The snoop was taken at the edge after its arrival cycle and the acknowledge is taken at the
  // edge after this one, so the time between them is now minus the arrival cycle.
  function bit next_ack(longint now, output int idx);
    idx = 0;
    foreach (snoops[i]) begin
      barbtail_core_snoop s = snoops[i];
      if (s.acted && s.ready_cycle <= now && (hold_acks || hold_line.exists(s.line))) s.stalled = 1;
    end
    if (hold_acks) return 0;
    foreach (snoops[i]) begin
      barbtail_core_snoop s = snoops[i];
      if (!s.acted || s.ready_cycle > now || hold_line.exists(s.line)) continue;
      if (s.write_back && coherence.get(id, s.line) == L1_OWNED && coherence.is_dirty(id, s.line))
        coherence.write_back(id, s.line);
      if (s.downgrade) begin
        if (coherence.get(id, s.line) == L1_OWNED) coherence.set(id, s.line, L1_SHARED);
      end else begin
        coherence.set(id, s.line, L1_INVALID);
        if (line_tag.exists(s.line)) begin
          barbtail_core_request r = outstanding[line_tag[s.line]];
          if (r.op == OP_UPGRADE && !r.granted) r.invalidated = 1;
        end
      end
      idx = s.idx;
      ack_cycle[s.line] = now;
      if (!s.stalled && now - s.arrive_cycle > ack_time_max) ack_time_max = int'(now - s.arrive_cycle);
      if (s.stalled && now - s.arrive_cycle > ack_stall_max) ack_stall_max = int'(now - s.arrive_cycle);
      snoops.delete(i);
      return 1;
    end
    return 0;
  endfunction
endclass
