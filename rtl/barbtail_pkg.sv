// Sizes and codes shared by the directory slice.
package barbtail_pkg;

  localparam int CORES = 6;
  localparam int WAYS = 4;
  localparam int SLOTS = 12;

  // REQUEST OPCODES
  localparam logic [3:0] OPCODE_READ_SHARED = 4'd0;
  localparam logic [3:0] OPCODE_READ_UNIQUE = 4'd1;
  localparam logic [3:0] OPCODE_UPGRADE = 4'd2;
  localparam logic [3:0] OPCODE_CLEAN_EVICT = 4'd3;
  localparam logic [3:0] OPCODE_DIRTY_EVICT = 4'd4;

  // REQUEST CLASSES
  // Held by a tracker entry. Both evicts share one class because their outcomes are the same.
  localparam logic [2:0] CLASS_READ_SHARED = 3'd0;
  localparam logic [2:0] CLASS_READ_UNIQUE = 3'd1;
  localparam logic [2:0] CLASS_UPGRADE = 3'd2;
  localparam logic [2:0] CLASS_EVICT = 3'd3;
  localparam logic [2:0] CLASS_ERROR = 3'd4;

  // GRANT CODES
  localparam logic [1:0] GRANT_SHARED = 2'd0;
  localparam logic [1:0] GRANT_EXCLUSIVE = 2'd1;
  localparam logic [1:0] GRANT_DONE = 2'd2;
  localparam logic [1:0] GRANT_ERROR = 2'd3;

  // DIRECTORY STATES
  localparam logic [2:0] STATE_INVALID = 3'd0;
  localparam logic [2:0] STATE_SHARED = 3'd1;
  localparam logic [2:0] STATE_OWNED = 3'd2;

  // DIRECTORY ENTRY
  // Data bits of the codeword: tag in 14:0, state in 17:15, sharers in 23:18.
  typedef struct packed {
    logic [5:0]  sharers;
    logic [2:0]  state;
    logic [14:0] tag;
  } dir_entry_t;

  // DISPATCH
  // Outcome of one lookup, sent from the S3 register to its tracker entry at E4.
  typedef struct packed {
    logic [5:0]  index;
    logic [2:0]  core;
    logic        install;          // install write made, nothing else changes
    logic        hold_off;         // the lookup waits for the blocker
    logic        ready;            // the blocker freed after the S1 search
    logic [5:0]  blocker;
    logic        miss_wait;        // waits for a way of its set
    logic        tail;             // joins its set's waiters as the last one
    logic        tail_clear;
    logic [5:0]  tail_clear_index;
    logic        claim;
    logic [1:0]  way;
    logic [5:0]  snoop;
    logic        downgrade;
    logic [14:0] snoop_tag;
    logic        l2;
    logic        l2_hold;
    logic        grant;
    logic        grant_final;
    logic [1:0]  grant_code;
    logic        evict;
  } dispatch_t;

  // HAMMING POSITIONS
  // Position of each data bit in the Hamming numbering, from tag bit 0 upward.
  localparam int DATA_POSITION [24] = '{
    3, 5, 6, 7, 9, 10, 11, 12, 13, 14, 15, 17,
    18, 19, 20, 21, 22, 23, 24, 25, 26, 27, 28, 29
  };

endpackage
