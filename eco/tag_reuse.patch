--- a/rtl/acc_front.sv
+++ b/rtl/acc_front.sv
@@ -1,7 +1,9 @@
 // Realignment of events to their group's bank. The shot tag selects the group
 // through the sequencer's tag table, the group's dither offset is taken off
 // the code, and the event goes to that group's bank slice. An event whose bin
-// would be negative is dropped and flagged.
+// would be negative is dropped and flagged. Each shot rewrites the entry of
+// its tag at the end of its pulse, so the entry's previous group is kept for
+// the events captured before the shot started, which may still be queued.
 module acc_front #(
   parameter int GROUPS = 8
 ) (
@@ -10,6 +12,11 @@
   input  logic                 event_valid,
   input  logic [9:0]           event_code,
   input  logic [3:0]           event_tag,
+  input  logic [7:0]           event_capture,
+  input  logic [7:0]           capture_count,
+  input  logic                 shot_start,
+  input  logic [3:0]           reuse_tag,
+  input  logic [3:0]           reuse_group,
   output logic [3:0]           tag_lookup,
   input  logic [3:0]           tag_group,
   input  logic [GROUPS*10-1:0] dither_offset,
@@ -23,21 +30,73 @@
   logic       input_valid_q;
   logic [9:0] input_code_q;
   logic [3:0] input_tag_q;
+  logic [7:0] input_capture_q;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       input_valid_q <= 1'b0;
       input_code_q <= 10'd0;
       input_tag_q <= 4'd0;
+      input_capture_q <= 8'd0;
     end else begin
       input_valid_q <= event_valid;
       if (event_valid) begin
         input_code_q <= event_code;
         input_tag_q <= event_tag;
+        input_capture_q <= event_capture;
       end
     end
   end
 
+  // Previous group of a reused tag. It is taken in the first cycle of the
+  // shot's pulse, and its capture limit follows the receiver's count until
+  // the cycle after the entry is rewritten, which puts the limit a core cycle
+  // after shot_start rises. It is dropped once 128 more transfers have been
+  // captured, since every transfer before the limit has then been realigned.
+  logic       start_seen;
+  logic [1:0] reuse_track;
+  logic       reuse_valid;
+  logic [3:0] reuse_tag_q;
+  logic [3:0] reuse_group_q;
+  logic [7:0] reuse_limit;
+  logic [7:0] reuse_distance;
+  logic       reuse_before;
+
+  assign reuse_distance = capture_count - reuse_limit;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      start_seen <= 1'b0;
+      reuse_track <= 2'd0;
+      reuse_valid <= 1'b0;
+      reuse_tag_q <= 4'd0;
+      reuse_group_q <= 4'd0;
+      reuse_limit <= 8'd0;
+    end else begin
+      start_seen <= shot_start;
+      if (shot_start & ~start_seen) begin
+        reuse_track <= 2'd2;
+        reuse_valid <= 1'b1;
+        reuse_tag_q <= reuse_tag;
+        reuse_group_q <= reuse_group;
+        reuse_limit <= capture_count;
+      end else if (reuse_track != 2'd0) begin
+        reuse_track <= reuse_track - 2'd1;
+        reuse_limit <= capture_count;
+      end else if (reuse_distance[7]) begin
+        reuse_valid <= 1'b0;
+      end
+    end
+  end
+
+  function automatic logic not_after(logic [7:0] number, logic [7:0] limit);
+    logic [7:0] distance;
+    distance = limit - number;
+    return ~distance[7];
+  endfunction
+
+  assign reuse_before = reuse_valid & (input_tag_q == reuse_tag_q) & not_after(input_capture_q, reuse_limit);
+
   // Group lookup. The tag table sits in the sequencer, away from the spine,
   // so the group is registered before the offset is applied.
   assign tag_lookup = input_tag_q;
@@ -55,7 +114,7 @@
       group_valid_q <= input_valid_q;
       if (input_valid_q) begin
         group_code_q <= input_code_q;
-        group_q <= tag_group;
+        group_q <= reuse_before ? reuse_group_q : tag_group;
       end
     end
   end
--- a/rtl/ev_rx.sv
+++ b/rtl/ev_rx.sv
@@ -18,6 +18,8 @@
   output logic        event_valid,
   output logic [9:0]  event_code,
   output logic [3:0]  event_tag,
+  output logic [7:0]  event_capture,
+  output logic [7:0]  capture_count,
   output logic        window_backlog,
   output logic        drop_idle,
   output logic        fifo_overflow
@@ -394,16 +396,20 @@
       drop_idle <= 1'b0;
       event_code <= 10'd0;
       event_tag <= 4'd0;
+      event_capture <= 8'd0;
     end else begin
       event_valid <= emit & hold_accept & window_open;
       drop_idle <= emit & ~(hold_accept & window_open);
       if (emit) begin
         event_code <= hold_first ? hold_code0 : hold_code1;
         event_tag <= hold_tag;
+        event_capture <= hold_capture;
       end
     end
   end
 
+  assign capture_count = capture_seen;
+
   // Overflow pulses, one per step of the lost count
   logic [1:0] lost_seen;
   logic       lost_new;
--- a/rtl/shot_seq.sv
+++ b/rtl/shot_seq.sv
@@ -25,6 +25,8 @@
   input  logic                 window_backlog,
   input  logic [3:0]           tag_lookup,
   output logic [3:0]           tag_group,
+  output logic [3:0]           reuse_tag,
+  output logic [3:0]           reuse_group,
   output logic [GROUPS*10-1:0] dither_offset,
   output logic [9:0]           usable_limit,
   output logic                 accept,
@@ -447,6 +449,10 @@
 
   assign tag_group = tag_table[tag_lookup];
 
+  // The entry that the shot in its pulse is about to rewrite
+  assign reuse_tag = tag_count;
+  assign reuse_group = tag_table[tag_count];
+
   // Laser trigger. The countdown is datapath state, so a soft reset cancels
   // a trigger that has not started; the output register finishes its pulse.
   logic       laser_due;
--- a/rtl/shingle_core.sv
+++ b/rtl/shingle_core.sv
@@ -311,6 +311,8 @@
   logic       rx_valid;
   logic [9:0] rx_code;
   logic [3:0] rx_tag;
+  logic [5:0] rx_capture;
+  logic [5:0] rx_capture_count;
   logic       rx_backlog;
 
   ev_rx u_ev_rx (
@@ -324,6 +326,8 @@
     .event_valid     (rx_valid),
     .event_code      (rx_code),
     .event_tag       (rx_tag),
+    .event_capture   (rx_capture),
+    .capture_count   (rx_capture_count),
     .window_backlog  (rx_backlog),
     .drop_idle       (cnt_drop_idle),
     .fifo_overflow   (cnt_fifo_overflow)
@@ -332,6 +336,8 @@
   // Sequencer
   logic [3:0]          tag_lookup;
   logic [3:0]          tag_group;
+  logic [3:0]          reuse_tag;
+  logic [3:0]          reuse_group;
   logic [GROUPS*10-1:0] dither_offset;
   logic                fuse_start;
   logic                buffer_free;
@@ -357,6 +363,8 @@
     .window_backlog  (rx_backlog),
     .tag_lookup      (tag_lookup),
     .tag_group       (tag_group),
+    .reuse_tag       (reuse_tag),
+    .reuse_group     (reuse_group),
     .dither_offset   (dither_offset),
     .usable_limit    (usable_limit),
     .accept          (accept),
@@ -384,6 +392,11 @@
     .event_valid      (rx_valid),
     .event_code       (rx_code),
     .event_tag        (rx_tag),
+    .event_capture    (rx_capture),
+    .capture_count    (rx_capture_count),
+    .shot_start       (shot_start),
+    .reuse_tag        (reuse_tag),
+    .reuse_group      (reuse_group),
     .tag_lookup       (tag_lookup),
     .tag_group        (tag_group),
     .dither_offset    (dither_offset),
