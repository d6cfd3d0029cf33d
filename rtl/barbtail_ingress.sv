// Request queue and credit return for one core.
module barbtail_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        open,
  input  logic        credit_init,
  input  logic        req_valid,
  input  logic [39:0] req_data,
  output logic        req_credit,
  output logic        head_valid,
  output logic [39:0] head_data,
  input  logic        pop,
  output logic        overflow,
  output logic        active
);

  localparam int DEPTH = 8;

  logic [39:0]      entry [DEPTH];
  logic [DEPTH-1:0] entry_clk;
  logic [2:0]       write_ptr;
  logic [DEPTH-1:0] read_slot;  // one-hot read pointer
  logic [3:0]       count;      // 0 to 8
  logic [3:0]       owed;       // credits not yet returned
  logic             arrive;
  logic             full;
  logic             push;
  logic             credit_due;

  // ACCEPT
  // The first credit leaves in the cycle after credit_init, so a request in
  // the credit_init cycle comes from a core that holds none and is ignored
  // like the ones before it.
  assign arrive = open & ~credit_init & req_valid;
  assign full = count[3];
  assign push = arrive & ~full;

  // ENTRIES
  // Each entry has its own gate, so a push clocks only the entry it writes.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    barbtail_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_ptr == i),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[i])
    );

    logic [39:0] word;

    always_ff @(posedge entry_clk[i])
      word <= req_data;

    assign entry[i] = word;
  end

  // HEAD
  // The read pointer is kept one-hot, so that the head word is selected straight from registers
  // without a decoder. The head feeds the pick and the tracker allocation, the longest paths of
  // the block.
  assign head_valid = count != 4'd0;

  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++)
      head_data |= {40{read_slot[i]}} & entry[i];
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      write_ptr <= 3'd0;
      read_slot <= DEPTH'(1);
      count <= 4'd0;
    end else begin
      if (push)
        write_ptr <= write_ptr + 3'd1;
      if (pop)
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      count <= count + {3'd0, push} - {3'd0, pop};
    end

  // POINTER CHECK
  // Registers start from random values with the reset released, so the check waits for the first
  // fall of the reset.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;

  always @(negedge rst_n)
    reset_seen <= 1'b1;

  read_slot_one_hot: assert property (
    @(posedge clk) disable iff (!rst_n || !reset_seen) $onehot(read_slot)
  ) else $error("ingress read_slot %b is not one-hot", read_slot);
`endif

  // CREDITS
  // A credit that falls due is registered at once, so the first of the eight
  // appears in the cycle after credit_init.
  assign credit_due = credit_init | pop | owed != 4'd0;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      owed <= 4'd0;
      req_credit <= 1'b0;
    end else begin
      owed <= owed + (credit_init ? 4'd8 : 4'd0) + {3'd0, pop} - {3'd0, credit_due};
      req_credit <= credit_due;
    end

  // OVERFLOW
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      overflow <= 1'b0;
    else
      overflow <= arrive & full;

  // CLOCK REQUEST
  // head_valid stands in for pop, to keep the pick logic off the path to the
  // unit clock gate. Credits still owed need no term, because a nonzero count
  // always comes with req_credit set.
  assign active = arrive | head_valid | credit_init | req_credit | overflow;

endmodule
