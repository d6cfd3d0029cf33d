`timescale 1ns/1ps

module barbtail_gate_checker #(
  parameter int CORES = 6,
  parameter int NORTH = 3,
  parameter int CREDITS = 8,
  parameter int SLOT_DISTANCE = 6
) (
  input logic             clk,
  input logic             rst_n,
  input logic [CORES-1:0] req_valid,
  input logic [CORES-1:0] req_credit,
  input logic [CORES-1:0] snp_valid,
  input logic [CORES-1:0] snp_ready,
  input logic [CORES-1:0] ack_valid,
  input logic [CORES-1:0] cpl_valid,
  input logic             l2_req_valid,
  input logic             north_enable,
  input logic             south_enable,
  input logic             tracker_enable,
  input logic             pipe_enable
);

  // SETTLE TIMES
  // Once the ports are quiet, an evicting entry may still wait up to SLOT_DISTANCE - 1 cycles for
  // its install write, which reaches the write stage four cycles after issue, and the entry frees
  // in the cycle after. Two more cycles cover the acknowledge seen in the previous cycle and the
  // enables that follow registered state.
  localparam int IDLE_SETTLE = SLOT_DISTANCE + 7;
  localparam int SIDE_SETTLE = 2;                // acknowledge of the previous cycle, last credit
  localparam int REPORT_LIMIT = 12;

  // PORT COUNTS SINCE RESET
  bit started;
  int accepted [CORES];
  int granted [CORES];
  int credits [CORES];
  int snoops [CORES];
  int acks [CORES];
  bit side_used [2];
  int idle_run;
  int side_run [2];

  // RESULTS
  int idle_checked = 0;
  int side_checked [2] = '{0, 0};
  int failures = 0;

  function automatic int side_of(int core);
    return core < NORTH ? 0 : 1;
  endfunction

  function automatic void fail(string gate, string condition);
    failures++;
    if (failures <= REPORT_LIMIT)
      $display("GATE FAIL %0d ns: %s gate enable high %s", $time, gate, condition);
  endfunction

  always @(posedge clk) begin : check
    bit quiet;
    bit side_quiet [2];

    if (!rst_n) begin
      started = 0;
      foreach (accepted[c]) begin
        accepted[c] = 0;
        granted[c] = 0;
        credits[c] = 0;
        snoops[c] = 0;
        acks[c] = 0;
      end
      side_used = '{0, 0};
      idle_run = 0;
      side_run = '{0, 0};
    end else begin
      if (req_credit != '0) started = 1;

      // counts, this cycle's transfers included
      for (int c = 0; c < CORES; c++) begin
        if (started && req_valid[c]) begin
          accepted[c]++;
          side_used[side_of(c)] = 1;
        end
        if (cpl_valid[c]) granted[c]++;
        if (req_credit[c]) credits[c]++;
        if (snp_valid[c] && snp_ready[c]) snoops[c]++;
        if (ack_valid[c]) acks[c]++;
      end

      // Idle: every transaction granted, every acknowledge in, no credit owed, nothing at a port.
      quiet = started && !l2_req_valid;
      side_quiet = '{started, started};
      for (int c = 0; c < CORES; c++) begin
        bit busy;
        busy = req_valid[c] || req_credit[c] || snp_valid[c] || ack_valid[c] || cpl_valid[c]
               || credits[c] != CREDITS + accepted[c];
        if (busy || granted[c] != accepted[c] || acks[c] != snoops[c]) quiet = 0;
        if (busy) side_quiet[side_of(c)] = 0;
      end
      idle_run = quiet ? idle_run + 1 : 0;

      if (idle_run > IDLE_SETTLE) begin
        idle_checked++;
        if (north_enable) fail("north", $sformatf("%0d cycles into an idle stretch", idle_run));
        if (south_enable) fail("south", $sformatf("%0d cycles into an idle stretch", idle_run));
        if (tracker_enable) fail("tracker", $sformatf("%0d cycles into an idle stretch", idle_run));
        if (pipe_enable) fail("pipeline", $sformatf("%0d cycles into an idle stretch", idle_run));
      end

      // One-sided traffic: the cores of a side have sent nothing since reset, so they hold no
      // line and can be neither snooped nor granted.
      for (int side = 0; side < 2; side++) begin
        side_run[side] = side_quiet[side] && !side_used[side] ? side_run[side] + 1 : 0;
        if (side_run[side] > SIDE_SETTLE) begin
          side_checked[side]++;
          if (side == 0 && north_enable)
            fail("north", $sformatf("while cores 0 to 2 have sent nothing since reset (%0d cycles)", side_run[side]));
          if (side == 1 && south_enable)
            fail("south", $sformatf("while cores 3 to 5 have sent nothing since reset (%0d cycles)", side_run[side]));
        end
      end
    end
  end

  final
    $display("GATE CHECK idle %0d north %0d south %0d failures %0d", idle_checked, side_checked[0],
             side_checked[1], failures);

endmodule
