--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -113,6 +113,7 @@
   logic [9:0]  fuse_cycles_max_q;
 
   logic        bist_busy_q;
+  logic        bist_fail_q;
   logic        bist_started;
   logic        bist_done_q;
   logic        bist_refused_q;
@@ -298,16 +299,19 @@
     end
   end
 
-  // BIST flags, cleared when a start is accepted
+  // BIST flags, cleared when a start is accepted. STATUS takes all four
+  // from this stage, so that each changes in the same cycle.
   assign bist_started = bist_busy && !bist_busy_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       bist_busy_q <= 1'b0;
+      bist_fail_q <= 1'b0;
       bist_done_q <= 1'b0;
       bist_refused_q <= 1'b0;
     end else begin
       bist_busy_q <= bist_busy;
+      bist_fail_q <= |bist_fail_map;
       if (bist_done) begin
         bist_done_q <= 1'b1;
       end else if (bist_started) begin
@@ -329,9 +333,9 @@
     fuse_busy,
     pixel_active,
     bist_refused_q,
-    |bist_fail_map,
+    bist_fail_q,
     bist_done_q,
-    bist_busy,
+    bist_busy_q,
     sweep_busy
   };
 
