// One transaction tracker entry with its own clock gate.
module barbtail_tracker_entry
  import barbtail_pkg::*;
#(
  parameter int ENTRIES = 32,
  parameter int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_enable,

  // ALLOCATION
  input  logic                   alloc,
  input  logic [25:0]            alloc_line,
  input  logic [2:0]             alloc_class,
  input  logic [2:0]             alloc_core,
  input  logic [9:0]             alloc_tag,

  // REPLAY ISSUE
  input  logic                   issue,

  // DISPATCH
  input  logic                   dispatch,
  input  logic                   dispatch_install,
  input  logic                   dispatch_wait,
  input  logic                   dispatch_ready,
  input  logic [INDEX_WIDTH-1:0] dispatch_blocker,
  input  logic                   dispatch_miss_wait,
  input  logic                   dispatch_tail,
  input  logic                   dispatch_claim,
  input  logic [1:0]             dispatch_way,
  input  logic [5:0]             dispatch_snoop,
  input  logic                   dispatch_downgrade,
  input  logic [14:0]            dispatch_snoop_tag,
  input  logic                   dispatch_l2,
  input  logic                   dispatch_l2_hold,
  input  logic                   dispatch_grant,
  input  logic                   dispatch_grant_final,
  input  logic [1:0]             dispatch_grant_code,
  input  logic                   dispatch_evict,
  input  logic                   dispatch_hold,
  input  logic [INDEX_WIDTH-1:0] dispatch_ahead,
  input  logic                   tail_clear,

  // SNOOP RELEASE AND READY ORDER
  input  logic                   order_step,
  input  logic [INDEX_WIDTH-1:0] ready_ahead,

  // SENDERS AND ACKNOWLEDGES
  input  logic [5:0]             ack_clear,
  input  logic [5:0]             snoop_taken,
  input  logic                   l2_taken,
  input  logic                   grant_taken,
  input  logic [ENTRIES-1:0]     free_vector,

  // STATE
  output logic                   valid,
  output logic                   free,
  output logic [25:0]            line,
  output logic [2:0]             request_class,
  output logic [2:0]             core,
  output logic [9:0]             tag,
  output logic                   held,
  output logic [1:0]             way,
  output logic                   miss_wait,
  output logic                   tail,
  output logic                   install,
  output logic                   ready,
  output logic                   ready_rise,
  output logic                   front,
  output logic                   second,
  output logic [5:0]             snoop_pending,
  output logic [5:0]             ack_pending,
  output logic                   release_wait,
  output logic                   downgrade,
  output logic [14:0]            snoop_tag,
  output logic                   l2_ready,
  output logic                   grant_due_final,
  output logic                   grant_due_once,
  output logic                   grant_pending,
  output logic [1:0]             grant_code
);

  logic                   entry_clk;
  logic                   request_clk;
  logic                   outcome_clk;
  logic                   inflight;
  logic                   waiting;
  logic                   ready_flag;
  logic [INDEX_WIDTH-1:0] blocker;
  logic                   blocker_free;
  logic                   l2_pending;
  logic                   l2_hold;
  logic                   grant_final;
  logic                   outcome;
  logic [5:0]             ack_left;
  logic [INDEX_WIDTH-1:0] ahead;
  logic                   flag_rise;
  logic                   install_rise;

  // ENTRY CLOCK
  barbtail_clock_gate u_gate (
    .clk         (clk),
    .enable      (valid | alloc),
    .test_enable (test_enable),
    .gated_clk   (entry_clk)
  );

  // Fields written once per allocation or per outcome have gates of their own instead of enables.
  barbtail_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (alloc),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  barbtail_clock_gate u_outcome_gate (
    .clk         (clk),
    .enable      (outcome),
    .test_enable (test_enable),
    .gated_clk   (outcome_clk)
  );

  assign outcome = dispatch & ~dispatch_install & ~dispatch_wait;
  assign ack_left = ack_pending & ~ack_clear;

  // BLOCKER WAKE
  always_comb begin
    blocker_free = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (blocker == INDEX_WIDTH'(i)) begin
        blocker_free = free_vector[i];
      end
    end
  end

  // FREE
  assign free = valid & ~inflight & ~waiting & ~ready_flag & ~install & ~(|snoop_pending)
              & ~(|ack_pending) & ~l2_pending & ~grant_pending;

  // LIFETIME
  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      inflight <= 1'b0;
    end else begin
      if (alloc) begin
        valid <= 1'b1;
      end else if (free) begin
        valid <= 1'b0;
      end
      if (alloc | issue) begin
        inflight <= 1'b1;
      end else if (dispatch) begin
        inflight <= 1'b0;
      end
    end
  end

  // REQUEST
  always_ff @(posedge request_clk) begin
    line <= alloc_line;
    request_class <= alloc_class;
    core <= alloc_core;
    tag <= alloc_tag;
  end

  // HELD WAY
  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
    end else if (alloc) begin
      held <= 1'b0;
    end else if (outcome & dispatch_claim) begin
      held <= 1'b1;
    end
  end


  // WAIT AND REPLAY
  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      ready_flag <= 1'b0;
      miss_wait <= 1'b0;
      tail <= 1'b0;
      install <= 1'b0;
    end else begin
      if (dispatch & dispatch_wait) begin
        waiting <= ~dispatch_ready;
        ready_flag <= dispatch_ready;
      end else if (waiting & blocker_free) begin
        waiting <= 1'b0;
        ready_flag <= 1'b1;
      end else if (issue) begin
        ready_flag <= 1'b0;
      end

      if (alloc) begin
        miss_wait <= 1'b0;
      end else if (dispatch & ~dispatch_install) begin
        miss_wait <= dispatch_miss_wait;
      end

      if (alloc | tail_clear) begin
        tail <= 1'b0;
      end else if (dispatch & ~dispatch_install) begin
        tail <= dispatch_miss_wait & (tail | dispatch_tail);
      end

      if (dispatch & dispatch_install) begin
        install <= 1'b0;
      end else if (outcome) begin
        install <= dispatch_evict;
      end
    end
  end

  always_ff @(posedge entry_clk) begin
    if (dispatch & dispatch_wait) begin
      blocker <= dispatch_blocker;
    end
  end

  // An install write becomes ready once the final acknowledge of its eviction is in.
  assign ready = ready_flag | (install & ~inflight & ~(|ack_pending));

  // SEND BITS
  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_pending <= '0;
      ack_pending <= '0;
      l2_pending <= 1'b0;
      grant_pending <= 1'b0;
    end else if (outcome) begin
      snoop_pending <= dispatch_snoop;
      ack_pending <= dispatch_snoop;
      l2_pending <= dispatch_l2;
      grant_pending <= dispatch_grant;
    end else begin
      snoop_pending <= snoop_pending & ~snoop_taken;
      ack_pending <= ack_left;
      l2_pending <= l2_pending & ~l2_taken;
      grant_pending <= grant_pending & ~grant_taken;
    end
  end

  // SNOOP RELEASE AND READY ORDER
  // A held entry counts the held entries of its core ahead of it, and a ready entry the groups of
  // its core that became ready before it. Each step of its core moves it up by one, and a held
  // entry at the front is released.
  assign front = ahead == '0;
  assign second = ahead == INDEX_WIDTH'(1);
  assign flag_rise = (dispatch & dispatch_wait) ? dispatch_ready : (waiting & blocker_free);
  assign install_rise = install & ~inflight & (|ack_pending) & ~(|ack_left);
  assign ready_rise = flag_rise | install_rise;

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      release_wait <= 1'b0;
    end else if (outcome) begin
      release_wait <= dispatch_hold;
    end else if (release_wait & order_step & front) begin
      release_wait <= 1'b0;
    end
  end

  always_ff @(posedge entry_clk) begin
    if (outcome & dispatch_hold) begin
      ahead <= dispatch_ahead;
    end else if (ready_rise) begin
      ahead <= ready_ahead;
    end else if (order_step & ~front) begin
      ahead <= ahead - INDEX_WIDTH'(1);
    end
  end

  always_ff @(posedge outcome_clk) begin
    way <= dispatch_way;
    downgrade <= dispatch_downgrade;
    snoop_tag <= dispatch_snoop_tag;
    l2_hold <= dispatch_l2_hold;
    grant_final <= dispatch_grant_final;
    grant_code <= dispatch_grant_code;
  end

  // SENDER REQUESTS
  // A final-acknowledge grant is due in the cycle its last acknowledge arrives from the port register.
  assign l2_ready = l2_pending & (~l2_hold | ~(|ack_pending));
  assign grant_due_final = grant_pending & grant_final & ~(|ack_left);
  assign grant_due_once = grant_pending & ~grant_final;

endmodule
