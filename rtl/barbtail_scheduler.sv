// Slot scheduler: picks one replay or queue head per cycle.
module barbtail_scheduler
  import barbtail_pkg::*;
#(
  parameter int ENTRIES = 32,
  parameter int INDEX_WIDTH = $clog2(ENTRIES)
) (
  input  logic                               clk,             // root clock
  input  logic                               slice_id,        // line bit 0 served here
  input  logic                               order_clk,       // tracker unit clock
  input  logic                               rst_n,
  input  logic                               running,         // initialisation done

  // PROGRAMMED REGISTERS
  input  logic [3*SLOTS-1:0]                 slot_table,
  input  logic [CORES-1:0]                   core_enable,

  // CANDIDATES
  input  logic [CORES-1:0]                   head_valid,
  input  logic [CORES-1:0][39:0]             head_data,
  input  logic [CORES-1:0]                   head_blocked,
  input  logic [CORES-1:0]                   may_take,
  input  logic [CORES-1:0]                   replay_valid,
  input  logic [CORES-1:0][INDEX_WIDTH-1:0]  replay_index,

  // ISSUE
  output logic                               issue,
  output logic                               issue_alloc,
  output logic                               issue_replay,
  output logic [INDEX_WIDTH-1:0]             issue_index,
  output logic [2:0]                         issue_core,
  output logic [25:0]                        alloc_line,
  output logic [9:0]                         alloc_tag,
  output logic [2:0]                         alloc_class,
  output logic [CORES-1:0]                   pop,

  output logic                               order_active
);

  logic [CORES-1:0]              waiting;
  logic [CORES-1:0][CORES-1:0]   waited_longer;   // [j][i]: head j started waiting before head i
  logic [CORES-1:0]              starting;
  logic [CORES-1:0][CORES-1:0]   same_line;
  logic [CORES-1:0]              able;
  logic [CORES-1:0]              order_blocked;
  logic [CORES-1:0]              eligible;
  logic [CORES-1:0]              candidate;

  logic [3:0]                    slot;
  logic [2:0]                    owner;
  logic                          owner_issues;
  logic [2:0]                    pass_last;
  logic                          pass_found;
  logic [2:0]                    pass_index;
  logic [2:0]                    winner;

  // SAME LINE AMONG HEADS
  always_comb begin
    for (int i = 0; i < CORES; i++) begin
      for (int j = 0; j < CORES; j++) begin
        same_line[i][j] = (i != j) & head_valid[i] & head_valid[j] & (head_data[i][39:14] == head_data[j][39:14]);
      end
    end
  end

  // WAITING ORDER
  // Heads for one line see the same tracker search, so only the order in which they started
  // waiting separates them.
  assign starting = head_blocked & ~waiting;

  // A waiter that cannot issue (its core disabled, or no entry it may take) gives way, so that it
  // never holds back the heads behind it.
  assign able = core_enable & may_take;

  always_comb begin
    for (int i = 0; i < CORES; i++) begin
      order_blocked[i] = 1'b0;
      for (int j = 0; j < CORES; j++) begin
        if (same_line[i][j] && waiting[j] && able[j] && (!waiting[i] || waited_longer[j][i])) begin
          order_blocked[i] = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= '0;
    end else begin
      waiting <= head_valid & ~pop & (waiting | head_blocked);
    end
  end

  always_ff @(posedge order_clk or negedge rst_n) begin
    if (!rst_n) begin
      waited_longer <= '0;
    end else begin
      for (int j = 0; j < CORES; j++) begin
        for (int i = 0; i < CORES; i++) begin
          if (starting[j]) begin
            waited_longer[j][i] <= 1'b0;
          end else if (starting[i]) begin
            waited_longer[j][i] <= waiting[j];
          end
        end
      end
    end
  end

  assign order_active = (|head_valid) | (|waiting);

  // CANDIDATES
  assign eligible = core_enable & head_valid & ~head_blocked & ~order_blocked & may_take;
  assign candidate = running ? (replay_valid | eligible) : '0;

  // SLOT OWNER
  always_comb begin
    owner = 3'd7;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 4'(s)) begin
        owner = slot_table[3*s +: 3];
      end
    end
  end

  always_comb begin
    owner_issues = 1'b0;
    for (int c = 0; c < CORES; c++) begin
      if (owner == 3'(c)) begin
        owner_issues = candidate[c];
      end
    end
  end

  // PASSED SLOT
  barbtail_rr_arbiter #(
    .WIDTH       (CORES),
    .INDEX_WIDTH (3)
  ) u_pass (
    .request (candidate),
    .last    (pass_last),
    .found   (pass_found),
    .grant   (),
    .index   (pass_index)
  );

  assign winner = owner_issues ? owner : pass_index;
  assign issue = owner_issues | pass_found;

  // REQUEST CLASS
  // Decoded for every head ahead of the pick, which is the tight path.
  logic [CORES-1:0][2:0] head_class;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      if (head_data[c][14] != slice_id) begin
        head_class[c] = CLASS_ERROR;
      end else begin
        case (head_data[c][13:10])
          OPCODE_READ_SHARED: head_class[c] = CLASS_READ_SHARED;
          OPCODE_READ_UNIQUE: head_class[c] = CLASS_READ_UNIQUE;
          OPCODE_UPGRADE: head_class[c] = CLASS_UPGRADE;
          OPCODE_CLEAN_EVICT: head_class[c] = CLASS_EVICT;
          OPCODE_DIRTY_EVICT: head_class[c] = CLASS_EVICT;
          default: head_class[c] = CLASS_ERROR;
        endcase
      end
    end
  end

  // ISSUE
  always_comb begin
    issue_replay = 1'b0;
    issue_index = '0;
    alloc_line = '0;
    alloc_tag = '0;
    alloc_class = '0;
    for (int c = 0; c < CORES; c++) begin
      if (winner == 3'(c)) begin
        issue_replay = issue & replay_valid[c];
        issue_index = replay_index[c];
        alloc_line = head_data[c][39:14];
        alloc_tag = head_data[c][9:0];
        alloc_class = head_class[c];
      end
    end
  end

  assign issue_alloc = issue & ~issue_replay;
  assign issue_core = winner;

  always_comb begin
    for (int c = 0; c < CORES; c++) begin
      pop[c] = issue_alloc & (winner == 3'(c));
    end
  end

  // SLOT POINTER
  // The pointer runs on the root clock so that it steps every cycle whatever the gates do.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot <= '0;
    end else if (running) begin
      slot <= (slot == 4'(SLOTS - 1)) ? 4'd0 : slot + 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_last <= 3'(CORES - 1);
    end else if (issue && !owner_issues) begin
      pass_last <= pass_index;
    end
  end

endmodule
