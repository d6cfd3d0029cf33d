// Directory pipeline: read, decode, bypass, decide, write back and dispatch.
module barbtail_dir_pipe
  import barbtail_pkg::*;
#(
  parameter int ENTRIES = 32,
  parameter int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                               clk,             // pipeline unit clock
  input  logic                               rst_n,
  input  logic                               test_enable,

  // ISSUE
  input  logic                               issue,
  input  logic [INDEX_WIDTH-1:0]             issue_entry,
  input  logic                               issue_possible,   // a queue head or a replay is waiting

  // LOOKUP FIELDS AND SET SEARCH
  input  logic [25:1]                        lookup_line,
  input  logic [2:0]                         lookup_class,
  input  logic [2:0]                         lookup_core,
  input  logic [1:0]                         lookup_way,
  input  logic                               lookup_install,
  input  logic                               lookup_miss_wait,
  input  logic                               lookup_tail,
  input  logic [WAYS-1:0]                    lookup_busy,
  input  logic [WAYS-1:0][INDEX_WIDTH-1:0]   lookup_holder,
  input  logic                               lookup_waiter,
  input  logic [INDEX_WIDTH-1:0]             lookup_waiter_index,
  input  logic [ENTRIES-1:0]                 free_vector,

  // DIRECTORY MACROS
  output logic [2*WAYS-1:0]                  read_en,
  output logic [8:0]                         read_addr,
  input  logic [2*WAYS-1:0][31:0]            read_data,
  output logic [2*WAYS-1:0]                  write_en,
  output logic [8:0]                         write_addr,
  output logic [WAYS-1:0][31:0]              write_data,

  // ERROR INJECTION
  input  logic                               inject_valid,
  input  logic [1:0]                         inject_mode,
  input  logic [4:0]                         inject_bit,

  // OUTCOME
  output logic                               dispatch_valid,
  output dispatch_t                          dispatch,
  output logic                               single_event,
  output logic                               double_event,
  output logic                               protocol_event,

  // INITIALISATION
  output logic                               initialising,
  output logic                               credit_init,

  output logic                               active
);

  // S0 ISSUE
  logic                   s0_valid;
  logic [INDEX_WIDTH-1:0] s0_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      s0_index <= issue_entry;
    end
  end

  // MACRO READ
  // Install writes need no read, so their macros stay deselected.
  always_comb begin
    for (int m = 0; m < 2 * WAYS; m++) begin
      read_en[m] = s0_valid & ~lookup_install & (lookup_line[1] == (m >= WAYS));
    end
  end

  assign read_addr = lookup_line[10:2];

  // S1 READ
  logic                              s1_valid;
  logic                              s1_clk;
  logic [INDEX_WIDTH-1:0]            s1_index;
  logic                              s1_bank;
  logic [8:0]                        s1_set;
  logic [14:0]                       s1_tag;
  logic [2:0]                        s1_class;
  logic [2:0]                        s1_core;
  logic [1:0]                        s1_way;
  logic                              s1_install;
  logic                              s1_miss_wait;
  logic                              s1_tail;
  logic [WAYS-1:0]                   s1_busy;
  logic [WAYS-1:0][INDEX_WIDTH-1:0]  s1_holder;
  logic                              s1_waiter;
  logic [INDEX_WIDTH-1:0]            s1_waiter_index;
  logic [ENTRIES-1:0]                s1_freed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  barbtail_clock_gate u_s1_gate (
    .clk         (clk),
    .enable      (s0_valid),
    .test_enable (test_enable),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_index <= s0_index;
    s1_bank <= lookup_line[1];
    s1_set <= lookup_line[10:2];
    s1_tag <= lookup_line[25:11];
    s1_class <= lookup_class;
    s1_core <= lookup_core;
    s1_way <= lookup_way;
    s1_install <= lookup_install;
    s1_miss_wait <= lookup_miss_wait;
    s1_tail <= lookup_tail;
    s1_busy <= lookup_busy;
    s1_holder <= lookup_holder;
    s1_waiter <= lookup_waiter;
    s1_waiter_index <= lookup_waiter_index;
    s1_freed <= free_vector;
  end

  // S2 DATA
  logic                              s2_valid;
  logic                              s2_clk;
  logic [INDEX_WIDTH-1:0]            s2_index;
  logic                              s2_bank;
  logic [8:0]                        s2_set;
  logic [14:0]                       s2_tag;
  logic [2:0]                        s2_class;
  logic [2:0]                        s2_core;
  logic [1:0]                        s2_way;
  logic                              s2_install;
  logic                              s2_miss_wait;
  logic                              s2_tail;
  logic [WAYS-1:0]                   s2_busy;
  logic [WAYS-1:0][INDEX_WIDTH-1:0]  s2_holder;
  logic                              s2_waiter;
  logic [INDEX_WIDTH-1:0]            s2_waiter_index;
  logic [ENTRIES-1:0]                s2_freed;
  logic [WAYS-1:0][29:0]             s2_data;
  logic [3:1]                        s2_match;        // same set as the lookup 1, 2 or 3 slots ahead

  logic                              s3_valid;
  logic                              s3_bank;
  logic [8:0]                        s3_set;
  logic                              copy1_valid;
  logic                              copy1_bank;
  logic [8:0]                        copy1_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  barbtail_clock_gate u_s2_gate (
    .clk         (clk),
    .enable      (s1_valid),
    .test_enable (test_enable),
    .gated_clk   (s2_clk)
  );

  // The read data is valid only from the falling edge, so the bank is chosen before the register.
  always_ff @(posedge s2_clk) begin
    for (int w = 0; w < WAYS; w++) begin
      s2_data[w] <= s1_bank ? read_data[WAYS + w][29:0] : read_data[w][29:0];
    end
  end

  always_ff @(posedge s2_clk) begin
    s2_index <= s1_index;
    s2_bank <= s1_bank;
    s2_set <= s1_set;
    s2_tag <= s1_tag;
    s2_class <= s1_class;
    s2_core <= s1_core;
    s2_way <= s1_way;
    s2_install <= s1_install;
    s2_miss_wait <= s1_miss_wait;
    s2_tail <= s1_tail;
    s2_busy <= s1_busy;
    s2_holder <= s1_holder;
    s2_waiter <= s1_waiter;
    s2_waiter_index <= s1_waiter_index;
    s2_freed <= s1_freed | free_vector;
    s2_match[1] <= s2_valid & (s2_bank == s1_bank) & (s2_set == s1_set);
    s2_match[2] <= s3_valid & (s3_bank == s1_bank) & (s3_set == s1_set);
    s2_match[3] <= copy1_valid & (copy1_bank == s1_bank) & (copy1_set == s1_set);
  end

  // S3 AND BYPASS REGISTERS
  logic                              s3_clk;
  logic [WAYS-1:0]                   s3_write;
  logic [WAYS-1:0][23:0]             s3_data;
  dispatch_t                         s3_outcome;
  logic [INDEX_WIDTH-1:0]            s3_index;
  logic                              s3_single;
  logic                              s3_double;
  logic                              s3_protocol;
  logic                              s3_leave_last;

  logic                              copy1_clk;
  logic [INDEX_WIDTH-1:0]            copy1_index;
  logic [WAYS-1:0]                   copy1_write;
  logic [WAYS-1:0][23:0]             copy1_data;
  logic                              copy1_claim;
  logic [1:0]                        copy1_way;
  logic                              copy1_tail;
  logic                              copy1_leave_last;

  logic                              copy2_valid;
  logic                              copy2_clk;
  logic [INDEX_WIDTH-1:0]            copy2_index;
  logic [WAYS-1:0]                   copy2_write;
  logic [WAYS-1:0][23:0]             copy2_data;
  logic                              copy2_claim;
  logic [1:0]                        copy2_way;
  logic                              copy2_tail;
  logic                              copy2_leave_last;

  // S3 DECODE
  dir_entry_t [WAYS-1:0] macro_entry;
  logic [WAYS-1:0]       single_raw;
  logic [WAYS-1:0]       double_raw;

  for (genvar w = 0; w < WAYS; w++) begin : g_decode
    barbtail_ecc_decode u_decode (
      .codeword     (s2_data[w]),
      .data         (macro_entry[w]),
      .single_error (single_raw[w]),
      .double_error (double_raw[w])
    );
  end

  // S3 BYPASS
  // Newest first. Ways taken from the bypass carry no error flags.
  dir_entry_t [WAYS-1:0]             current;
  logic [WAYS-1:0]                   bypassed;
  logic [WAYS-1:0]                   single_found;
  logic [WAYS-1:0]                   double_found;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      bypassed[w] = 1'b1;
      if (s2_match[1] && s3_write[w]) begin
        current[w] = s3_data[w];
      end else if (s2_match[2] && copy1_write[w]) begin
        current[w] = copy1_data[w];
      end else if (s2_match[3] && copy2_write[w]) begin
        current[w] = copy2_data[w];
      end else begin
        current[w] = macro_entry[w];
        bypassed[w] = 1'b0;
      end
      single_found[w] = ~s2_install & ~bypassed[w] & single_raw[w];
      double_found[w] = ~s2_install & ~bypassed[w] & (double_raw[w] | (macro_entry[w].state > STATE_OWNED));
    end
  end

  // S3 BUSY WAYS AND WAITERS
  // The tracker search missed the claims and the wait queue changes of the three lookups ahead, so
  // they are added here.
  logic [WAYS-1:0]                   busy;
  logic [WAYS-1:0][INDEX_WIDTH-1:0]  holder;
  logic [WAYS-1:0]                   holder_gone;
  logic                              waiter;
  logic [INDEX_WIDTH-1:0]            waiter_index;
  logic                              waiter_gone;
  logic                              joined_ahead;
  logic                              last_in_queue;
  logic                              queue_ahead;
  logic                              leave_last;
  logic [ENTRIES-1:0]                freed;
  logic [WAYS-1:0]                   searched_holder_freed;
  logic                              searched_waiter_freed;
  logic                              copy2_freed;

  // An entry found by the search may have freed since, and its waiter then wakes at once.
  assign freed = s2_freed | free_vector;

  // The lookup three ahead dispatched one edge after the search, so it can free in this cycle, and
  // only in this one, before this lookup's own dispatch can see it.
  always_comb begin
    copy2_freed = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (copy2_index == INDEX_WIDTH'(j)) begin
        copy2_freed = free_vector[j];
      end
    end
  end

  always_comb begin
    searched_waiter_freed = 1'b0;
    for (int j = 0; j < ENTRIES; j++) begin
      if (s2_waiter_index == INDEX_WIDTH'(j)) begin
        searched_waiter_freed = freed[j];
      end
    end
    for (int w = 0; w < WAYS; w++) begin
      searched_holder_freed[w] = 1'b0;
      for (int j = 0; j < ENTRIES; j++) begin
        if (s2_holder[w] == INDEX_WIDTH'(j)) begin
          searched_holder_freed[w] = freed[j];
        end
      end
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      busy[w] = 1'b1;
      holder_gone[w] = 1'b0;
      if (s2_match[1] && s3_outcome.claim && s3_outcome.way == 2'(w)) begin
        holder[w] = s3_index;
      end else if (s2_match[2] && copy1_claim && copy1_way == 2'(w)) begin
        holder[w] = copy1_index;
      end else if (s2_match[3] && copy2_claim && copy2_way == 2'(w)) begin
        holder[w] = copy2_index;
        holder_gone[w] = copy2_freed;
      end else begin
        holder[w] = s2_holder[w];
        busy[w] = s2_busy[w];
        holder_gone[w] = searched_holder_freed[w];
      end
    end
  end

  // A lookup ahead that joined the set's wait queue is its new last waiter, and one that left a
  // queue in which it was the last waiter emptied it. The newest of them counts.
  always_comb begin
    waiter = 1'b1;
    waiter_gone = 1'b0;
    waiter_index = s2_waiter_index;
    if (s2_match[1] && s3_outcome.tail) begin
      waiter_index = s3_index;
    end else if (s2_match[1] && s3_leave_last) begin
      waiter = 1'b0;
    end else if (s2_match[2] && copy1_tail) begin
      waiter_index = copy1_index;
    end else if (s2_match[2] && copy1_leave_last) begin
      waiter = 1'b0;
    end else if (s2_match[3] && copy2_tail) begin
      waiter_index = copy2_index;
    end else if (s2_match[3] && copy2_leave_last) begin
      waiter = 1'b0;
    end else begin
      waiter = s2_waiter;
      waiter_gone = searched_waiter_freed;
    end
  end

  // A replay of a waiter is the head of its queue and never waits behind it.
  assign joined_ahead = (s2_match[1] & s3_outcome.tail) | (s2_match[2] & copy1_tail) | (s2_match[3] & copy2_tail);
  assign last_in_queue = s2_tail & ~joined_ahead;
  assign queue_ahead = waiter & ~s2_miss_wait;

  // S3 TAG COMPARE
  logic [WAYS-1:0]   hit_way;
  logic              hit;
  logic [1:0]        hit_index;
  logic [2:0]        found_state;
  logic [5:0]        found_sharers;
  logic [5:0]        requester;
  logic [5:0]        others;
  logic              listed;
  logic              any_double;
  logic              any_single;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      hit_way[w] = ((current[w].state == STATE_SHARED) | (current[w].state == STATE_OWNED))
                 & (current[w].tag == s2_tag) & ~double_found[w];
    end
  end

  assign hit = |hit_way;

  always_comb begin
    hit_index = 2'd0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (hit_way[w]) begin
        hit_index = 2'(w);
      end
    end
  end

  assign found_state = current[hit_index].state;
  assign found_sharers = current[hit_index].sharers;
  assign any_double = |double_found;
  assign any_single = |single_found;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      requester[c] = s2_core == 3'(c);
    end
  end

  assign listed = |(found_sharers & requester);
  assign others = found_sharers & ~requester;

  // S3 VICTIM
  logic [1:0][1:0] round_robin;
  logic [1:0]      pointer;
  logic [WAYS-1:0] free_way;
  logic [WAYS-1:0] invalid_way;
  logic            victim_found;
  logic [1:0]      victim;
  dir_entry_t      victim_entry;
  logic            victim_occupied;

  assign pointer = round_robin[s2_bank];

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      free_way[w] = ~busy[w];
      invalid_way[w] = current[w].state == STATE_INVALID;
    end
  end

  always_comb begin
    victim_found = 1'b0;
    victim = pointer;
    for (int k = WAYS - 1; k >= 1; k--) begin
      if (free_way[2'(pointer + 2'(k))]) begin
        victim_found = 1'b1;
        victim = 2'(pointer + 2'(k));
      end
    end
    if (free_way[pointer]) begin
      victim_found = 1'b1;
      victim = pointer;
    end
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (free_way[w] && invalid_way[w]) begin
        victim = 2'(w);
      end
    end
  end

  assign victim_entry = current[victim];
  assign victim_occupied = (victim_entry.state != STATE_INVALID) & (|victim_entry.sharers);

  // S3 DECISION
  dispatch_t             outcome;
  logic [WAYS-1:0]       next_write;
  dir_entry_t [WAYS-1:0] next_data;
  logic                  next_single;
  logic                  next_double;
  logic                  next_protocol;
  logic                  rotate;
  logic [2:0]            effective_class;
  dir_entry_t            update;
  logic                  update_valid;
  logic [1:0]            update_way;
  logic [1:0]            grant_code;

  always_comb begin
    if (s2_class == CLASS_UPGRADE && !(hit && listed)) begin
      effective_class = CLASS_READ_UNIQUE;
    end else begin
      effective_class = s2_class;
    end
  end

  always_comb begin
    case (s2_class)
      CLASS_READ_SHARED: grant_code = GRANT_SHARED;
      CLASS_READ_UNIQUE: grant_code = GRANT_EXCLUSIVE;
      CLASS_UPGRADE: grant_code = GRANT_EXCLUSIVE;
      CLASS_EVICT: grant_code = GRANT_DONE;
      default: grant_code = GRANT_ERROR;
    endcase
  end

  always_comb begin
    outcome = '0;
    outcome.index = 6'(s2_index);
    outcome.core = s2_core;
    outcome.snoop_tag = s2_tag;
    outcome.grant = 1'b1;
    outcome.grant_code = grant_code;
    update = '0;
    update_valid = 1'b0;
    update_way = hit_index;
    rotate = 1'b0;

    if (s2_install) begin
      // Install write of an eviction: the held way takes the requested line.
      outcome.install = 1'b1;
      outcome.grant = 1'b0;
      update.tag = s2_tag;
      update.state = (s2_class == CLASS_READ_SHARED) ? STATE_SHARED : STATE_OWNED;
      update.sharers = requester;
      update_valid = 1'b1;
      update_way = s2_way;
    end else if (s2_class == CLASS_ERROR || any_double) begin
      outcome.grant_code = GRANT_ERROR;
    end else if (queue_ahead && (hit || s2_class != CLASS_EVICT)) begin
      // An earlier lookup of this set still waits for a way, so this one queues behind the last.
      outcome.grant = 1'b0;
      outcome.hold_off = 1'b1;
      outcome.blocker = 6'(waiter_index);
      outcome.ready = waiter_gone;
      outcome.miss_wait = 1'b1;
      outcome.tail = 1'b1;
      outcome.tail_clear = 1'b1;
      outcome.tail_clear_index = 6'(waiter_index);
    end else if (hit && busy[hit_index]) begin
      outcome.grant = 1'b0;
      outcome.hold_off = 1'b1;
      outcome.blocker = 6'(holder[hit_index]);
      outcome.ready = holder_gone[hit_index];
      outcome.miss_wait = 1'b1;
      outcome.tail = ~s2_miss_wait;
    end else if (hit) begin
      outcome.claim = 1'b1;
      outcome.way = hit_index;
      update.tag = s2_tag;
      case (effective_class)
        CLASS_READ_SHARED: begin
          update.state = STATE_SHARED;
          update.sharers = found_sharers | requester;
          if (found_state == STATE_OWNED && |others) begin
            outcome.snoop = others;
            outcome.downgrade = 1'b1;
            outcome.l2_hold = 1'b1;
            outcome.grant_final = 1'b1;
          end
          outcome.l2 = 1'b1;
          update_valid = ~((found_state == STATE_SHARED) & listed);
        end
        CLASS_READ_UNIQUE: begin
          update.state = STATE_OWNED;
          update.sharers = requester;
          outcome.snoop = others;
          outcome.l2 = 1'b1;
          outcome.l2_hold = (found_state == STATE_OWNED) & (|others);
          outcome.grant_final = |others;
          update_valid = ~((found_state == STATE_OWNED) & listed);
        end
        CLASS_UPGRADE: begin
          update.state = STATE_OWNED;
          update.sharers = requester;
          outcome.snoop = others;
          outcome.grant_final = |others;
          update_valid = found_state != STATE_OWNED;
        end
        default: begin
          // Evicts: the requester leaves the sharers, and the entry empties when it was the only one.
          if (found_state == STATE_SHARED && |others) begin
            update.state = STATE_SHARED;
            update.sharers = others;
            update_valid = listed;
          end else begin
            update = '0;
            update_valid = listed;
          end
        end
      endcase
    end else if (effective_class == CLASS_EVICT) begin
      outcome.grant_code = GRANT_DONE;
    end else if (!victim_found) begin
      outcome.grant = 1'b0;
      outcome.hold_off = 1'b1;
      outcome.blocker = 6'(holder[pointer]);
      outcome.ready = holder_gone[pointer];
      outcome.miss_wait = 1'b1;
      outcome.tail = ~s2_miss_wait;
    end else begin
      outcome.claim = 1'b1;
      outcome.way = victim;
      rotate = victim_entry.state != STATE_INVALID;
      if (victim_occupied) begin
        // The victim stays in place until the install write after the final acknowledge.
        outcome.snoop = victim_entry.sharers;
        outcome.snoop_tag = victim_entry.tag;
        outcome.l2 = 1'b1;
        outcome.l2_hold = 1'b1;
        outcome.grant_final = 1'b1;
        outcome.evict = 1'b1;
      end else begin
        update.tag = s2_tag;
        update.state = (effective_class == CLASS_READ_SHARED) ? STATE_SHARED : STATE_OWNED;
        update.sharers = requester;
        update_valid = 1'b1;
        update_way = victim;
        outcome.l2 = 1'b1;
      end
    end
  end

  // A way is written back only when its value changes, and nothing but an install write is written
  // in a set with a double error.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      next_data[w] = current[w];
      next_write[w] = single_found[w] & ~any_double;
      if (update_valid && update_way == 2'(w)) begin
        next_data[w] = update;
        next_write[w] = 1'b1;
      end
    end
  end

  assign leave_last = s2_miss_wait & last_in_queue & ~outcome.hold_off & ~s2_install;

  assign next_single = any_single;
  assign next_double = any_double;
  assign next_protocol = ~s2_install & (s2_class == CLASS_ERROR);

  // ROUND-ROBIN POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      round_robin <= '0;
    end else if (s2_valid && rotate) begin
      round_robin[s2_bank] <= victim + 2'd1;
    end
  end

  // S3 REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      copy1_valid <= 1'b0;
      copy2_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      copy1_valid <= s3_valid;
      copy2_valid <= copy1_valid;
    end
  end

  barbtail_clock_gate u_s3_gate (
    .clk         (clk),
    .enable      (s2_valid),
    .test_enable (test_enable),
    .gated_clk   (s3_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_bank <= s2_bank;
    s3_set <= s2_set;
    s3_write <= next_write;
    s3_data <= next_data;
    s3_outcome <= outcome;
    s3_single <= next_single;
    s3_double <= next_double;
    s3_protocol <= next_protocol;
    s3_leave_last <= leave_last;
  end

  // BYPASS COPIES
  assign s3_index = INDEX_WIDTH'(s3_outcome.index);

  barbtail_clock_gate u_copy1_gate (
    .clk         (clk),
    .enable      (s3_valid),
    .test_enable (test_enable),
    .gated_clk   (copy1_clk)
  );

  always_ff @(posedge copy1_clk) begin
    copy1_index <= s3_index;
    copy1_bank <= s3_bank;
    copy1_set <= s3_set;
    copy1_write <= s3_write;
    copy1_data <= s3_data;
    copy1_claim <= s3_outcome.claim;
    copy1_way <= s3_outcome.way;
    copy1_tail <= s3_outcome.tail;
    copy1_leave_last <= s3_leave_last;
  end

  barbtail_clock_gate u_copy2_gate (
    .clk         (clk),
    .enable      (copy1_valid),
    .test_enable (test_enable),
    .gated_clk   (copy2_clk)
  );

  always_ff @(posedge copy2_clk) begin
    copy2_index <= copy1_index;
    copy2_write <= copy1_write;
    copy2_data <= copy1_data;
    copy2_claim <= copy1_claim;
    copy2_way <= copy1_way;
    copy2_tail <= copy1_tail;
    copy2_leave_last <= copy1_leave_last;
  end

  // DISPATCH
  assign dispatch_valid = s3_valid;
  assign dispatch = s3_outcome;

  assign single_event = s3_valid & s3_single;
  assign double_event = s3_valid & s3_double;
  assign protocol_event = s3_valid & s3_protocol;

  // ERROR INJECTION
  // A new command replaces an armed one, and mode 0 or 3 disarms.
  logic [1:0]  inject_armed;
  logic [4:0]  inject_position;
  logic        inject_take;
  logic [29:0] inject_flip;
  logic [4:0]  inject_next;

  assign inject_take = s3_valid & (|s3_write) & (inject_armed != 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      inject_armed <= 2'd0;
      inject_position <= 5'd0;
    end else if (inject_valid) begin
      inject_armed <= ((inject_mode == 2'd1) || (inject_mode == 2'd2)) ? inject_mode : 2'd0;
      inject_position <= (inject_bit >= 5'd30) ? 5'd0 : inject_bit;
    end else if (inject_take) begin
      inject_armed <= 2'd0;
    end
  end

  assign inject_next = (inject_position == 5'd29) ? 5'd0 : inject_position + 5'd1;

  always_comb begin
    inject_flip = '0;
    if (inject_armed != 2'd0) begin
      inject_flip[inject_position] = 1'b1;
    end
    if (inject_armed == 2'd2) begin
      inject_flip[inject_next] = 1'b1;
    end
  end

  // INITIALISATION
  logic [8:0] init_set;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      initialising <= 1'b1;
      init_set <= 9'd0;
      credit_init <= 1'b0;
    end else begin
      credit_init <= initialising & (init_set == 9'd511);
      if (initialising) begin
        init_set <= init_set + 9'd1;
        if (init_set == 9'd511) begin
          initialising <= 1'b0;
        end
      end
    end
  end

  // WRITE BACK
  // The injection flips the lowest way that this lookup writes.
  logic [WAYS-1:0][5:0] check;
  logic [WAYS-1:0]      inject_way;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      inject_way[w] = s3_write[w];
      for (int v = 0; v < w; v++) begin
        if (s3_write[v]) begin
          inject_way[w] = 1'b0;
        end
      end
    end
  end

  for (genvar w = 0; w < WAYS; w++) begin : g_encode
    barbtail_ecc_encode u_encode (
      .data  (s3_data[w]),
      .check (check[w])
    );

    assign write_data[w] = initialising ? 32'd0
                         : {2'b00, ({check[w], s3_data[w]} ^ (inject_way[w] ? inject_flip : 30'd0))};
  end

  assign write_addr = initialising ? init_set : s3_set;

  always_comb begin
    for (int m = 0; m < 2 * WAYS; m++) begin
      write_en[m] = initialising | (s3_valid & s3_write[m % WAYS] & (s3_bank == (m >= WAYS)));
    end
  end

  // UNIT CLOCK ENABLE
  assign active = initialising | credit_init | issue_possible | s0_valid | s1_valid | s2_valid | s3_valid
                | copy1_valid | copy2_valid | inject_valid;

endmodule
