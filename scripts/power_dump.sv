`timescale 1ns/1ps

// Runs the top-level testbench unchanged and dumps the activity of one window.
module barbtail_power_dump;

  barbtail_dir_tb bench ();

  // The bench prints its window edges in whole nanoseconds, so the dump starts at the first core
  // clock edge from the given start and stops at the first edge from the given end. The simulator
  // keeps writing after $dumpoff, so the run ends there instead.
  initial begin
    real from_ns;
    real to_ns;
    string file;
    if ($value$plusargs("dump_from_ns=%f", from_ns) && $value$plusargs("dump_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("dump_file=%s", file)) file = "activity.vcd";
      #(from_ns);
      @(posedge bench.clk);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      $display("DUMP from_ns %0.3f", $realtime);
      while ($realtime < to_ns) @(posedge bench.clk);
      #0.001;
      $display("DUMP to_ns %0.3f", $realtime);
      $finish;
    end
  end

endmodule
