`timescale 1ns/1ps

import barbtail_bench_pkg::*;

class barbtail_txn;
  int serial;
  int commit_seq;
  longint commit_cycle;
  int core;
  int unsigned line;
  int op;
  int tag;
  longint sent_cycle;
  longint issue_cycle;                 // E0 edge, valid when issue_exact
  bit issue_exact;
  bit committed;
  bit evaluated;
  bit deferred;                        // waits on an older miss that may take its way

  // EXPECTED OUTCOME
  int grant;
  bit grant_at_ack;
  int l2_op;                           // -1 when no L2 request
  bit l2_at_ack;
  logic [5:0] snoop_mask;
  bit snoop_downgrade;
  int unsigned snoop_line;
  bit miss;
  bit evicting;
  bit victim_open;                     // evicting, victim not yet seen
  bit evict_optional;                  // free way uncertain at lookup
  bit replay_possible;
  barbtail_txn blocked_by;             // replays only after this entry completes
  bit waits_for_way;                   // found every way of its set held at its first lookup
  barbtail_txn behind;                 // set waiter that it must not overtake
  bit protocol_error;
  bit holds_way;
  bit invalidates_way;
  int way;

  // PROGRESS
  int idx;
  logic [5:0] snooped;
  logic [5:0] acked;
  longint final_ack_cycle;
  bit cpl_seen;
  longint cpl_cycle;
  bit l2_loaded;
  longint l2_cycle;
  bit l2_taken;
  bit finished;
  longint release_cycle;
  bit held;                            // its snoops may have waited for the snoop release
  longint held_until;                  // cycle its requester had fewer than three active, -1 unknown
  longint first_event_cycle;
  longint finish_cycle;
  bit watchdog_reported;

  function new(int serial, int core, int unsigned line, int op, int tag, longint sent_cycle);
    this.serial = serial;
    this.core = core;
    this.line = line;
    this.op = op;
    this.tag = tag;
    this.sent_cycle = sent_cycle;
    commit_seq = 0;
    commit_cycle = -1;
    issue_cycle = -1;
    issue_exact = 0;
    committed = 0;
    evaluated = 0;
    deferred = 0;
    grant = -1;
    grant_at_ack = 0;
    l2_op = -1;
    l2_at_ack = 0;
    snoop_mask = 0;
    snoop_downgrade = 0;
    snoop_line = line;
    miss = 0;
    evicting = 0;
    victim_open = 0;
    evict_optional = 0;
    replay_possible = 0;
    blocked_by = null;
    waits_for_way = 0;
    behind = null;
    protocol_error = 0;
    holds_way = 0;
    invalidates_way = 0;
    way = -1;
    idx = -1;
    snooped = 0;
    acked = 0;
    final_ack_cycle = -1;
    cpl_seen = 0;
    cpl_cycle = -1;
    l2_loaded = 0;
    l2_cycle = -1;
    l2_taken = 0;
    finished = 0;
    release_cycle = 0;
    held = 0;
    held_until = -1;
    first_event_cycle = -1;
    finish_cycle = -1;
    watchdog_reported = 0;
  endfunction

  function void saw_event(longint now);
    if (first_event_cycle < 0) first_event_cycle = now;
  endfunction

  function bit has_event();
    return cpl_seen || l2_loaded || idx >= 0;
  endfunction

  function bit timing_exact();
    return issue_exact && evaluated && !replay_possible && !deferred && !evict_optional;
  endfunction

  function string describe();
    return $sformatf("core %0d tag %0d %s line 0x%07h", core, tag, op_name(op), line);
  endfunction
endclass

class barbtail_dir_model;
  barbtail_report report;

  // TIMING SLACK
  // Snoop and L2 senders fill themselves from tracker bits, so only a bound on idle time is checked.
  int snoop_slack = 2;
  int l2_slack = 2;
  int watchdog_cycles = 3000;

  // SNOOP RELEASE
  localparam int ACTIVE_LIMIT = 3;     // entries of one requester with snoops out and no grant
  localparam int FINAL_ACK_LIMIT = 3;  // final acknowledge to grant, cycles

  // DIRECTORY CONTENT
  int dir_state[int unsigned];
  logic [5:0] dir_sharers[int unsigned];
  int way_of[int unsigned];
  int unsigned way_line[int];
  bit way_used[int];
  bit set_unknown[int];
  int set_count[int];
  bit de_set[int];
  longint de_from[int];
  bit ce_pending[int];
  longint ce_from[int];
  int rr[2];
  bit rr_known[2];
  int rr_seq[2];

  // TRANSACTIONS
  barbtail_txn queued[$];             // sent and not yet credited, oldest first
  barbtail_txn active[$];
  barbtail_txn by_tag[int];
  barbtail_txn line_owner[int unsigned];
  barbtail_txn by_idx[int];
  barbtail_txn victim_of[int unsigned];     // evictor of a line whose entry waits for the install
  int serial;
  int seq;

  // CREDITS
  int pulses[CORES];
  longint last_pulse[CORES];
  bit streak[CORES];
  longint first_credit_cycle[CORES];

  // PORT HISTORY
  bit l2_prev_valid;
  bit l2_prev_ready;
  barbtail_txn l2_current;
  bit snoop_prev_valid[CORES];
  bit snoop_prev_ready[CORES];
  int final_last[CORES];               // entry of the last final-acknowledge grant, -1 unknown

  // COUNTERS AND INJECTION
  int proto_count;
  int ce_count;
  int de_count;
  longint counter_cycle[$];
  int counter_value[$];
  int inject_mode;

  // STATISTICS
  int lookups;
  int snooping_lookups;
  int evicting_lookups;
  int completions;
  int ao_latency_max;
  longint lifetime_sum;
  int lifetime_count;
  int occupancy;
  int occupancy_max;
  int behind_checked;

  function new(barbtail_report report);
    this.report = report;
    lookups = 0;
    snooping_lookups = 0;
    evicting_lookups = 0;
    completions = 0;
    ao_latency_max = 0;
    lifetime_sum = 0;
    lifetime_count = 0;
    occupancy = 0;
    occupancy_max = 0;
    behind_checked = 0;
    reset();
  endfunction

  function void reset();
    dir_state.delete();
    dir_sharers.delete();
    way_of.delete();
    way_line.delete();
    way_used.delete();
    set_unknown.delete();
    set_count.delete();
    de_set.delete();
    de_from.delete();
    ce_pending.delete();
    ce_from.delete();
    for (int b = 0; b < 2; b++) begin
      rr[b] = 0;
      rr_known[b] = 1;
      rr_seq[b] = 0;
    end
    for (int c = 0; c < CORES; c++) begin
      pulses[c] = 0;
      last_pulse[c] = -10;
      streak[c] = 1;
      first_credit_cycle[c] = -1;
      snoop_prev_valid[c] = 0;
      snoop_prev_ready[c] = 0;
      final_last[c] = -1;
    end
    queued.delete();
    active.delete();
    by_tag.delete();
    line_owner.delete();
    by_idx.delete();
    victim_of.delete();
    serial = 0;
    seq = 0;
    l2_prev_valid = 0;
    l2_prev_ready = 0;
    l2_current = null;
    proto_count = 0;
    ce_count = 0;
    de_count = 0;
    counter_cycle.delete();
    counter_value.delete();
    counter_cycle.push_back(report.cycle);
    counter_value.push_back(0);
    inject_mode = 0;
  endfunction

  // COUNTERS
  function void record_counters();
    counter_cycle.push_back(report.cycle);
    counter_value.push_back((proto_count << 16) | (de_count << 8) | ce_count);
    if (counter_cycle.size() > 64) begin
      void'(counter_cycle.pop_front());
      void'(counter_value.pop_front());
    end
  endfunction

  function void bump_proto();
    if (proto_count < 255) proto_count++;
    record_counters();
  endfunction

  function void bump_ce();
    if (ce_count < 255) ce_count++;
    record_counters();
  endfunction

  function void bump_de();
    if (de_count < 255) de_count++;
    record_counters();
  endfunction

  // A ring read may return a value up to the crossing delay old, so every value held since
  // the given cycle is accepted.
  function bit counter_matches(int index, int value, longint since);
    int shift = (index == REG_CE_COUNT) ? 0 : (index == REG_DE_COUNT) ? 8 : 16;
    for (int i = counter_value.size() - 1; i >= 0; i--) begin
      if (((counter_value[i] >> shift) & 255) == value) return 1;
      if (counter_cycle[i] <= since) break;
    end
    return 0;
  endfunction

  function int counter_now(int index);
    if (index == REG_CE_COUNT) return ce_count;
    if (index == REG_DE_COUNT) return de_count;
    return proto_count;
  endfunction

  // REQUESTS AND ISSUE
  function int queued_count(int core);
    int count = 0;
    foreach (queued[i]) if (queued[i].core == core) count++;
    return count;
  endfunction

  function barbtail_txn request(int core, int unsigned line, int op, int tag, longint now);
    barbtail_txn t;
    if (queued_count(core) >= QUEUE_DEPTH) begin
      bump_proto();
      return null;
    end
    serial++;
    t = new(serial, core, line, op, tag, now);
    queued.push_back(t);
    if (by_tag.exists(core * 1024 + tag))
      report.fail($sformatf("bench reused tag %0d of core %0d", tag, core));
    by_tag[core * 1024 + tag] = t;
    return t;
  endfunction

  function void credit(int core, longint now);
    barbtail_txn t;
    pulses[core]++;
    if (pulses[core] > 1 && last_pulse[core] != now - 1) streak[core] = 0;
    last_pulse[core] = now;
    if (pulses[core] == 1) first_credit_cycle[core] = now;
    if (pulses[core] <= QUEUE_DEPTH) begin
      if (pulses[core] > 1 && !streak[core])
        report.fail($sformatf("core %0d initial credits not returned one per cycle", core));
      return;
    end
    t = null;
    foreach (queued[i]) begin
      if (queued[i].core == core) begin
        t = queued[i];
        queued.delete(i);
        break;
      end
    end
    if (t == null) begin
      report.fail($sformatf("core %0d credit returned with no request queued", core));
      return;
    end
    if (now < t.sent_cycle + 2)
      report.fail($sformatf("credit for %s before it could issue", t.describe()));
    if (!t.committed) begin
      t.issue_exact = !streak[core];
      t.issue_cycle = now - 1;
      commit(t, now);
    end
  endfunction

  // An event seen before the credit means the credit was delayed behind initial credits, so the
  // request and every older one of that core have issued.
  function void commit_through(barbtail_txn target, longint now);
    foreach (queued[i]) begin
      barbtail_txn t = queued[i];
      if (t.core != target.core) continue;
      if (!t.committed) commit(t, now);
      if (t == target) return;
    end
  endfunction

  function barbtail_txn oldest_open_in_set(int sk, barbtail_txn t);
    barbtail_txn oldest = null;
    foreach (active[i]) begin
      barbtail_txn h = active[i];
      if (h == t || h.commit_seq >= t.commit_seq || h.finished) continue;
      if (set_key(h.line) != sk) continue;
      if ((h.victim_open || h.evict_optional) && (oldest == null || h.commit_seq < oldest.commit_seq))
        oldest = h;
    end
    return oldest;
  endfunction

  function bit older_open_in_set(int sk, barbtail_txn t);
    return oldest_open_in_set(sk, t) != null;
  endfunction

  function bit older_open_in_bank(int bank, barbtail_txn t);
    foreach (active[i]) begin
      barbtail_txn h = active[i];
      if (h == t || h.commit_seq >= t.commit_seq || h.finished) continue;
      if (((h.line >> 1) & 1) != bank) continue;
      if (h.victim_open || h.evict_optional) return 1;
    end
    return 0;
  endfunction

  function void commit(barbtail_txn t, longint now);
    int sk = set_key(t.line);
    t.committed = 1;
    seq++;
    t.commit_seq = seq;
    t.commit_cycle = now;
    lookups++;
    if (line_owner.exists(t.line)) begin
      barbtail_txn owner = line_owner[t.line];
      if (owner != null && !owner.cpl_seen)
        report.fail($sformatf("%s issued while %s holds the line", t.describe(), owner.describe()));
    end
    line_owner[t.line] = t;
    active.push_back(t);

    // The victim's old entry stays in its way until the install write, so a lookup of that line
    // hits a busy way and replays.
    if (victim_of.exists(t.line)) begin
      barbtail_txn evictor = victim_of[t.line];
      if (!evictor.finished || now <= evictor.release_cycle) begin
        t.replay_possible = 1;
        t.blocked_by = evictor;
      end else begin
        victim_of.delete(t.line);
      end
    end
    if (t.op <= OP_DIRTY_EVICT && t.line[0] == slice_strap[0]
        && (t.op < OP_CLEAN_EVICT || dir_state.exists(t.line)))
      join_wait_queue(sk, t);
    if (t.op <= OP_DIRTY_EVICT && t.line[0] == slice_strap[0] && dir_state.exists(t.line)
        && older_open_in_set(sk, t)) begin
      t.deferred = 1;
      t.replay_possible = 1;
      return;
    end
    evaluate(t, now);
  endfunction

  // SET WAIT QUEUE
  // A lookup that may take a way waits while an older entry of its set may be waiting, so its
  // timing is not checked. Behind an entry that surely waits, it must not be granted first.
  function void join_wait_queue(int sk, barbtail_txn t);
    foreach (active[i]) begin
      barbtail_txn h = active[i];
      if (h == t || h.finished || h.commit_seq >= t.commit_seq || set_key(h.line) != sk) continue;
      if (!h.replay_possible || h.has_event()) continue;
      t.replay_possible = 1;
      if (h.waits_for_way && h.issue_exact && t.issue_exact && t.issue_cycle > h.issue_cycle
          && (t.behind == null || h.commit_seq < t.behind.commit_seq))
        t.behind = h;
    end
  endfunction

  // A waiter replays at least five cycles before its first event, so a lookup issued earlier
  // than six cycles before that event was issued while it still waited.
  function void check_wait_queue(barbtail_txn t);
    barbtail_txn w = t.behind;
    if (w == null || t.grant == GRANT_ERROR || (t.op >= OP_CLEAN_EVICT && !t.holds_way)) return;
    if (w.first_event_cycle >= 0 && t.issue_cycle >= w.first_event_cycle - 6) return;
    behind_checked++;
    if (!w.cpl_seen)
      report.fail($sformatf("set wait queue: %s, issued in cycle %0d, took a way in set 0x%03h ahead of %s, which waited for a way there since its issue in cycle %0d",
                            t.describe(), t.issue_cycle, set_key(t.line), w.describe(), w.issue_cycle));
  endfunction

  // WAY STATE
  // An entry frees at the edge after its last grant or L2 load, and its way is free for a lookup
  // issued at that edge or later. An evicting entry frees after its install write, which no port
  // shows, so its way is only known to be held until its grant.
  function longint free_edge(barbtail_txn h);
    longint last = h.cpl_cycle;
    if (h.l2_op >= 0 && h.l2_cycle > last) last = h.l2_cycle;
    return last + 1;
  endfunction

  // 0 free, 1 possibly held, 2 held by an older transaction, at the issue edge of t
  function int way_status(int sk, int w, barbtail_txn t, longint now);
    int status = 0;
    longint lookup = t.issue_exact ? t.issue_cycle + 1 : now;
    foreach (active[i]) begin
      barbtail_txn h = active[i];
      int s;
      if (h == t || !h.holds_way || h.way != w || set_key(h.line) != sk) continue;
      if (h.commit_seq > t.commit_seq && !t.replay_possible) continue;
      if (!h.finished) s = (h.replay_possible && !h.has_event()) ? 1 : 2;
      else if (h.evicting) s = lookup <= h.cpl_cycle ? 2 : (lookup <= h.release_cycle ? 1 : 0);
      else if (!t.issue_exact) s = lookup <= h.release_cycle + 40 ? 1 : 0;
      else s = lookup < free_edge(h) ? 2 : 0;
      if (h.commit_seq > t.commit_seq && s == 2) s = 1;
      if (s > status) status = s;
    end
    return status;
  endfunction

  function int busy_invalid_count(int sk, barbtail_txn t, longint now, bit definite);
    int count = 0;
    longint window = t.issue_exact ? now : now + 40;
    foreach (active[i]) begin
      barbtail_txn h = active[i];
      if (h == t || !h.invalidates_way || set_key(h.line) != sk) continue;
      if (h.commit_seq > t.commit_seq) continue;
      if (!h.finished) count++;
      else if (!definite && window <= h.release_cycle) count++;
    end
    return count;
  endfunction

  function void place_line(int sk, int w, int unsigned line);
    way_used[sk * 4 + w] = 1;
    way_line[sk * 4 + w] = line;
    way_of[line] = w;
  endfunction

  // OUTCOME
  function void set_entry(int unsigned line, int state, logic [5:0] sharers);
    dir_state[line] = state;
    dir_sharers[line] = sharers;
  endfunction

  function void apply_injection(barbtail_txn t);
    int sk = set_key(t.line);
    longint write_edge = t.issue_cycle + 4;
    if (inject_mode == 0) return;
    if (!t.issue_exact) report.fail("injection test needs an exactly timed write");
    if (inject_mode == 1) begin
      ce_pending[sk] = 1;
      ce_from[sk] = write_edge + 3;
    end else begin
      de_set[sk] = 1;
      de_from[sk] = write_edge + 3;
    end
    inject_mode = 0;
  endfunction

  function void evaluate(barbtail_txn t, longint now);
    int unsigned line = t.line;
    int c = t.core;
    int sk = set_key(line);
    logic [5:0] me = 6'b1 << c;
    bit resident;
    int state;
    logic [5:0] sharers;
    bit owner_is_me;
    bit changes;
    longint issue = t.issue_exact ? t.issue_cycle : now;

    t.evaluated = 1;
    t.snoop_mask = 0;
    t.snoop_downgrade = 0;
    t.snoop_line = line;
    t.l2_op = -1;
    t.l2_at_ack = 0;
    t.grant_at_ack = 0;

    if (t.op > OP_DIRTY_EVICT || line[0] != slice_strap[0]) begin
      t.grant = GRANT_ERROR;
      t.protocol_error = 1;
      bump_proto();
      return;
    end

    if (de_set.exists(sk) && issue > de_from[sk]) begin
      t.grant = GRANT_ERROR;
      bump_de();
      return;
    end
    if (ce_pending.exists(sk) && ce_pending[sk] && issue > ce_from[sk]) begin
      ce_pending[sk] = 0;
      bump_ce();
    end

    resident = dir_state.exists(line);
    state = resident ? dir_state[line] : DIR_INVALID;
    sharers = resident ? dir_sharers[line] : 6'b0;
    owner_is_me = state == DIR_OWNED && sharers == me;
    changes = 0;

    if (resident) begin
      t.holds_way = 1;
      t.way = way_of.exists(line) ? way_of[line] : -1;
    end

    case (t.op)
      OP_READ_SHARED: begin
        if (!resident) begin
          miss_path(t, DIR_SHARED, me, GRANT_SHARED, L2_READ_SHARED, now);
          changes = 1;
        end else if (state == DIR_SHARED || owner_is_me) begin
          t.grant = GRANT_SHARED;
          t.l2_op = L2_READ_SHARED;
          changes = (state != DIR_SHARED) || ((sharers | me) != sharers);
          set_entry(line, DIR_SHARED, state == DIR_SHARED ? (sharers | me) : me);
        end else begin
          t.snoop_mask = sharers;
          t.snoop_downgrade = 1;
          t.grant = GRANT_SHARED;
          t.grant_at_ack = 1;
          t.l2_op = L2_READ_SHARED;
          t.l2_at_ack = 1;
          set_entry(line, DIR_SHARED, sharers | me);
          changes = 1;
        end
      end

      OP_READ_UNIQUE, OP_UPGRADE: begin
        bit sharer = (state == DIR_SHARED && sharers[c]) || owner_is_me;
        if (t.op == OP_UPGRADE && sharer) begin
          t.grant = GRANT_EXCLUSIVE;
          if (!owner_is_me) begin
            t.snoop_mask = sharers & ~me;
            t.grant_at_ack = t.snoop_mask != 0;
          end
          changes = !owner_is_me;
          set_entry(line, DIR_OWNED, me);
        end else if (!resident) begin
          miss_path(t, DIR_OWNED, me, GRANT_EXCLUSIVE, L2_READ_UNIQUE, now);
          changes = 1;
        end else begin
          t.grant = GRANT_EXCLUSIVE;
          t.l2_op = L2_READ_UNIQUE;
          if (state == DIR_SHARED) begin
            t.snoop_mask = sharers & ~me;
            t.grant_at_ack = t.snoop_mask != 0;
          end else if (!owner_is_me) begin
            t.snoop_mask = sharers;
            t.grant_at_ack = 1;
            t.l2_at_ack = 1;
          end
          changes = !owner_is_me;
          set_entry(line, DIR_OWNED, me);
        end
      end

      default: begin
        t.grant = GRANT_DONE;
        if (resident && state == DIR_SHARED && sharers[c] && sharers != me) begin
          set_entry(line, DIR_SHARED, sharers & ~me);
          changes = 1;
        end else if (resident && ((state == DIR_SHARED && sharers == me) || owner_is_me)) begin
          dir_state.delete(line);
          dir_sharers.delete(line);
          if (t.way >= 0) way_used[sk * 4 + t.way] = 0;
          way_of.delete(line);
          set_count[sk] = set_count[sk] - 1;
          t.invalidates_way = 1;
          changes = 1;
        end else if (!resident) begin
          t.holds_way = 0;
        end
      end
    endcase

    if (changes && !t.evicting && !t.victim_open && !t.evict_optional) apply_injection(t);
  endfunction

  function void miss_path(barbtail_txn t, int state, logic [5:0] sharers, int grant, int l2_op,
                          longint now);
    int sk = set_key(t.line);
    int count = set_count.exists(sk) ? set_count[sk] : 0;
    barbtail_txn older = oldest_open_in_set(sk, t);
    bit open = older != null;
    int definite_free = 0;
    int possible_free = 0;
    int install_way = -1;
    bit install_exact = 1;
    bit waits = 0;

    t.miss = 1;
    t.grant = grant;
    t.l2_op = l2_op;
    if (open) t.blocked_by = older;

    if (!set_unknown.exists(sk) || !set_unknown[sk]) begin
      for (int w = 0; w < 4; w++) begin
        int s;
        if (way_used.exists(sk * 4 + w) && way_used[sk * 4 + w]) continue;
        s = way_status(sk, w, t, now);
        if (s == 0) definite_free++;
        if (s < 2) possible_free++;
        if (s < 2 && install_way < 0) begin
          install_way = w;
          install_exact = s == 0;
        end
      end
    end else begin
      int invalid = 4 - count;
      if (invalid < 0) invalid = 0;
      definite_free = invalid - busy_invalid_count(sk, t, now, 0);
      possible_free = invalid - busy_invalid_count(sk, t, now, 1);
      install_exact = 0;
    end

    // A miss that finds no way free waits, and its replay is a new lookup that may find an
    // invalid way, so whether it evicts stays open.
    if (!open && possible_free <= 0 && !(set_unknown.exists(sk) && set_unknown[sk])) begin
      int free_ways = 0;
      int held_ways = 0;
      for (int w = 0; w < 4; w++) begin
        int status = way_status(sk, w, t, now);
        if (status == 0) free_ways++;
        if (status == 2) held_ways++;
      end
      if (free_ways == 0) waits = 1;
      if (held_ways == 4 && t.issue_exact) t.waits_for_way = 1;
    end

    set_entry(t.line, state, sharers);
    set_count[sk] = count + 1;

    if (!open && definite_free > 0) begin
      t.holds_way = 1;
      if (install_way >= 0 && install_exact) begin
        t.way = install_way;
        place_line(sk, install_way, t.line);
      end else begin
        t.way = -1;
        way_of[t.line] = -1;
        set_unknown[sk] = 1;
      end
    end else if (!open && possible_free <= 0 && !waits) begin
      t.evicting = 1;
      t.victim_open = 1;
      t.grant_at_ack = 1;
      t.l2_at_ack = 1;
      way_of[t.line] = -1;
      if (set_unknown.exists(sk) && set_unknown[sk]) t.replay_possible = 1;
    end else begin
      t.evict_optional = 1;
      t.replay_possible = 1;
      way_of[t.line] = -1;
    end
  endfunction

  // A miss that may or may not have needed a victim showed a grant or L2 request first, so it
  // took a free way that the bench cannot name.
  function void resolve_no_eviction(barbtail_txn t);
    int sk = set_key(t.line);
    t.evict_optional = 0;
    t.holds_way = 1;
    t.way = -1;
    set_unknown[sk] = 1;
  endfunction

  function void rr_victims(int sk, int bank, barbtail_txn t, longint now, output bit allowed [4]);
    int status [4];
    int busy_choices [$];
    for (int w = 0; w < 4; w++) begin
      allowed[w] = 0;
      status[w] = way_status(sk, w, t, now);
      if (status[w] == 1) busy_choices.push_back(w);
    end
    for (int pattern = 0; pattern < (1 << busy_choices.size()); pattern++) begin
      bit busy [4];
      int pick = -1;
      for (int w = 0; w < 4; w++) busy[w] = status[w] == 2;
      foreach (busy_choices[i]) if (pattern[i]) busy[busy_choices[i]] = 1;
      for (int step = 0; step < 4; step++) begin
        int w = (rr[bank] + step) % 4;
        if (!busy[w]) begin
          pick = w;
          break;
        end
      end
      if (pick >= 0) allowed[pick] = 1;
    end
  endfunction

  function void bind_victim(barbtail_txn t, int unsigned victim, longint now);
    int sk = set_key(t.line);
    int bank = (t.line >> 1) & 1;
    int w;
    bit exact;
    if (set_key(victim) != sk || victim == t.line || !dir_state.exists(victim)) begin
      report.fail($sformatf("%s invalidates line 0x%07h, which is no valid line of its set",
                            t.describe(), victim));
      return;
    end
    // A replay is judged by its own issue, which comes at least five cycles before its snoop.
    foreach (active[i]) begin
      barbtail_txn h = active[i];
      bit held;
      if (h == t || h.line != victim || !h.holds_way) continue;
      if (!h.finished) begin
        held = h.commit_seq < t.commit_seq || h.has_event();
      end else begin
        longint lookup = (t.issue_exact && !t.replay_possible) ? t.issue_cycle + 1 : now - 5;
        held = !h.evicting && (h.commit_seq < t.commit_seq || t.replay_possible)
               && lookup < free_edge(h);
      end
      if (held)
        report.fail($sformatf("%s takes line 0x%07h as victim while %s holds its way",
                              t.describe(), victim, h.describe()));
    end

    w = way_of.exists(victim) ? way_of[victim] : -1;
    exact = w >= 0 && !(set_unknown.exists(sk) && set_unknown[sk]) && rr_known[bank]
            && !t.replay_possible && !older_open_in_bank(bank, t) && t.commit_seq > rr_seq[bank];
    if (exact) begin
      bit allowed [4];
      rr_victims(sk, bank, t, t.commit_cycle, allowed);
      if (!allowed[w])
        report.fail($sformatf("%s took way %0d as victim, round-robin pointer was %0d, ways held %0d%0d%0d%0d",
                              t.describe(), w, rr[bank], way_status(sk, 0, t, t.commit_cycle),
                              way_status(sk, 1, t, t.commit_cycle), way_status(sk, 2, t, t.commit_cycle),
                              way_status(sk, 3, t, t.commit_cycle)));
    end

    t.snoop_mask = dir_sharers[victim];
    t.snoop_line = victim;
    t.snoop_downgrade = 0;
    t.victim_open = 0;
    t.evict_optional = 0;
    t.evicting = 1;
    t.grant_at_ack = 1;
    t.l2_at_ack = 1;
    t.holds_way = 1;
    t.way = w;
    dir_state.delete(victim);
    dir_sharers.delete(victim);
    way_of.delete(victim);
    victim_of[victim] = t;
    set_count[sk] = set_count[sk] - 1;
    if (w >= 0) place_line(sk, w, t.line);
    else way_of[t.line] = -1;

    if (t.commit_seq > rr_seq[bank]) begin
      rr_seq[bank] = t.commit_seq;
      if (w >= 0 && !t.replay_possible) begin
        rr[bank] = (w + 1) % 4;
      end else begin
        rr_known[bank] = 0;
      end
    end else if (t.replay_possible) begin
      rr_known[bank] = 0;
    end

    foreach (active[i]) begin
      barbtail_txn h = active[i];
      if (h.deferred && h.line == victim && h.commit_seq > t.commit_seq) begin
        h.deferred = 0;
        evaluate(h, now);
        h.replay_possible = 1;
        h.blocked_by = t;
      end
    end
  endfunction

  function void resolve_deferred(barbtail_txn t, longint now);
    if (!t.deferred) return;
    t.deferred = 0;
    evaluate(t, now);
  endfunction

  // Could a deferred lookup, once it runs, send this snoop itself?
  function bit deferred_would_snoop(barbtail_txn t, int core, bit downgrade);
    int state;
    logic [5:0] sharers;
    logic [5:0] me = 6'b1 << t.core;
    if (!dir_state.exists(t.line)) return 0;
    state = dir_state[t.line];
    sharers = dir_sharers[t.line];
    if (!sharers[core] || core == t.core) return 0;
    if (t.op == OP_READ_SHARED) return downgrade && state == DIR_OWNED;
    if (t.op == OP_READ_UNIQUE || t.op == OP_UPGRADE) return !downgrade;
    return 0;
  endfunction

  // SNOOP RELEASE
  function bit may_snoop(barbtail_txn a);
    if (a.finished || a.cpl_seen || !a.committed) return 0;
    return a.snoop_mask != 0 || a.victim_open || a.evict_optional || a.deferred;
  endfunction

  // Older entries of t's requester that may still count as active, or wait for release ahead of t.
  function int older_snooping(barbtail_txn t);
    int count = 0;
    foreach (active[i]) begin
      barbtail_txn a = active[i];
      if (a == t || a.core != t.core || a.commit_seq >= t.commit_seq) continue;
      if (may_snoop(a)) count++;
    end
    return count;
  endfunction

  // The release is judged every cycle from the one before dispatch, whether or not the snoop port
  // is busy. An entry counts as held while three older entries of its requester may be active or
  // held, and is released once fewer remain.
  function void track_release(longint now);
    foreach (active[i]) begin
      barbtail_txn t = active[i];
      if (t.finished || t.evicting || !t.timing_exact() || t.snoop_mask == 0) continue;
      if (t.snooped == t.snoop_mask || now < t.issue_cycle + 4) continue;
      if (older_snooping(t) >= ACTIVE_LIMIT) begin
        t.held = 1;
        t.held_until = -1;
      end else if (t.held && t.held_until < 0) begin
        t.held_until = now;
      end
    end
  endfunction

  // Snoops of t fall due at dispatch, or after the grant that released it.
  function bit snoops_due(barbtail_txn t, longint now);
    longint due = t.issue_cycle + 6;
    if (t.held) begin
      if (t.held_until < 0) return 0;
      if (t.held_until + 4 > due) due = t.held_until + 4;
    end
    return due + snoop_slack <= now;
  endfunction

  // An entry is active from its snoops until its grant leaves the port. The bench sees the first
  // snoop after the release and the grant when it leaves, so its count never exceeds the slice's.
  function void check_active(barbtail_txn t);
    int count = 0;
    foreach (active[i]) begin
      barbtail_txn a = active[i];
      if (a.core == t.core && a.snooped != 0 && !a.cpl_seen && a.grant_at_ack) count++;
    end
    if (count > ACTIVE_LIMIT)
      report.fail($sformatf("snoop release: core %0d has %0d transactions with snoops out and no grant, at most %0d may be active (%s is the last)",
                            t.core, count, ACTIVE_LIMIT, t.describe()));
  endfunction

  // SNOOPS
  function barbtail_txn snoop_present(int k, logic [31:0] data, longint now);
    int unsigned line = {data[31:7], slice_strap[0]};
    bit downgrade = data[6];
    int j = data[5:0];
    barbtail_txn t;
    barbtail_txn direct;
    barbtail_txn evictor;

    if (j >= TRACKER_ENTRIES) report.fail($sformatf("snoop to core %0d with tracker index %0d", k, j));

    if (by_idx.exists(j)) begin
      t = by_idx[j];
      if (line != t.snoop_line || downgrade != t.snoop_downgrade || !t.snoop_mask[k] || t.snooped[k])
        report.fail($sformatf("snoop to core %0d (%s 0x%07h index %0d) does not belong to %s",
                              k, downgrade ? "downgrade" : "invalidate", line, j, t.describe()));
      if (t.snooped == 0) begin
        t.snooped[k] = 1;
        check_active(t);
      end
      t.snooped[k] = 1;
      t.saw_event(now);
      return t;
    end

    direct = null;
    if (line_owner.exists(line)) begin
      barbtail_txn owner = line_owner[line];
      if (owner != null && owner.committed && !owner.cpl_seen && owner.idx < 0) begin
        if (owner.deferred) begin
          if (deferred_would_snoop(owner, k, downgrade)) direct = owner;
        end else if (owner.evaluated && !owner.miss && owner.snoop_mask[k]
                     && owner.snoop_downgrade == downgrade) begin
          direct = owner;
        end
      end
    end

    evictor = null;
    if (!downgrade) begin
      foreach (active[i]) begin
        barbtail_txn h = active[i];
        if (h.finished || h.idx >= 0 || set_key(h.line) != set_key(line)) continue;
        if (!(h.victim_open || h.evict_optional)) continue;
        if (h.blocked_by != null && !h.blocked_by.cpl_seen) continue;
        if (evictor == null || h.commit_seq < evictor.commit_seq) evictor = h;
      end
    end

    if (direct != null && evictor != null && direct.commit_seq < evictor.commit_seq) evictor = null;
    if (direct != null && evictor != null && direct.deferred) direct = null;

    if (evictor != null && (direct == null || direct.commit_seq > evictor.commit_seq)) begin
      t = evictor;
      t.idx = j;
      by_idx[j] = t;
      bind_victim(t, line, now);
    end else if (direct != null) begin
      t = direct;
      resolve_deferred(t, now);
      t.idx = j;
      by_idx[j] = t;
      if (!t.snoop_mask[k] || t.snoop_downgrade != downgrade)
        report.fail($sformatf("snoop to core %0d does not match %s", k, t.describe()));
    end else begin
      report.fail($sformatf("unexpected %s of line 0x%07h to core %0d, index %0d",
                            downgrade ? "downgrade" : "invalidate", line, k, j));
      return null;
    end

    if (t.timing_exact() && now < t.issue_cycle + 5)
      report.fail($sformatf("snoop for %s before its dispatch", t.describe()));
    t.snooped[k] = 1;
    t.saw_event(now);
    check_active(t);
    return t;
  endfunction

  function void snoop_cycle(int k, bit valid, logic [31:0] data, bit ready, longint now);
    if (valid && (!snoop_prev_valid[k] || snoop_prev_ready[k])) begin
      barbtail_txn t = snoop_present(k, data, now);
      if (t != null) maybe_finish(t);
    end
    if (!valid) begin
      foreach (active[i]) begin
        barbtail_txn t = active[i];
        if (t.finished || !t.snoop_mask[k] || t.snooped[k] || t.evicting || !t.timing_exact()) continue;
        if (snoops_due(t, now)) begin
          report.fail($sformatf("snoop port of core %0d idle while a snoop for %s is due",
                                k, t.describe()));
          t.snooped[k] = 1;
        end
      end
    end
    snoop_prev_valid[k] = valid;
    snoop_prev_ready[k] = ready;
  endfunction

  // ACKNOWLEDGES
  function void ack(int k, int j, longint now);
    barbtail_txn t;
    if (!by_idx.exists(j)) begin
      report.fail($sformatf("bench acknowledge from core %0d for unknown index %0d", k, j));
      return;
    end
    t = by_idx[j];
    if (!t.snooped[k] || t.acked[k]) begin
      report.fail($sformatf("bench acknowledge from core %0d does not match %s", k, t.describe()));
      return;
    end
    t.acked[k] = 1;
    if (t.acked == t.snoop_mask) t.final_ack_cycle = now;
    maybe_finish(t);
  endfunction

  function void expect_protocol_error();
    bump_proto();
  endfunction

  // COMPLETIONS
  function barbtail_txn cpl_cycle(int c, bit valid, logic [11:0] data, longint now);
    bit fa_due = 0;
    bit ao_due = 0;
    barbtail_txn due = null;
    barbtail_txn t;
    int tag;
    int grant;

    foreach (active[i]) begin
      barbtail_txn a = active[i];
      if (a.core != c || a.cpl_seen || !a.evaluated) continue;
      if (a.grant_at_ack && a.final_ack_cycle >= 0 && a.final_ack_cycle + 2 <= now) begin
        fa_due = 1;
        due = a;
      end
      if (!a.grant_at_ack && a.timing_exact() && a.issue_cycle + 6 <= now) begin
        ao_due = 1;
        if (due == null) due = a;
      end
    end

    if (!valid) begin
      if (due != null)
        report.fail($sformatf("completion port of core %0d idle while the grant of %s is due (issued at %0d, final acknowledge at %0d)",
                              c, due.describe(), due.issue_cycle, due.final_ack_cycle));
      return null;
    end

    tag = data[11:2];
    grant = data[1:0];
    if (!by_tag.exists(c * 1024 + tag) || by_tag[c * 1024 + tag].cpl_seen) begin
      report.fail($sformatf("completion to core %0d for tag %0d, which is not outstanding", c, tag));
      return null;
    end
    t = by_tag[c * 1024 + tag];
    if (!t.committed) commit_through(t, now);
    if (t.deferred) resolve_deferred(t, now);
    if (t.evict_optional && !t.evicting) resolve_no_eviction(t);
    if (t.victim_open)
      report.fail($sformatf("%s granted before the invalidation of its victim", t.describe()));
    if (grant != t.grant)
      report.fail($sformatf("%s granted %0d, expected %0d", t.describe(), grant, t.grant));
    if (now < t.sent_cycle + 7)
      report.fail($sformatf("%s granted %0d cycles after acceptance", t.describe(),
                            now - t.sent_cycle - 1));
    if (t.grant_at_ack) begin
      if (t.final_ack_cycle < 0 || now < t.final_ack_cycle + 2)
        report.fail($sformatf("%s granted before its final acknowledge", t.describe()));
      else if (now - t.final_ack_cycle - 1 > FINAL_ACK_LIMIT)
        report.fail($sformatf("snoop release: %s granted %0d cycles after its final acknowledge, limit %0d",
                              t.describe(), now - t.final_ack_cycle - 1, FINAL_ACK_LIMIT));
    end else begin
      if (fa_due)
        report.fail($sformatf("%s granted ahead of a due final-acknowledge grant", t.describe()));
      if (t.timing_exact() && now < t.issue_cycle + 6)
        report.fail($sformatf("%s granted before E5", t.describe()));
      if (t.timing_exact() && now - t.sent_cycle - 1 > ao_latency_max)
        ao_latency_max = int'(now - t.sent_cycle - 1);
    end
    if (t.grant_at_ack) check_final_order(c, t, now);
    check_wait_queue(t);
    t.cpl_seen = 1;
    t.cpl_cycle = now;
    t.saw_event(now);
    completions++;
    maybe_finish(t);
    return t;
  endfunction

  // Final-acknowledge grants of one port leave in round-robin order of their tracker entries,
  // starting after the entry granted last. The entry is known from the snoop index.
  function void check_final_order(int c, barbtail_txn t, longint now);
    int expected = -1;
    int best = TRACKER_ENTRIES * 2;
    if (t.idx < 0) return;
    if (final_last[c] >= 0) begin
      foreach (active[i]) begin
        barbtail_txn a = active[i];
        int distance;
        if (a.core != c || a.cpl_seen || !a.grant_at_ack || a.idx < 0) continue;
        if (a.final_ack_cycle < 0 || a.final_ack_cycle + 2 > now) continue;
        distance = (a.idx - final_last[c] - 1 + TRACKER_ENTRIES) % TRACKER_ENTRIES;
        if (distance < best) begin
          best = distance;
          expected = a.idx;
        end
      end
      if (expected >= 0 && expected != t.idx)
        report.fail($sformatf("core %0d granted entry %0d (%s) out of round-robin order, entry %0d was next after %0d",
                              c, t.idx, t.describe(), expected, final_last[c]));
    end
    final_last[c] = t.idx;
  endfunction

  // L2 REQUESTS
  function barbtail_txn l2_cycle(bit valid, logic [39:0] data, bit ready, longint now);
    barbtail_txn t = null;
    if (valid && (!l2_prev_valid || l2_prev_ready)) begin
      int c = data[12:10];
      int tag = data[9:0];
      l2_current = null;
      if (c >= CORES || !by_tag.exists(c * 1024 + tag)) begin
        report.fail($sformatf("L2 request for core %0d tag %0d, which is not outstanding", c, tag));
      end else begin
        t = by_tag[c * 1024 + tag];
        if (!t.committed) commit_through(t, now);
        if (t.deferred) resolve_deferred(t, now);
        if (t.evict_optional && !t.evicting) resolve_no_eviction(t);
        if (t.l2_op < 0 || t.l2_loaded)
          report.fail($sformatf("L2 request for %s, which expects none", t.describe()));
        else begin
          if (data[39:15] != t.line[25:1] || data[14:13] != t.l2_op[1:0])
            report.fail($sformatf("L2 request 0x%010h for %s, expected op %0d", data,
                                  t.describe(), t.l2_op));
          if (t.victim_open)
            report.fail($sformatf("L2 request of %s before its victim's invalidation", t.describe()));
          if (t.l2_at_ack && (t.final_ack_cycle < 0 || now < t.final_ack_cycle + 2))
            report.fail($sformatf("L2 request of %s before its final acknowledge", t.describe()));
          if (!t.l2_at_ack && t.timing_exact() && now < t.issue_cycle + 5)
            report.fail($sformatf("L2 request of %s before its dispatch", t.describe()));
          foreach (active[i]) begin
            barbtail_txn h = active[i];
            if (h.line == t.line && h.commit_seq < t.commit_seq && h.evaluated && h.l2_op >= 0
                && !h.l2_loaded)
              report.fail($sformatf("L2 request of %s ahead of older %s", t.describe(), h.describe()));
          end
          t.l2_loaded = 1;
          t.l2_cycle = now;
          t.saw_event(now);
          l2_current = t;
          maybe_finish(t);
        end
      end
    end
    if (valid && ready && l2_current != null) begin
      l2_current.l2_taken = 1;
      maybe_finish(l2_current);
    end
    if (!valid) begin
      foreach (active[i]) begin
        barbtail_txn a = active[i];
        longint due = -1;
        if (a.finished || !a.evaluated || a.l2_op < 0 || a.l2_loaded || a.victim_open) continue;
        if (a.l2_at_ack && a.final_ack_cycle >= 0) due = a.final_ack_cycle + 3;
        if (!a.l2_at_ack && a.timing_exact()) due = a.issue_cycle + 6;
        if (due >= 0 && due + l2_slack <= now) begin
          report.fail($sformatf("L2 output idle while the request of %s is due", a.describe()));
          a.l2_loaded = 1;
          a.l2_taken = 1;
        end
      end
    end
    l2_prev_valid = valid;
    l2_prev_ready = ready;
    return t;
  endfunction

  // RETIREMENT
  function void maybe_finish(barbtail_txn t);
    if (t.finished || !t.cpl_seen || t.victim_open || t.deferred) return;
    if (t.l2_op >= 0 && !t.l2_loaded) return;
    if (t.acked != t.snoop_mask || t.snooped != t.snoop_mask) return;
    t.finished = 1;
    t.finish_cycle = report.cycle;
    if (t.issue_exact) begin
      lifetime_sum += (t.l2_cycle > t.cpl_cycle ? t.l2_cycle : t.cpl_cycle) - t.issue_cycle;
      lifetime_count++;
    end
    if (t.snoop_mask != 0) snooping_lookups++;
    if (t.evicting) evicting_lookups++;
    if (t.idx >= 0 && by_idx.exists(t.idx) && by_idx[t.idx] == t) by_idx.delete(t.idx);
    by_tag.delete(t.core * 1024 + t.tag);
    if (t.evicting) t.release_cycle = t.cpl_cycle + 30;
    else t.release_cycle = (t.l2_cycle > t.cpl_cycle ? t.l2_cycle : t.cpl_cycle) + 3;
  endfunction

  function void cycle_end(longint now);
    int keep [$];
    track_release(now);
    occupancy = 0;
    foreach (active[i]) begin
      barbtail_txn t = active[i];
      if (!t.finished) occupancy++;
      if (t.finished && now > t.release_cycle + 60) continue;
      keep.push_back(i);
      if (!t.finished && !t.watchdog_reported && now - t.sent_cycle > watchdog_cycles) begin
        report.fail($sformatf("watchdog: %s outstanding for %0d cycles (cpl %0d l2 %0d acks %b of %b)",
                              t.describe(), now - t.sent_cycle, t.cpl_seen, t.l2_taken, t.acked,
                              t.snoop_mask));
        t.watchdog_reported = 1;
      end
    end
    if (occupancy > occupancy_max) occupancy_max = occupancy;
    if (keep.size() != active.size()) begin
      barbtail_txn kept [$];
      foreach (keep[i]) kept.push_back(active[keep[i]]);
      active = kept;
    end
    foreach (queued[i])
      if (!queued[i].committed && !queued[i].watchdog_reported && now - queued[i].sent_cycle > watchdog_cycles) begin
        report.fail($sformatf("watchdog: %s never issued", queued[i].describe()));
        queued[i].watchdog_reported = 1;
      end
  endfunction

  function int open_transactions();
    int count = 0;
    foreach (active[i]) if (!active[i].finished) count++;
    foreach (queued[i]) if (!queued[i].committed) count++;
    return count;
  endfunction

  function barbtail_txn find(int core, int unsigned line);
    barbtail_txn found = null;
    foreach (active[i]) if (active[i].core == core && active[i].line == line) found = active[i];
    if (found == null) foreach (queued[i]) if (queued[i].core == core && queued[i].line == line) found = queued[i];
    return found;
  endfunction

  // A directed test with no other traffic in the bank knows the pointer from the last victim.
  function void learn_pointer(int bank, int unsigned line);
    if (!way_of.exists(line) || way_of[line] < 0) begin
      report.fail($sformatf("way of line 0x%07h unknown to the bench", line));
      return;
    end
    rr[bank] = (way_of[line] + 1) % 4;
    rr_known[bank] = 1;
    rr_seq[bank] = seq;
  endfunction

  function void arm_injection(int mode);
    inject_mode = mode;
  endfunction
endclass
