--- a/tb/tmu_tb_bench.svh
+++ b/tb/tmu_tb_bench.svh
@@ -297,6 +297,8 @@
   longint double_fetch_groups = 0;
   longint misses_seen = 0;
   longint first_cycle_requests = 0;
+  longint fill_ready_low_cycles = 0;
+  longint fill_held_cycles = 0;
   longint last_fill_return_edge = -1000;
 
   // Measurement window
@@ -315,6 +317,8 @@
   longint mark_latency_checks [int];
   longint mark_edges [int];
   longint mark_misses [int];
+  longint mark_fill_ready_low [int];
+  longint mark_fill_held [int];
 
   // Case file expectations
   bit case_mode = 1'b0;
@@ -373,6 +377,7 @@
       "latency": run_latency();
       "random": run_random();
       "case": run_case();
+      "fill_burst": run_fill_burst();
       default: return 1'b0;
     endcase
     return 1'b1;
@@ -943,6 +948,8 @@
         mark_latency_checks[c.value] = latency_checks;
         mark_edges[c.value] = e;
         mark_misses[c.value] = misses_seen;
+        mark_fill_ready_low[c.value] = fill_ready_low_cycles;
+        mark_fill_held[c.value] = fill_held_cycles;
         void'(commands.pop_front());
       end else if (c.kind == CMD_IDLE) begin
         idle_countdown = c.value;
@@ -1083,6 +1090,7 @@
     if (!eco_revision && !fill_rsp_ready) begin
       fail("fill_rsp_ready low outside reset");
     end
+    if (!fill_rsp_ready) fill_ready_low_cycles++;
 
     // Drive the inputs for edge e
     drive_request(e);
@@ -1098,6 +1106,7 @@
     fill_rsp_valid = fill_presenting;
     fill_rsp_data = fill_presenting ? fill_presented_data : env_bits512();
     fill_rsp_transfer = fill_presenting && fill_rsp_ready;
+    if (fill_presenting && !fill_rsp_ready) fill_held_cycles++;
 
     color_req_ready = final_phase || env_percent(knob[KNOB_COLOR_REQ_READY]);
     color_transfer = color_req_valid && color_req_ready;
@@ -2368,6 +2377,73 @@
     gen_drain();
   endfunction
 
+  // Fill returns back to back while queued groups read the banks
+  function void run_fill_burst();
+    int y;
+    gen_latencies(10, 10, TRACKER_DEPTH, TRACKER_DEPTH);
+    gen_knobs(100, 100, 100, 0);
+    setup_standard_descriptors();
+    gen_drain();
+
+    // A miss on P with one to four hits behind it, then misses on X, Y and Z in other sets,
+    // which fill the wait queue at most. P returns late and X, Y and Z right behind it, so X
+    // and Y fill the staging while P's groups read, and Z waits.
+    for (int round = 0; round < 4; round++) begin
+      gen_mark(20 + round);
+      y = 4 * round;
+      for (int t = 0; t < 4; t++) begin
+        void'(gen_claim(0, 4 + 4 * t + 64 * (t / 3), y, 6, 1'b1));
+        gen_ensure_line(0, 4 + 4 * t + 64 * (t / 3), y, 6, STYLE_RANDOM);
+        line_latency[longint'(gen_line_address(0, 4 + 4 * t + 64 * (t / 3), y, 6))] = (t == 0) ? 40 : 1;
+      end
+      gen_group(0, 4, y, 6);
+      for (int i = 0; i <= round; i++) gen_group(0, 5 + i % 3, y + i, 6);
+      for (int t = 1; t < 4; t++) gen_group(0, 4 + 4 * t + 64 * (t / 3), y, 6);
+      gen_drain();
+    end
+    gen_mark(24);
+
+    // A miss on C with four hits behind it, then misses on A and B. A returns right after C
+    // and waits in staging while C's groups read. B returns four edges after A, when the
+    // wait bound has granted A's write, so B finds room.
+    for (int round = 0; round < 2; round++) begin
+      y = 4 * (4 + round);
+      for (int t = 0; t < 3; t++) begin
+        void'(gen_claim(0, 20 + 4 * t, y, 6, 1'b1));
+        gen_ensure_line(0, 20 + 4 * t, y, 6, STYLE_RANDOM);
+        line_latency[longint'(gen_line_address(0, 20 + 4 * t, y, 6))] = (t == 0) ? 40 : 1;
+      end
+      line_gap[longint'(gen_line_address(0, 28, y, 6))] = 4;
+      gen_group(0, 20, y, 6);
+      for (int i = 0; i < 4; i++) gen_group(0, 21 + i % 3, y + i, 6);
+      gen_group(0, 24, y, 6);
+      gen_group(0, 28, y, 6);
+      gen_drain();
+    end
+    gen_mark(25);
+  endfunction
+
+  function void report_fill_burst();
+    longint held;
+    longint low;
+    if (!mark_fill_held.exists(24) || !mark_fill_ready_low.exists(25)) begin
+      fail("the fill burst phases did not finish");
+      return;
+    end
+    for (int round = 0; round < 4; round++) begin
+      held = mark_fill_held[21 + round] - mark_fill_held[20 + round];
+      $display("burst %0d: a fill return held by fill_rsp_ready for %0d cycles", round, held);
+      if (eco_revision && held == 0) begin
+        fail($sformatf("burst %0d: staging filled while groups read, and fill_rsp_ready held no return", round));
+      end
+    end
+    low = mark_fill_ready_low[25] - mark_fill_ready_low[24];
+    $display("wait bound: fill_rsp_ready low for %0d cycles", low);
+    if (eco_revision && low != 0) begin
+      fail($sformatf("fill_rsp_ready fell for %0d cycles after a line's fourth cycle in staging", low));
+    end
+  endfunction
+
   function void run_case();
     int requests;
     int lines;
@@ -2427,6 +2503,7 @@
       end
     end
     if (samples_checked == 0) fail("no sample beat was checked");
+    if (test_name == "fill_burst") report_fill_burst();
     if (test_name == "reset" && first_cycle_requests < 2) begin
       fail($sformatf("only %0d requests transferred in the first cycle after a reset", first_cycle_requests));
     end
