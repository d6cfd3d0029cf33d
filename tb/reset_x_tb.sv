// Resets the netlist from an unknown state and checks that no control output stays unknown.
`timescale 1ns/1ps

module reset_x_tb;

  localparam int CORES = 6;
  localparam real CLK_PERIOD_NS = 12.82;
  localparam real RING_PERIOD_NS = 50.0;
  localparam int RESET_CYCLES = 2;               // minimum rst_n length, clk cycles
  localparam int RING_RESET_CYCLES = 2;          // minimum ring_rst_n length, ring_clk cycles
  localparam int CHECK_CYCLES = 1200;            // after both resets end: initialisation and credits
  localparam int CREDITS = 8;

  // CONTROL OUTPUTS
  // | output           | role                                   |
  // | coreN_req_credit | credit return, one pulse per credit    |
  // | coreN_snp_valid  | valid of the snoop valid/ready channel |
  // | coreN_cpl_valid  | valid of the completion (grant)        |
  // | l2_req_valid     | valid of the L2 valid/ready channel    |
  // | ring_out_valid   | valid of the register ring             |
  // The data outputs (snp_data, cpl_data, l2_req_data, ring_out_data) may be unknown while their
  // valid is low. scan_out carries the last flop of each chain and has no meaning in function.
  localparam int CONTROLS = 3 * CORES + 2;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  int seed;
  real ring_phase_ns;
  logic slice_id;                                // strap, odd seeds run as slice 1

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    slice_id = seed % 2;
    ring_phase_ns = ((seed * 7919) % 4900 + 50) / 100.0;
    forever #(CLK_PERIOD_NS / 2) clk = ~clk;
  end

  initial begin
    #1;
    #(ring_phase_ns);
    forever #(RING_PERIOD_NS / 2) ring_clk = ~ring_clk;
  end

  // PORTS
  // Idle inputs: no request, acknowledge or ring frame, and both receivers ready.
  wire [CORES-1:0] req_credit;
  wire [CORES-1:0] snp_valid;
  wire [CORES-1:0] cpl_valid;
  wire [31:0] snp_data [CORES];
  wire [11:0] cpl_data [CORES];
  wire l2_req_valid;
  wire [39:0] l2_req_data;
  wire ring_out_valid;
  wire [7:0] ring_out_data;
  wire [7:0] scan_out;

  barbtail_dir dut (
    .clk(clk), .rst_n(rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .test_mode(1'b0), .slice_id(slice_id), .scan_en(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .core0_req_valid(1'b0), .core0_req_data(40'd0), .core0_snp_ready(1'b1), .core0_ack_valid(1'b0), .core0_ack_id(6'd0),
    .core1_req_valid(1'b0), .core1_req_data(40'd0), .core1_snp_ready(1'b1), .core1_ack_valid(1'b0), .core1_ack_id(6'd0),
    .core2_req_valid(1'b0), .core2_req_data(40'd0), .core2_snp_ready(1'b1), .core2_ack_valid(1'b0), .core2_ack_id(6'd0),
    .core3_req_valid(1'b0), .core3_req_data(40'd0), .core3_snp_ready(1'b1), .core3_ack_valid(1'b0), .core3_ack_id(6'd0),
    .core4_req_valid(1'b0), .core4_req_data(40'd0), .core4_snp_ready(1'b1), .core4_ack_valid(1'b0), .core4_ack_id(6'd0),
    .core5_req_valid(1'b0), .core5_req_data(40'd0), .core5_snp_ready(1'b1), .core5_ack_valid(1'b0), .core5_ack_id(6'd0),
    .core0_req_credit(req_credit[0]), .core0_snp_valid(snp_valid[0]), .core0_snp_data(snp_data[0]),
    .core0_cpl_valid(cpl_valid[0]), .core0_cpl_data(cpl_data[0]),
    .core1_req_credit(req_credit[1]), .core1_snp_valid(snp_valid[1]), .core1_snp_data(snp_data[1]),
    .core1_cpl_valid(cpl_valid[1]), .core1_cpl_data(cpl_data[1]),
    .core2_req_credit(req_credit[2]), .core2_snp_valid(snp_valid[2]), .core2_snp_data(snp_data[2]),
    .core2_cpl_valid(cpl_valid[2]), .core2_cpl_data(cpl_data[2]),
    .core3_req_credit(req_credit[3]), .core3_snp_valid(snp_valid[3]), .core3_snp_data(snp_data[3]),
    .core3_cpl_valid(cpl_valid[3]), .core3_cpl_data(cpl_data[3]),
    .core4_req_credit(req_credit[4]), .core4_snp_valid(snp_valid[4]), .core4_snp_data(snp_data[4]),
    .core4_cpl_valid(cpl_valid[4]), .core4_cpl_data(cpl_data[4]),
    .core5_req_credit(req_credit[5]), .core5_snp_valid(snp_valid[5]), .core5_snp_data(snp_data[5]),
    .core5_cpl_valid(cpl_valid[5]), .core5_cpl_data(cpl_data[5]),
    .l2_req_valid(l2_req_valid), .l2_req_data(l2_req_data), .l2_req_ready(1'b1),
    .ring_in_valid(1'b0), .ring_in_data(8'd0), .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data)
  );

  wire [CONTROLS-1:0] controls = {ring_out_valid, l2_req_valid, cpl_valid, snp_valid, req_credit};

  function automatic string control_name(int index);
    if (index < CORES) return $sformatf("core%0d_req_credit", index);
    if (index < 2 * CORES) return $sformatf("core%0d_snp_valid", index - CORES);
    if (index < 3 * CORES) return $sformatf("core%0d_cpl_valid", index - 2 * CORES);
    if (index == 3 * CORES) return "l2_req_valid";
    return "ring_out_valid";
  endfunction

  // CHECKS
  bit checking = 1'b0;
  int core_cycle = 0;
  int unknowns = 0;
  int data_unknowns = 0;
  bit [CONTROLS-1:0] reported = '0;
  int credits [CORES];
  int first_credit_cycle = -1;

  task automatic check_controls(string where);
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        unknowns++;
        if (!reported[index])
          $display("%s is %b at %0.2f ns, %s", control_name(index), controls[index], $realtime, where);
        reported[index] = 1'b1;
      end
    end
    for (int core = 0; core < CORES; core++) begin
      if (snp_valid[core] === 1'b1 && $isunknown(snp_data[core])) begin
        data_unknowns++;
        $display("core%0d_snp_data is %h while its valid is high, %s", core, snp_data[core], where);
      end
      if (cpl_valid[core] === 1'b1 && $isunknown(cpl_data[core])) begin
        data_unknowns++;
        $display("core%0d_cpl_data is %h while its valid is high, %s", core, cpl_data[core], where);
      end
    end
    if (l2_req_valid === 1'b1 && $isunknown(l2_req_data)) begin
      data_unknowns++;
      $display("l2_req_data is %h while its valid is high, %s", l2_req_data, where);
    end
    if (ring_out_valid === 1'b1 && $isunknown(ring_out_data)) begin
      data_unknowns++;
      $display("ring_out_data is %h while its valid is high, %s", ring_out_data, where);
    end
  endtask

  always @(negedge clk) begin
    if (checking) begin
      core_cycle++;
      check_controls($sformatf("clk cycle %0d after rst_n rose", core_cycle));
      for (int core = 0; core < CORES; core++) begin
        if (req_credit[core] === 1'b1) begin
          credits[core]++;
          if (first_credit_cycle < 0) first_credit_cycle = core_cycle;
        end
      end
    end
  end

  always @(negedge ring_clk) begin
    if (checking) check_controls("at a ring_clk fall");
  end

  // RESET SEQUENCE
  // Both resets start released, so that every register, the reset synchronizers included, starts
  // unknown. They then fall together between clock edges and each rises after exactly its own
  // minimum length, so that each is low across that many rising edges of its clock.
  initial begin
    real offset_ns;
    foreach (credits[core]) credits[core] = 0;
    #1;
    offset_ns = ((seed * 104729) % 900 + 50) / 100.0;
    repeat (3 + seed % 5) @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #(RESET_CYCLES * CLK_PERIOD_NS);
        check_controls("at the end of the core reset");
        checking = 1'b1;
        rst_n = 1'b1;
      end
      begin
        #(RING_RESET_CYCLES * RING_PERIOD_NS);
        check_controls("at the end of the ring reset");
        ring_rst_n = 1'b1;
      end
    join
    repeat (CHECK_CYCLES) @(posedge clk);
    @(negedge clk);
    judge();
    $finish;
  end

  // VERDICT
  task automatic judge();
    int wrong_credits = 0;
    for (int core = 0; core < CORES; core++) begin
      if (credits[core] != CREDITS) begin
        wrong_credits++;
        $display("core %0d received %0d credits, expected %0d", core, credits[core], CREDITS);
      end
    end
    $display("checked %0d control outputs in %0d clk cycles, first credit in cycle %0d, seed %0d",
             CONTROLS, core_cycle, first_credit_cycle, seed);
    if (unknowns == 0 && data_unknowns == 0 && wrong_credits == 0) begin
      $display("RESET X PASS");
    end else begin
      $display("RESET X FAIL: %0d unknown control samples on %0d outputs, %0d unknown data samples, %0d cores with wrong credits",
               unknowns, $countones(reported), data_unknowns, wrong_credits);
      $error("reset x failed");
    end
  endtask

endmodule
