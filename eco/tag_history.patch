--- a/rtl/acc_front.sv
+++ b/rtl/acc_front.sv
@@ -1,9 +1,8 @@
 // Realignment of events to their group's bank. The shot tag selects the group
 // through the sequencer's tag table, the group's dither offset is taken off
 // the code, and the event goes to that group's bank slice. An event whose bin
-// would be negative is dropped and flagged. Each shot rewrites the entry of
-// its tag at the end of its pulse, so the entry's previous group is kept for
-// the events captured before the shot started, which may still be queued.
+// would be negative is dropped and flagged. A tag's previous group is kept
+// with a capture limit for the events captured before the tag was reused.
 module acc_front #(
   parameter int GROUPS = 8
 ) (
@@ -14,6 +13,8 @@
   input  logic [3:0]           event_tag,
   input  logic [7:0]           event_capture,
   input  logic [7:0]           capture_count,
+  input  logic [7:0]           oldest_capture,
+  input  logic                 accept,
   input  logic                 shot_start,
   input  logic [3:0]           reuse_tag,
   input  logic [3:0]           reuse_group,
@@ -48,54 +49,121 @@
     end
   end
 
-  // Previous group of a reused tag. It is taken in the first cycle of the
-  // shot's pulse, and its capture limit follows the receiver's count until
-  // the cycle after the entry is rewritten, which puts the limit a core cycle
-  // after shot_start rises. It is dropped once 128 more transfers have been
-  // captured, since every transfer before the limit has then been realigned.
-  logic       start_seen;
-  logic [1:0] reuse_track;
-  logic       reuse_valid;
-  logic [3:0] reuse_tag_q;
-  logic [3:0] reuse_group_q;
-  logic [7:0] reuse_limit;
-  logic [7:0] reuse_distance;
-  logic       reuse_before;
+  function automatic logic not_after(logic [7:0] number, logic [7:0] limit);
+    logic [7:0] distance;
+    distance = limit - number;
+    return ~distance[7];
+  endfunction
 
-  assign reuse_distance = capture_count - reuse_limit;
+  // Groups of reused tags. A shot rewrites its tag's entry in the sequencer
+  // at the end of its pulse, while events captured before the shot started
+  // can still be on their way, on a slow bus for up to an ev_clk period. So
+  // each tag keeps its previous group with a capture limit, and an event
+  // numbered at or before the limit takes that group. An entry is dropped
+  // once the receiver's oldest number is past its limit, and every entry is
+  // dropped when the window opens.
+  //
+  // A shot's previous group is staged first, and the staged limit follows
+  // the receiver's count until the cycle after the table entry is rewritten.
+  // The staged group replaces the kept one once that is no longer needed,
+  // through a commit register, so that the entries' clock gates take their
+  // enable from a register. A kept entry can still be needed then only on a
+  // bus slower than about 16 shot periods. If the oldest number has then
+  // reached the staged limit, nothing was captured since the kept limit, so
+  // the staged group covers no transfer and is dropped. The next shot would
+  // drop a staged group still waiting, which the receiver's bounds exclude.
+  logic        start_seen;
+  logic        shot_rise;
+  logic        accept_seen;
+  logic        window_start;
+  logic        stage_valid;
+  logic        stage_commit;
+  logic [1:0]  stage_track;
+  logic [3:0]  stage_tag;
+  logic [3:0]  stage_group;
+  logic [7:0]  stage_limit;
+  logic        stage_ready;
+  logic        stage_empty;
+  logic [15:0] kept_valid;
+  logic [15:0] kept_needed;
+  logic [3:0]  kept_group [16];
+  logic [7:0]  kept_limit [16];
+
+  assign shot_rise = shot_start & ~start_seen;
+  assign window_start = accept & ~accept_seen;
+  assign stage_ready = stage_valid & ~stage_commit & (stage_track == 2'd0);
+  assign stage_empty = kept_needed[stage_tag] & not_after(stage_limit, oldest_capture);
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       start_seen <= 1'b0;
-      reuse_track <= 2'd0;
-      reuse_valid <= 1'b0;
-      reuse_tag_q <= 4'd0;
-      reuse_group_q <= 4'd0;
-      reuse_limit <= 8'd0;
+      accept_seen <= 1'b0;
+      stage_valid <= 1'b0;
+      stage_commit <= 1'b0;
+      stage_track <= 2'd0;
+      stage_tag <= 4'd0;
+      stage_group <= 4'd0;
+      stage_limit <= 8'd0;
     end else begin
       start_seen <= shot_start;
-      if (shot_start & ~start_seen) begin
-        reuse_track <= 2'd2;
-        reuse_valid <= 1'b1;
-        reuse_tag_q <= reuse_tag;
-        reuse_group_q <= reuse_group;
-        reuse_limit <= capture_count;
-      end else if (reuse_track != 2'd0) begin
-        reuse_track <= reuse_track - 2'd1;
-        reuse_limit <= capture_count;
-      end else if (reuse_distance[7]) begin
-        reuse_valid <= 1'b0;
+      accept_seen <= accept;
+      stage_commit <= 1'b0;
+      if (shot_rise) begin
+        stage_valid <= 1'b1;
+        stage_track <= 2'd2;
+        stage_tag <= reuse_tag;
+        stage_group <= reuse_group;
+        stage_limit <= capture_count;
+      end else if (stage_track != 2'd0) begin
+        stage_track <= stage_track - 2'd1;
+        stage_limit <= capture_count;
+      end else if (stage_commit | (stage_ready & stage_empty)) begin
+        stage_valid <= 1'b0;
+      end else if (stage_ready & ~kept_needed[stage_tag]) begin
+        stage_commit <= 1'b1;
       end
     end
   end
 
-  function automatic logic not_after(logic [7:0] number, logic [7:0] limit);
-    logic [7:0] distance;
-    distance = limit - number;
-    return ~distance[7];
-  endfunction
+  // Kept entries
+  for (genvar t = 0; t < 16; t++) begin : g_kept
+    logic       write;
+    logic       valid;
+    logic [3:0] group;
+    logic [7:0] limit;
+
+    assign write = stage_commit & (stage_tag == 4'(t));
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        valid <= 1'b0;
+      end else begin
+        valid <= write | (kept_needed[t] & ~window_start);
+      end
+    end
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        group <= 4'd0;
+        limit <= 8'd0;
+      end else if (write) begin
+        group <= stage_group;
+        limit <= stage_limit;
+      end
+    end
+
+    assign kept_valid[t] = valid;
+    assign kept_needed[t] = valid & not_after(oldest_capture, limit);
+    assign kept_group[t] = group;
+    assign kept_limit[t] = limit;
+  end
+
+  // Group of a queued event
+  logic kept_before;
+  logic stage_before;
 
-  assign reuse_before = reuse_valid & (input_tag_q == reuse_tag_q) & not_after(input_capture_q, reuse_limit);
+  assign kept_before = kept_valid[input_tag_q] & not_after(input_capture_q, kept_limit[input_tag_q]);
+  assign stage_before = stage_valid & (stage_tag == input_tag_q) & not_after(input_capture_q, stage_limit);
 
   // Group lookup. The tag table sits in the sequencer, away from the spine,
   // so the group is registered before the offset is applied.
@@ -114,7 +182,7 @@
       group_valid_q <= input_valid_q;
       if (input_valid_q) begin
         group_code_q <= input_code_q;
-        group_q <= reuse_before ? reuse_group_q : tag_group;
+        group_q <= kept_before ? kept_group[input_tag_q] : stage_before ? stage_group : tag_group;
       end
     end
   end
--- a/rtl/ev_rx.sv
+++ b/rtl/ev_rx.sv
@@ -20,6 +20,7 @@
   output logic [3:0]  event_tag,
   output logic [7:0]  event_capture,
   output logic [7:0]  capture_count,
+  output logic [7:0]  oldest_capture,
   output logic        window_backlog,
   output logic        drop_idle,
   output logic        fifo_overflow
@@ -410,6 +411,39 @@
 
   assign capture_count = capture_seen;
 
+  // Oldest capture number not yet realigned: the event register, the unpack
+  // stage, the FIFO's head, or else the next transfer to be resolved. The
+  // resolved count is taken a cycle late, since it can cross ahead of the
+  // write pointer, and the registered result can only lag.
+  logic [7:0] resolved_late;
+  logic [7:0] oldest_next;
+
+  always_comb begin
+    if (event_valid) begin
+      oldest_next = event_capture;
+    end else if (hold_busy) begin
+      oldest_next = hold_capture;
+    end else if (fifo_ready) begin
+      oldest_next = fifo_capture;
+    end else begin
+      oldest_next = resolved_late + 8'd1;
+    end
+  end
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      resolved_late <= 8'd0;
+      oldest_capture <= 8'd1;
+    end else begin
+      if (resolved_late != resolved_seen) begin
+        resolved_late <= resolved_seen;
+      end
+      if (oldest_capture != oldest_next) begin
+        oldest_capture <= oldest_next;
+      end
+    end
+  end
+
   // Overflow pulses, one per step of the lost count
   logic [1:0] lost_seen;
   logic       lost_new;
--- a/rtl/shingle_core.sv
+++ b/rtl/shingle_core.sv
@@ -311,8 +311,9 @@
   logic       rx_valid;
   logic [9:0] rx_code;
   logic [3:0] rx_tag;
-  logic [5:0] rx_capture;
-  logic [5:0] rx_capture_count;
+  logic [7:0] rx_capture;
+  logic [7:0] rx_capture_count;
+  logic [7:0] rx_oldest;
   logic       rx_backlog;
 
   ev_rx u_ev_rx (
@@ -328,6 +329,7 @@
     .event_tag       (rx_tag),
     .event_capture   (rx_capture),
     .capture_count   (rx_capture_count),
+    .oldest_capture  (rx_oldest),
     .window_backlog  (rx_backlog),
     .drop_idle       (cnt_drop_idle),
     .fifo_overflow   (cnt_fifo_overflow)
@@ -394,6 +396,8 @@
     .event_tag        (rx_tag),
     .event_capture    (rx_capture),
     .capture_count    (rx_capture_count),
+    .oldest_capture   (rx_oldest),
+    .accept           (accept),
     .shot_start       (shot_start),
     .reuse_tag        (reuse_tag),
     .reuse_group      (reuse_group),
