--- a/rtl/tmu_mask_cache.sv
+++ b/rtl/tmu_mask_cache.sv
@@ -138,6 +138,12 @@
     logic          fill_write_next;
     logic          fill_rsp_ready_q;
     logic          fill_rsp_ready_next;
+    logic [1:0]    staging_remaining;
+    logic [1:0]    fill_wait_q;
+    logic [1:0]    fill_wait_next;
+    logic          head_ready_next;
+    logic          l_valid_next;
+    logic          read_needed_next;
     logic          direct_grant;
     logic          queue_grant;
     logic          direct_read;
@@ -284,16 +290,33 @@
     assign head_banks = bank_select({head.group.py, head.group.px[1]}, head.group.samples);
     assign bank_enable = {8{fill_write_q}} | ({8{direct_read}} & direct_banks) | ({8{queue_read}} & head_banks);
     assign staging_count_next = staging_count_q + {1'b0, fill_transfer} - {1'b0, fill_write_q};
-    assign fill_write_next = staging_count_next != 2'd0;
-    assign fill_rsp_ready_next = 1'b1;
+
+    // Read demand in the next cycle
+    assign head_ready_next = queue_occupied_next[queue_head_next] & queue_ready_next[queue_head_next];
+    assign l_valid_next = take | (l_valid_q & ~l_advance);
+    assign read_needed_next = head_ready_next | (l_valid_next & (queue_count_next == 4'd0));
+
+    // Grant a write when staging is full, the oldest line has waited four
+    // cycles, or no read needs the banks. A return that arrives at this
+    // edge counts only from the next one.
+    assign staging_remaining = staging_count_q - {1'b0, fill_write_q};
+    assign fill_write_next = (staging_remaining == 2'd2) | ((staging_remaining == 2'd1) & ((fill_wait_q == 2'd3) | ~read_needed_next));
+    assign fill_rsp_ready_next = ~((staging_count_next == 2'd2) & ~fill_write_next);
+
+    // Cycles since the newest line entered staging, held at 3. With one
+    // line left after this cycle's write, that line is the newest, and
+    // 3 means it has waited four cycles by the next edge.
+    assign fill_wait_next = fill_transfer ? 2'd0 : fill_wait_q + {1'b0, fill_wait_q != 2'd3};
 
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             fill_write_q <= 1'b0;
             fill_rsp_ready_q <= 1'b0;
+            fill_wait_q <= '0;
         end else begin
             fill_write_q <= fill_write_next;
             fill_rsp_ready_q <= fill_rsp_ready_next;
+            fill_wait_q <= fill_wait_next;
         end
     end
 
