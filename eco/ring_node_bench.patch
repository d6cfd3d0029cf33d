--- a/tb/barbtail_bench_pkg.sv
+++ b/tb/barbtail_bench_pkg.sv
@@ -16,7 +16,7 @@
   int unsigned slice_strap = 0;
 
   function automatic logic [7:0] ring_node();
-    return {7'h10, slice_strap[0]};
+    return {7'h18, slice_strap[0]};
   endfunction
 
   // OPCODES AND GRANTS
--- a/tb/barbtail_dir_tb.sv
+++ b/tb/barbtail_dir_tb.sv
@@ -1662,12 +1662,92 @@
     end_of_run();
   endtask
 
+  // FOREIGN NODES
+  // Nodes 8'h20 and 8'h21 belong to another block on the ring. Each command byte is sent to both,
+  // and every frame must pass unchanged and leave the slice's own registers as programmed.
+  task automatic foreign_frames();
+    int value;
+    int frames_before;
+    int issued_before [CORES];
+    int foreign_table [12] = '{2, 0, 5, 1, 3, 7, 2, 0, 5, 1, 3, 6};
+    int saved_slot [12];
+    int saved_enable;
+    int unsigned line = line_at(0, 350, 3);
+
+    // own node programmed, core 4 disabled
+    foreach (foreign_table[slot]) ring_write(slot, foreign_table[slot]);
+    ring_write(REG_ENABLE, 8'h2F);
+    ring_settle();
+    saved_slot = ring_slot;
+    saved_enable = ring_enable;
+    frames_before = ring_frames;
+
+    // every command at both foreign nodes
+    // A write's data always differs from the programmed value and an INJECT write always arms,
+    // so that a foreign write that took effect shows.
+    for (int node = 8'h20; node <= 8'h21; node++) begin
+      for (int command = 0; command < 256; command++) begin
+        int index = command & 8'h7F;
+        logic [7:0] data = 8'(rng.next());
+        if (command >= 8'h80 && index < 12) data[2:0] = 3'(saved_slot[index] ^ rng.range(1, 7));
+        if (command >= 8'h80 && index == REG_ENABLE) data[5:0] = 6'(saved_enable ^ rng.range(1, 63));
+        if (command >= 8'h80 && index == REG_INJECT) data[7:6] = 2'(rng.range(1, 2));
+        ring_send(8'(node), 8'(command), data, command % 4 == 3 ? rng.range(1, 4) : 0);
+      end
+    end
+
+    // bench decode left alone
+    if (ring_frames != frames_before)
+      report.fail($sformatf("foreign frames: the bench took %0d of them as its own", ring_frames - frames_before));
+    if (ring_slot != saved_slot || ring_enable != saved_enable)
+      report.fail("foreign frames: the bench's register copy changed");
+
+    // registers read back at the own node
+    for (int slot = 0; slot < 12; slot++) begin
+      ring_read(REG_SLOT0 + slot, value);
+      if (value != saved_slot[slot])
+        report.fail($sformatf("foreign frames: SLOT%0d reads %0d, written %0d", slot, value, saved_slot[slot]));
+    end
+    ring_read(REG_ENABLE, value);
+    if (value != saved_enable)
+      report.fail($sformatf("foreign frames: ENABLE reads 0x%02h, written 0x%02h", value, saved_enable));
+
+    // no injection armed
+    send_wait(0, line, OP_READ_SHARED);
+    cycles(10);
+    send_wait(1, line, OP_READ_UNIQUE);
+    read_counters_exact();
+
+    // core 4 still disabled under traffic
+    foreach (issued_before[c]) issued_before[c] = issue_count[c];
+    set_traffic(1, 16, 0);
+    cycles(300);
+    for (int c = 0; c < CORES; c++)
+      expect_issue(c, issued_before[c], saved_enable[c], "after the foreign frames");
+    ring_write(REG_ENABLE, 8'h3F);
+    ring_settle();
+    issued_before[4] = issue_count[4];
+    cycles(100);
+    expect_issue(4, issued_before[4], 1, "ENABLE bit 4 set again");
+    stop_traffic();
+    wait_quiet();
+    for (int slot = 0; slot < 12; slot++) ring_write(slot, slot % 6);
+    ring_settle();
+  endtask
+
+  task automatic test_foreign();
+    foreign_frames();
+    end_of_run();
+  endtask
+
   // RING
+  // The foreign frames run first, so that the sign-off run covers them.
   task automatic test_ring();
     int value;
     int issued_before;
     int ring_test_table [12] = '{1, 6, 2, 7, 4, 6, 5, 3, 1, 7, 2, 0};
 
+    foreign_frames();
     for (int index = 0; index < 20; index++) ring_read(index, value);
     ring_read(8'h7F, value);
     for (int index = 0; index < 12; index++) ring_write(index, 8'hF8 | ((index + 3) % 8));
@@ -2570,6 +2650,15 @@
 
   initial begin
     while (!tests_started) @(posedge clk);
+    if (test_name == "foreign") begin
+      wait_ready();
+      test_foreign();
+      finish_run();
+    end
+  end
+
+  initial begin
+    while (!tests_started) @(posedge clk);
     if (test_name == "replays") begin
       wait_ready();
       test_replays();
@@ -2622,6 +2711,8 @@
       "review": return 18000;
       "misstime": return 16000;
       "latency": return 6000;
+      "ring": return 34000;
+      "foreign": return 27000;
       default: return 12000;
     endcase
   endfunction
@@ -2636,8 +2727,9 @@
     finish_run();
   end
 
-  string known_tests [13] = '{"workload", "stress", "idle", "latency", "resets", "backpressure",
-                              "review", "misstime", "ring", "ecc", "testmode", "replays", "oneside"};
+  string known_tests [14] = '{"workload", "stress", "idle", "latency", "resets", "backpressure",
+                              "review", "misstime", "ring", "ecc", "testmode", "replays", "oneside",
+                              "foreign"};
 
   function automatic bit known_test();
     foreach (known_tests[i]) if (known_tests[i] == test_name) return 1;
