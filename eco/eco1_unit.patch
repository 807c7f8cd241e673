diff --git a/tb/unit/correction_tb.sv b/tb/unit/correction_tb.sv
index 1325c8d..c3792b8 100644
--- a/tb/unit/correction_tb.sv
+++ b/tb/unit/correction_tb.sv
@@ -123,12 +123,21 @@ module correction_tb;
   int          outputs_seen = 0;
   int          done_seen = 0;
   int          clusters_checked = 0;
+  int          clusters_suppressed = 0;
   int          worst_latency = 0;
 
   always @(posedge clk) begin
     cycle <= cycle + 1;
   end
 
+  // a cluster whose corrected energy is zero is never sent
+  task automatic pass_suppressed();
+    while (outputs_seen < expected_count && expected_word[outputs_seen][15:0] == 16'd0) begin
+      outputs_seen++;
+      clusters_suppressed++;
+    end
+  endtask
+
   // the read, flit and done checks share one process to fix their order within a cycle
   always @(negedge clk) begin
     int latency;
@@ -157,6 +166,8 @@ module correction_tb;
     if (checking && cout_valid !== 1'b0) begin
       if (cout_valid !== 1'b1) begin
         report_error($sformatf("cout_valid unknown at cycle %0d", cycle));
+      end else if (cout_data[63] === 1'b0 && cout_data[15:0] === 16'd0) begin
+        report_error($sformatf("cluster flit %h with corrected energy zero sent at cycle %0d", cout_data, cycle));
       end else if (!event_open) begin
         report_error($sformatf("flit %h at cycle %0d outside an event", cout_data, cycle));
       end else if (!header_seen) begin
@@ -181,6 +192,9 @@ module correction_tb;
         outputs_seen++;
         clusters_checked++;
       end
+      if (header_seen) begin
+        pass_suppressed();
+      end
     end
 
     // done after the last flit
@@ -189,7 +203,9 @@ module correction_tb;
         report_error($sformatf("done unknown at cycle %0d", cycle));
       end else if (!event_open || done_seen > 0) begin
         report_error($sformatf("done at cycle %0d outside an event", cycle));
-      end else if (!header_seen || outputs_seen != expected_count) begin
+      end else if (!header_seen) begin
+        report_error($sformatf("event %0d: done without its header", event_number));
+      end else if (outputs_seen != expected_count) begin
         report_error($sformatf("event %0d: done after %0d of %0d clusters", event_number, outputs_seen, expected_count));
       end
       done_seen++;
@@ -346,7 +362,7 @@ module correction_tb;
     if (energy == 16'hffff) corner_full_energy++;
   endtask
 
-  task automatic run_event(int count, int kind);
+  task automatic run_event(int count, int kind, bit zero_header = 1'b0);
     int waited;
 
     load_tables(kind);
@@ -358,6 +374,12 @@ module correction_tb;
     event_id = 12'(draw(4096));
     event_overflow = 1'(draw(2));
     event_mismatch = 1'(draw(2));
+    // bunch ID 0 without flags leaves the header's low 16 bits at zero
+    if (zero_header) begin
+      event_id = 12'd0;
+      event_overflow = 1'b0;
+      event_mismatch = 1'b0;
+    end
     event_count = 9'(count);
     expected_header = {1'b1, 49'd0, event_overflow, event_mismatch, event_id};
     expected_count = count;
@@ -420,10 +442,10 @@ module correction_tb;
     check_area_table();
 
     run_event(1, KIND_RANDOM);
-    run_event(0, KIND_RANDOM);
+    run_event(0, KIND_RANDOM, 1'b1);
     run_event(256, KIND_RANDOM);
     run_event(48, KIND_LARGEST);
-    run_event(64, KIND_ZERO);
+    run_event(64, KIND_ZERO, 1'b1);
     run_event(128, KIND_ROUNDING);
     for (int number = 0; number < RANDOM_EVENTS; number++) begin
       run_event(2 + draw(254), KIND_RANDOM);
@@ -433,8 +455,8 @@ module correction_tb;
     // idle tail, nothing may come out
     repeat (40) @(negedge clk);
 
-    $display("clusters %0d, corners: half %0d, below half %0d, equal %0d, clamp by one %0d, above by one %0d, wide %0d, largest %0d, zero %0d, full energy %0d",
-             clusters_checked, corner_half, corner_below_half, corner_equal, corner_clamp_by_one,
+    $display("clusters %0d, suppressed %0d, corners: half %0d, below half %0d, equal %0d, clamp by one %0d, above by one %0d, wide %0d, largest %0d, zero %0d, full energy %0d",
+             clusters_checked, clusters_suppressed, corner_half, corner_below_half, corner_equal, corner_clamp_by_one,
              corner_above_by_one, corner_wide, corner_largest, corner_zero, corner_full_energy);
     check_corner("half", corner_half);
     check_corner("below half", corner_below_half);
@@ -445,6 +467,7 @@ module correction_tb;
     check_corner("largest", corner_largest);
     check_corner("zero", corner_zero);
     check_corner("full energy", corner_full_energy);
+    check_corner("suppressed", clusters_suppressed);
     if (clusters_checked == 0) begin
       report_error("no cluster reached the output");
     end
