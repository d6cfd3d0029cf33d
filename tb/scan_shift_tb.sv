// Shifts a pseudo-random pattern through every scan chain of the stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;              // scan shift at 25 MHz

  // CLOCK AND TEST PORTS
  logic clk = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  always #(PERIOD_NS / 2) clk = ~clk;

  // The ring clock stays low because the clock mux takes the ring domain onto clk in test mode.
  barbtail_dir dut (
    .clk(clk), .rst_n(1'b1), .ring_clk(1'b0), .ring_rst_n(1'b1),
    .test_mode(1'b1), .slice_id(1'b0), .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .core0_req_valid(1'b0), .core0_req_data(40'd0), .core0_snp_ready(1'b0), .core0_ack_valid(1'b0), .core0_ack_id(6'd0),
    .core1_req_valid(1'b0), .core1_req_data(40'd0), .core1_snp_ready(1'b0), .core1_ack_valid(1'b0), .core1_ack_id(6'd0),
    .core2_req_valid(1'b0), .core2_req_data(40'd0), .core2_snp_ready(1'b0), .core2_ack_valid(1'b0), .core2_ack_id(6'd0),
    .core3_req_valid(1'b0), .core3_req_data(40'd0), .core3_snp_ready(1'b0), .core3_ack_valid(1'b0), .core3_ack_id(6'd0),
    .core4_req_valid(1'b0), .core4_req_data(40'd0), .core4_snp_ready(1'b0), .core4_ack_valid(1'b0), .core4_ack_id(6'd0),
    .core5_req_valid(1'b0), .core5_req_data(40'd0), .core5_snp_ready(1'b0), .core5_ack_valid(1'b0), .core5_ack_id(6'd0),
    .l2_req_ready(1'b0), .ring_in_valid(1'b0), .ring_in_data(8'd0),
    .core0_req_credit(), .core0_snp_valid(), .core0_snp_data(), .core0_cpl_valid(), .core0_cpl_data(),
    .core1_req_credit(), .core1_snp_valid(), .core1_snp_data(), .core1_cpl_valid(), .core1_cpl_data(),
    .core2_req_credit(), .core2_snp_valid(), .core2_snp_data(), .core2_cpl_valid(), .core2_cpl_data(),
    .core3_req_credit(), .core3_snp_valid(), .core3_snp_data(), .core3_cpl_valid(), .core3_cpl_data(),
    .core4_req_credit(), .core4_snp_valid(), .core4_snp_data(), .core4_cpl_valid(), .core4_cpl_data(),
    .core5_req_credit(), .core5_snp_valid(), .core5_snp_data(), .core5_cpl_valid(), .core5_cpl_data(),
    .l2_req_valid(), .l2_req_data(), .ring_out_valid(), .ring_out_data()
  );

  // SETTINGS
  int length [CHAINS];
  int longest;
  int cycles;
  int seed;
  int failures;

  initial begin
    int chains;
    failures = 0;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $display("SCAN SHIFT FAIL: +chains=%0d is missing or not %0d", chains, CHAINS);
      $error("scan shift: no chain count");
      $finish;
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("SCAN SHIFT FAIL: no +chain_length%0d", chain);
        $error("scan shift: no chain length");
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    // The first longest cycles flush the unknown start state, and the two chain lengths that
    // follow carry pattern bits that are checked.
    cycles = 3 * longest;
  end

  // PATTERN
  // Each chain takes its bits from its own 32-bit xorshift generator.
  logic [31:0] state [CHAINS];
  logic [CHAINS-1:0] sent [];
  logic [CHAINS-1:0] seen [];

  function automatic logic [31:0] next_state(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // SHIFT
  // A bit driven before rising edge t is in the first flop after edge t and reaches scan_out
  // after edge t + length - 1, so the output sampled after edge t is sent[t - length + 1].
  int edge_count = 0;

  initial begin
    #1;
    sent = new[cycles + 1];
    seen = new[cycles + 1];
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = next_state(32'h9E37_79B9 ^ (seed * 32'h0101_0101) ^ (chain + 1) * 32'h85EB_CA6B);
      if (state[chain] == 0) state[chain] = 32'h1;
    end

    @(negedge clk);
    while (edge_count < cycles) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        scan_in[chain] = state[chain][0];
      end
      sent[edge_count + 1] = scan_in;
      @(posedge clk);
      edge_count++;
      @(negedge clk);
      seen[edge_count] = scan_out;
    end
    judge();
    $finish;
  end

  // CHECK
  function automatic int differences(int chain, int delay, bit invert);
    int count = 0;
    for (int t = delay; t <= cycles; t++) begin
      if (seen[t][chain] !== (sent[t - delay + 1][chain] ^ invert)) count++;
    end
    return count;
  endfunction

  task automatic judge();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unknown = 0;
      int first_known = 0;
      int wrong = differences(chain, length[chain], 1'b0);
      bit bad = wrong != 0;
      for (int t = 1; t <= cycles; t++) begin
        if (!$isunknown(seen[t][chain])) begin
          if (first_known == 0) first_known = t;
        end else if (t >= length[chain]) begin
          unknown++;
        end
      end

      // Every flop starts unknown, so the output turns known exactly when the first bit arrives.
      if (first_known != length[chain]) begin
        bad = 1'b1;
        $display("chain %0d: output known after edge %0d, expected after edge %0d", chain, first_known, length[chain]);
      end
      if (unknown > 0)
        $display("chain %0d: %0d output bits are unknown after the chain was flushed", chain, unknown);
      if (wrong == 0) begin
        $display("chain %0d: length %0d, %0d bits returned exactly", chain, length[chain], cycles - length[chain] + 1);
      end else if (differences(chain, length[chain], 1'b1) == 0) begin
        $display("chain %0d: returns the pattern inverted", chain);
      end else begin
        int found = 0;
        for (int delay = 1; delay <= 2 * longest && found == 0; delay++) begin
          if (differences(chain, delay, 1'b0) == 0) found = delay;
        end
        if (found != 0)
          $display("chain %0d: returns the pattern after %0d cycles, expected %0d", chain, found, length[chain]);
        else
          $display("chain %0d: %0d of %0d bits differ at length %0d, and no other length fits", chain,
                   wrong, cycles - length[chain] + 1, length[chain]);
      end
      if (bad) failures++;
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles, seed %0d", CHAINS, cycles, seed);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
      $error("scan shift failed");
    end
  endtask

endmodule
