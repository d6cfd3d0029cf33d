// Transaction tracker: entries, line and set searches, acknowledges and snoop fill.
module barbtail_tracker
  import barbtail_pkg::*;
#(
  parameter int ENTRIES = 32,
  parameter int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_enable,

  // QUEUE HEADS
  input  logic [CORES-1:0]            head_valid,
  input  logic [CORES-1:0][25:0]      head_line,
  output logic [CORES-1:0]            head_blocked,

  // ENTRY RESERVATION AND REPLAYS
  input  logic [CORES-1:0]            core_enable,
  output logic [CORES-1:0]            may_take,
  output logic [CORES-1:0]            replay_valid,
  output logic [CORES-1:0][INDEX_WIDTH-1:0] replay_index,

  // ISSUE
  input  logic                        issue_alloc,
  input  logic [25:0]                 alloc_line,
  input  logic [9:0]                  alloc_tag,
  input  logic [2:0]                  alloc_class,
  input  logic [2:0]                  alloc_core,
  output logic [INDEX_WIDTH-1:0]      alloc_index,
  input  logic                        issue_replay,
  input  logic [INDEX_WIDTH-1:0]      issue_index,

  // LOOKUP IN S1
  output logic [25:1]                 lookup_line,
  output logic [2:0]                  lookup_class,
  output logic [2:0]                  lookup_core,
  output logic [1:0]                  lookup_way,
  output logic                        lookup_install,
  output logic                        lookup_miss_wait,
  output logic                        lookup_tail,
  output logic [WAYS-1:0]             lookup_busy,
  output logic [WAYS-1:0][INDEX_WIDTH-1:0] lookup_holder,
  output logic                        lookup_waiter,
  output logic [INDEX_WIDTH-1:0]      lookup_waiter_index,

  // DISPATCH AND FREE
  input  logic                        dispatch_valid,
  input  dispatch_t                   dispatch,
  output logic [ENTRIES-1:0]          free_vector,

  // ACKNOWLEDGES
  input  logic [CORES-1:0]            ack_valid,
  input  logic [CORES-1:0][5:0]       ack_id,
  output logic [CORES-1:0]            ack_error,

  // SNOOP FILL
  input  logic [CORES-1:0]            snoop_room,
  output logic [CORES-1:0]            snoop_push,
  output logic [CORES-1:0][31:0]      snoop_data,

  // GRANT AND L2 SENDERS
  output logic [ENTRIES-1:0]          grant_due_final,
  output logic [ENTRIES-1:0]          grant_due_once,
  output logic [ENTRIES-1:0]          grant_pending,
  output logic [ENTRIES-1:0][CORES-1:0] entry_core_select,
  output logic [ENTRIES-1:0][11:0]    entry_completion,
  input  logic [ENTRIES-1:0]          grant_taken,
  input  logic [CORES-1:0]            final_taken,
  output logic [ENTRIES-1:0]          l2_ready,
  output logic [ENTRIES-1:0][39:0]    entry_l2_request,
  input  logic [ENTRIES-1:0]          l2_taken,

  output logic                        replay_any,
  output logic                        active
);

  // ENTRY STATE
  logic [ENTRIES-1:0]                  valid;
  logic [ENTRIES-1:0][25:0]            line;
  logic [ENTRIES-1:0][2:0]             request_class;
  logic [ENTRIES-1:0][2:0]             core;
  logic [ENTRIES-1:0][9:0]             tag;
  logic [ENTRIES-1:0]                  held;
  logic [ENTRIES-1:0][1:0]             way;
  logic [ENTRIES-1:0]                  miss_wait;
  logic [ENTRIES-1:0]                  tail;
  logic [ENTRIES-1:0]                  install;
  logic [ENTRIES-1:0]                  ready;
  logic [ENTRIES-1:0]                  ready_rise;
  logic [ENTRIES-1:0]                  front;
  logic [ENTRIES-1:0]                  second;
  logic [ENTRIES-1:0][CORES-1:0]       snoop_pending;
  logic [ENTRIES-1:0][CORES-1:0]       ack_pending;
  logic [ENTRIES-1:0]                  downgrade;
  logic [ENTRIES-1:0][14:0]            snoop_tag;
  logic [ENTRIES-1:0][1:0]             grant_code;
  logic [ENTRIES-1:0]                  release_wait;

  // PER-ENTRY CONTROLS
  logic [ENTRIES-1:0]                  alloc_vector;
  logic [ENTRIES-1:0]                  issue_vector;
  logic [ENTRIES-1:0]                  dispatch_vector;
  logic [ENTRIES-1:0]                  tail_clear_vector;
  logic                                dispatch_ready;
  logic [ENTRIES-1:0][CORES-1:0]       ack_clear;
  logic [ENTRIES-1:0][CORES-1:0]       snoop_taken;
  logic [CORES-1:0][ENTRIES-1:0]       core_member;
  logic                                dispatch_hold;
  logic [INDEX_WIDTH-1:0]              dispatch_ahead;
  logic [ENTRIES-1:0]                  order_step;
  logic [ENTRIES-1:0][INDEX_WIDTH-1:0] ready_ahead;

  logic [ENTRIES-1:0]                  first_free;
  logic [ENTRIES-1:0]                  next_valid;
  logic [ENTRIES-1:0]                  next_first_free;
  logic                                free_seen;

  // ALLOCATION
  // The lowest free entry is chosen a cycle ahead from the entries' next state and registered,
  // because the entry clock gates take their enables from the allocation and have less of the
  // cycle than the registers below them.
  always_comb begin
    free_seen = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      next_valid[j] = alloc_vector[j] | (valid[j] & ~free_vector[j]);
      next_first_free[j] = ~next_valid[j] & ~free_seen;
      free_seen = free_seen | ~next_valid[j];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_free <= ENTRIES'(1);
    end else begin
      first_free <= next_first_free;
    end
  end

  always_comb begin
    alloc_index = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (first_free[j]) begin
        alloc_index = alloc_index | INDEX_WIDTH'(j);
      end
    end
  end

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      alloc_vector[j] = issue_alloc & first_free[j];
      issue_vector[j] = issue_replay & (issue_index == INDEX_WIDTH'(j));
    end
  end

  // DISPATCH DECODE
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      dispatch_vector[j] = dispatch_valid & (dispatch.index == 6'(j));
      tail_clear_vector[j] = dispatch_valid & dispatch.tail_clear & (dispatch.tail_clear_index == 6'(j));
    end
  end

  // A blocker that frees in the dispatch cycle itself wakes the entry at once.
  always_comb begin
    dispatch_ready = dispatch.ready;
    for (int j = 0; j < ENTRIES; j++) begin
      if (dispatch.blocker == 6'(j)) begin
        dispatch_ready = dispatch.ready | free_vector[j];
      end
    end
  end

  // ENTRIES
  for (genvar j = 0; j < ENTRIES; j++) begin : g_entry
    barbtail_tracker_entry #(
      .ENTRIES     (ENTRIES),
      .INDEX_WIDTH (INDEX_WIDTH)
    ) u_entry (
      .clk                  (clk),
      .rst_n                (rst_n),
      .test_enable          (test_enable),
      .alloc                (alloc_vector[j]),
      .alloc_line           (alloc_line),
      .alloc_class          (alloc_class),
      .alloc_core           (alloc_core),
      .alloc_tag            (alloc_tag),
      .issue                (issue_vector[j]),
      .dispatch             (dispatch_vector[j]),
      .dispatch_install     (dispatch.install),
      .dispatch_wait        (dispatch.hold_off),
      .dispatch_ready       (dispatch_ready),
      .dispatch_blocker     (INDEX_WIDTH'(dispatch.blocker)),
      .dispatch_miss_wait   (dispatch.miss_wait),
      .dispatch_tail        (dispatch.tail),
      .dispatch_claim       (dispatch.claim),
      .dispatch_way         (dispatch.way),
      .dispatch_snoop       (dispatch.snoop),
      .dispatch_downgrade   (dispatch.downgrade),
      .dispatch_snoop_tag   (dispatch.snoop_tag),
      .dispatch_l2          (dispatch.l2),
      .dispatch_l2_hold     (dispatch.l2_hold),
      .dispatch_grant       (dispatch.grant),
      .dispatch_grant_final (dispatch.grant_final),
      .dispatch_grant_code  (dispatch.grant_code),
      .dispatch_evict       (dispatch.evict),
      .dispatch_hold        (dispatch_hold),
      .dispatch_ahead       (dispatch_ahead),
      .tail_clear           (tail_clear_vector[j]),
      .order_step           (order_step[j]),
      .ready_ahead          (ready_ahead[j]),
      .ack_clear            (ack_clear[j]),
      .snoop_taken          (snoop_taken[j]),
      .l2_taken             (l2_taken[j]),
      .grant_taken          (grant_taken[j]),
      .free_vector          (free_vector),
      .valid                (valid[j]),
      .free                 (free_vector[j]),
      .line                 (line[j]),
      .request_class        (request_class[j]),
      .core                 (core[j]),
      .tag                  (tag[j]),
      .held                 (held[j]),
      .way                  (way[j]),
      .miss_wait            (miss_wait[j]),
      .tail                 (tail[j]),
      .install              (install[j]),
      .ready                (ready[j]),
      .ready_rise           (ready_rise[j]),
      .front                (front[j]),
      .second               (second[j]),
      .snoop_pending        (snoop_pending[j]),
      .ack_pending          (ack_pending[j]),
      .release_wait         (release_wait[j]),
      .downgrade            (downgrade[j]),
      .snoop_tag            (snoop_tag[j]),
      .l2_ready             (l2_ready[j]),
      .grant_due_final      (grant_due_final[j]),
      .grant_due_once       (grant_due_once[j]),
      .grant_pending        (grant_pending[j]),
      .grant_code           (grant_code[j])
    );
  end

  // CORE MEMBERSHIP
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      for (int j = 0; j < ENTRIES; j++) begin
        core_member[c][j] = valid[j] & (core[j] == 3'(c));
        entry_core_select[j][c] = core[j] == 3'(c);
      end
    end
  end

  // SNOOP RELEASE
  // At most three entries of one requester have their snoops out with the grant still to send. A
  // snooping lookup beyond that is held, and held entries are released in dispatch order, one
  // each time a final-acknowledge grant of that core leaves its port.
  logic [CORES-1:0][1:0]             active_count;
  logic [CORES-1:0][INDEX_WIDTH-1:0] held_count;
  logic [CORES-1:0]                  held_any;
  logic [CORES-1:0]                  release_open;
  logic [CORES-1:0]                  release_go;
  logic [CORES-1:0]                  direct_open;
  logic                              dispatch_snooping;
  logic [CORES-1:0]                  dispatch_direct;
  logic [CORES-1:0]                  dispatch_held;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      held_any[c] = held_count[c] != '0;
      release_open[c] = active_count[c] != 2'd3;
      release_go[c] = release_open[c] & held_any[c];
      direct_open[c] = release_open[c] & ~held_any[c];
    end
  end

  assign dispatch_snooping = dispatch_valid & ~dispatch.install & ~dispatch.hold_off & (|dispatch.snoop);

  // The front held entry leaves in the cycle of a release, so a new one counts one fewer ahead.
  always_comb begin
    dispatch_hold = 1'b0;
    dispatch_ahead = '0;
    for (int c = 0; c < CORES; c++) begin
      dispatch_direct[c] = dispatch_snooping & (dispatch.core == 3'(c)) & direct_open[c];
      dispatch_held[c] = dispatch_snooping & (dispatch.core == 3'(c)) & ~direct_open[c];
      if (dispatch.core == 3'(c)) begin
        dispatch_hold = dispatch_held[c];
        dispatch_ahead = held_count[c] - INDEX_WIDTH'(release_go[c]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_count <= '0;
      held_count <= '0;
    end else begin
      for (int c = 0; c < CORES; c++) begin
        if ((dispatch_direct[c] | release_go[c]) && !final_taken[c]) begin
          active_count[c] <= active_count[c] + 2'd1;
        end else if (final_taken[c] && !(dispatch_direct[c] | release_go[c])) begin
          active_count[c] <= active_count[c] - 2'd1;
        end
        if (dispatch_held[c] && !release_go[c]) begin
          held_count[c] <= held_count[c] + INDEX_WIDTH'(1);
        end else if (release_go[c] && !dispatch_held[c]) begin
          held_count[c] <= held_count[c] - INDEX_WIDTH'(1);
        end
      end
    end
  end

  // HEAD LINE SEARCH
  always_comb begin
    for (int i = 0; i < CORES; i++) begin
      head_blocked[i] = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        head_blocked[i] = head_blocked[i] | (valid[j] & (line[j] == head_line[i]));
      end
      head_blocked[i] = head_blocked[i] & head_valid[i];
    end
  end

  // ENTRY RESERVATION
  // A core may take a free entry while the free entries outnumber those still owed to the
  // other enabled cores, two each less what they hold.
  logic [6:0]       free_count;
  logic [CORES-1:0] holds_one;
  logic [CORES-1:0] holds_two;
  logic [CORES-1:0][1:0] owed;
  logic [3:0]       owed_total;

  barbtail_popcount #(
    .WIDTH (ENTRIES)
  ) u_free_count (
    .bits  (~valid),
    .count (free_count)
  );

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      logic [(ENTRIES+7)/8-1:0] group_one;
      logic [(ENTRIES+7)/8-1:0] group_two;
      logic                     groups_one;
      for (int g = 0; g < (ENTRIES + 7) / 8; g++) begin
        group_one[g] = 1'b0;
        group_two[g] = 1'b0;
        for (int j = 8 * g; j < 8 * g + 8 && j < ENTRIES; j++) begin
          group_two[g] = group_two[g] | (group_one[g] & core_member[c][j]);
          group_one[g] = group_one[g] | core_member[c][j];
        end
      end
      groups_one = 1'b0;
      holds_two[c] = |group_two;
      for (int g = 0; g < (ENTRIES + 7) / 8; g++) begin
        holds_two[c] = holds_two[c] | (groups_one & group_one[g]);
        groups_one = groups_one | group_one[g];
      end
      holds_one[c] = groups_one;
    end
  end

  always_comb begin
    owed_total = '0;
    for (int c = 0; c < CORES; c++) begin
      if (!core_enable[c] || holds_two[c]) begin
        owed[c] = 2'd0;
      end else if (holds_one[c]) begin
        owed[c] = 2'd1;
      end else begin
        owed[c] = 2'd2;
      end
      owed_total = owed_total + 4'(owed[c]);
    end
  end

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      may_take[c] = free_count > 7'(owed_total - 4'(owed[c]));
    end
  end

  // REPLAY OF EACH CORE
  // Entries of a core that became ready in one cycle form a group, and groups replay in the order
  // they formed. Each ready entry counts the groups ahead of its own, so the candidate is the
  // lowest-numbered ready entry that counts none. When the last entry of the front group issues,
  // the counts step down in the next cycle, and in that cycle an entry that counts one is at the
  // front. The issue thus only sets one flip-flop a core, because it comes late in the cycle.
  logic [ENTRIES-1:0]                  front_now;
  logic [CORES-1:0]                    advance;
  logic [CORES-1:0][ENTRIES-1:0]       front_ready;
  logic [CORES-1:0][ENTRIES-1:0]       front_first;
  logic [CORES-1:0]                    front_more;
  logic [CORES-1:0]                    group_done;
  logic [CORES-1:0]                    group_new;
  logic [CORES-1:0][INDEX_WIDTH:0]     groups;
  logic [CORES-1:0][INDEX_WIDTH-1:0]   ready_base;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      front_now[j] = front[j] | (second[j] & |(entry_core_select[j] & advance));
    end
  end

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      logic seen;
      seen = 1'b0;
      replay_index[c] = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        front_ready[c][j] = ready[j] & front_now[j] & core_member[c][j];
        front_first[c][j] = front_ready[c][j] & ~seen;
        seen = seen | front_ready[c][j];
        if (front_first[c][j]) begin
          replay_index[c] = replay_index[c] | INDEX_WIDTH'(j);
        end
      end
      replay_valid[c] = seen;
      front_more[c] = |(front_ready[c] & ~front_first[c]);
      group_new[c] = |(ready_rise & core_member[c]);
      ready_base[c] = INDEX_WIDTH'(groups[c] - (INDEX_WIDTH + 1)'(advance[c]));
    end
  end

  // The issuing core arrives on alloc_core for replays as well, ahead of the decoded issue vector.
  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      group_done[c] = issue_replay & (alloc_core == 3'(c)) & ~front_more[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      advance <= '0;
      groups <= '0;
    end else begin
      advance <= group_done;
      for (int c = 0; c < CORES; c++) begin
        if (group_new[c] && !advance[c]) begin
          groups[c] <= groups[c] + (INDEX_WIDTH + 1)'(1);
        end else if (advance[c] && !group_new[c]) begin
          groups[c] <= groups[c] - (INDEX_WIDTH + 1)'(1);
        end
      end
    end
  end

  // A held entry steps at each release of its core, a ready one in the cycle after its core's front
  // group emptied.
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      order_step[j] = release_wait[j] ? |(entry_core_select[j] & release_go)
                                      : ready[j] & |(entry_core_select[j] & advance);
      ready_ahead[j] = '0;
      for (int c = 0; c < CORES; c++) begin
        ready_ahead[j] = ready_ahead[j] | (ready_base[c] & {INDEX_WIDTH{entry_core_select[j][c]}});
      end
    end
  end

  // LOOKUP FIELDS
  // The entry issued at E0 is kept one-hot, which takes the index decoder off the read address
  // and set search paths. Its value matters only while the pipeline's S0 register is valid.
  logic [ENTRIES-1:0] lookup_select;

  always_ff @(posedge clk) begin
    lookup_select <= alloc_vector | issue_vector;
  end

  always_comb begin
    lookup_line = '0;
    lookup_class = '0;
    lookup_core = '0;
    lookup_way = '0;
    lookup_install = 1'b0;
    lookup_miss_wait = 1'b0;
    lookup_tail = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (lookup_select[j]) begin
        lookup_line = lookup_line | line[j][25:1];
        lookup_class = lookup_class | request_class[j];
        lookup_core = lookup_core | core[j];
        lookup_way = lookup_way | way[j];
        lookup_install = lookup_install | install[j];
        lookup_miss_wait = lookup_miss_wait | miss_wait[j];
        lookup_tail = lookup_tail | tail[j];
      end
    end
  end

  // SET SEARCH
  logic [ENTRIES-1:0]           same_set;
  logic [WAYS-1:0][ENTRIES-1:0] way_holders;
  logic [ENTRIES-1:0]           set_waiters;
  logic [ENTRIES-1:0]           set_tails;

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      same_set[j] = valid[j] & (line[j][10:1] == lookup_line[10:1]) & ~lookup_select[j];
      set_waiters[j] = same_set[j] & miss_wait[j];
      set_tails[j] = same_set[j] & miss_wait[j] & tail[j];
      for (int w = 0; w < WAYS; w++) begin
        way_holders[w][j] = same_set[j] & held[j] & (way[j] == 2'(w));
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      lookup_busy[w] = |way_holders[w];
      lookup_holder[w] = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (way_holders[w][j]) begin
          lookup_holder[w] = lookup_holder[w] | INDEX_WIDTH'(j);
        end
      end
    end
  end

  // The set's last waiter is the blocker of a new one. Without a marked last waiter any waiter serves.
  always_comb begin
    lookup_waiter = |set_waiters;
    lookup_waiter_index = '0;
    for (int j = ENTRIES - 1; j >= 0; j--) begin
      if (|set_tails ? set_tails[j] : set_waiters[j]) begin
        lookup_waiter_index = INDEX_WIDTH'(j);
      end
    end
  end

  // ACKNOWLEDGES
  // An acknowledge that matches no pending bit (wrong core, idle entry or index out of range) is an error,
  // and so is one for a held entry, whose snoops have not been sent.
  always_comb begin
    for (int p = 0; p < CORES; p++) begin
      ack_error[p] = ack_valid[p];
      for (int j = 0; j < ENTRIES; j++) begin
        ack_clear[j][p] = ack_valid[p] & (ack_id[p] == 6'(j)) & valid[j] & ack_pending[j][p] & ~release_wait[j];
        if (ack_clear[j][p]) begin
          ack_error[p] = 1'b0;
        end
      end
    end
  end

  // SNOOP FILL
  logic [CORES-1:0][ENTRIES-1:0] snoop_grant;

  for (genvar p = 0; p < CORES; p++) begin : g_snoop
    logic [ENTRIES-1:0]     request;
    logic [INDEX_WIDTH-1:0] last;
    logic [INDEX_WIDTH-1:0] index;
    logic                   found;
    logic [25:0]            chosen;

    always_comb begin
      for (int j = 0; j < ENTRIES; j++) begin
        request[j] = snoop_pending[j][p] & ~release_wait[j];
      end
    end

    always_comb begin
      chosen = '0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (snoop_grant[p][j]) begin
          chosen = chosen | {snoop_tag[j], line[j][10:1], downgrade[j]};
        end
      end
    end

    barbtail_rr_arbiter #(
      .WIDTH       (ENTRIES),
      .INDEX_WIDTH (INDEX_WIDTH)
    ) u_pick (
      .request (request),
      .last    (last),
      .found   (found),
      .grant   (snoop_grant[p]),
      .index   (index)
    );

    assign snoop_push[p] = found & snoop_room[p];
    assign snoop_data[p] = {chosen, 6'(index)};

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        last <= INDEX_WIDTH'(ENTRIES - 1);
      end else if (snoop_push[p]) begin
        last <= index;
      end
    end
  end

  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      for (int p = 0; p < CORES; p++) begin
        snoop_taken[j][p] = snoop_push[p] & snoop_grant[p][j];
      end
    end
  end

  // SENDER FIELDS
  always_comb begin
    for (int j = 0; j < ENTRIES; j++) begin
      entry_completion[j] = {tag[j], grant_code[j]};
      entry_l2_request[j] = {line[j][25:1], 1'b0, request_class[j] != CLASS_READ_SHARED, core[j], tag[j]};
    end
  end

  assign replay_any = |ready;
  assign active = |valid;

endmodule
