--- a/rtl/ev_rx.sv
+++ b/rtl/ev_rx.sv
@@ -3,7 +3,10 @@
 // are both the no-hit code, which carry nothing. The core side unpacks each
 // stored transfer into one or two events and emits one event a cycle; the
 // next transfer is popped in the cycle that emits the last event of the
-// current one, so a backlog drains without gaps.
+// current one, so a backlog drains without gaps. Each stored transfer keeps
+// the number of the ev_clk edge that captured it, and the acceptance window
+// and its edges are applied to that number, so a backlog in the FIFO does not
+// move them.
 module ev_rx (
   input  logic        ev_clk,
   input  logic        ev_rst_n,
@@ -15,6 +18,7 @@
   output logic        event_valid,
   output logic [9:0]  event_code,
   output logic [3:0]  event_tag,
+  output logic        window_backlog,
   output logic        drop_idle,
   output logic        fifo_overflow
 );
@@ -51,6 +55,42 @@
     end
   end
 
+  // Capture count: the number of valid transfers, advanced at the edge that
+  // captures each one. The resolved count follows it one capture later, once
+  // the transfer is stored, lost or found to carry no hit.
+  logic [7:0] capture_bin;
+  logic [7:0] capture_bin_next;
+  logic [7:0] capture_gray;
+  logic [7:0] resolved_gray;
+  logic       resolve_clk;
+
+  assign capture_bin_next = capture_bin + 8'd1;
+
+  always_ff @(posedge capture_clk or negedge ev_rst_n) begin
+    if (!ev_rst_n) begin
+      capture_bin <= 8'd0;
+      capture_gray <= 8'd0;
+    end else begin
+      capture_bin <= capture_bin_next;
+      capture_gray <= capture_bin_next ^ (capture_bin_next >> 1);
+    end
+  end
+
+  clock_gate u_resolve_cg (
+    .clk         (ev_clk),
+    .enable      (capture_valid),
+    .test_enable (1'b0),
+    .gclk        (resolve_clk)
+  );
+
+  always_ff @(posedge resolve_clk or negedge ev_rst_n) begin
+    if (!ev_rst_n) begin
+      resolved_gray <= 8'd0;
+    end else begin
+      resolved_gray <= capture_gray;
+    end
+  end
+
   // Write side
   logic        capture_hit;
   logic        fifo_full;
@@ -63,6 +103,7 @@
   logic [4:0]  read_gray_sync;
   logic [1:0]  lost_gray;
   logic [23:0] stored_word [16];
+  logic [7:0]  stored_capture [16];
 
   assign capture_hit = capture_valid & ((capture_data[9:0] != NO_HIT) | (capture_data[19:10] != NO_HIT));
   assign fifo_full = (write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]});
@@ -96,6 +137,7 @@
     logic        word_write;
     logic        word_clk;
     logic [23:0] word;
+    logic [7:0]  capture;
 
     assign word_write = fifo_write & (write_bin[3:0] == 4'(w));
 
@@ -109,12 +151,15 @@
     always_ff @(posedge word_clk or negedge ev_rst_n) begin
       if (!ev_rst_n) begin
         word <= 24'd0;
+        capture <= 8'd0;
       end else begin
         word <= capture_data;
+        capture <= capture_bin;
       end
     end
 
     assign stored_word[w] = word;
+    assign stored_capture[w] = capture;
   end
 
   // Lost transfers advance a two-bit Gray count rather than a single toggle.
@@ -131,6 +176,8 @@
   // Pointer crossings
   logic [4:0] write_gray_sync;
   logic [1:0] lost_gray_sync;
+  logic [7:0] capture_gray_sync;
+  logic [7:0] resolved_gray_sync;
 
   for (genvar i = 0; i < 5; i++) begin : g_pointer_sync
     sync_2ff u_write_sync (
@@ -148,6 +195,22 @@
     );
   end
 
+  for (genvar i = 0; i < 8; i++) begin : g_capture_sync
+    sync_2ff u_capture_sync (
+      .clk   (clk),
+      .rst_n (rst_n),
+      .d     (capture_gray[i]),
+      .q     (capture_gray_sync[i])
+    );
+
+    sync_2ff u_resolved_sync (
+      .clk   (clk),
+      .rst_n (rst_n),
+      .d     (resolved_gray[i]),
+      .q     (resolved_gray_sync[i])
+    );
+  end
+
   for (genvar i = 0; i < 2; i++) begin : g_lost_sync
     sync_2ff u_lost_sync (
       .clk   (clk),
@@ -163,10 +226,12 @@
   logic [4:0]  read_bin;
   logic [4:0]  read_bin_next;
   logic [23:0] fifo_word;
+  logic [7:0]  fifo_capture;
 
   assign fifo_ready = (read_gray != write_gray_sync);
   assign read_bin_next = read_bin + 5'd1;
   assign fifo_word = stored_word[read_bin[3:0]];
+  assign fifo_capture = stored_capture[read_bin[3:0]];
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -178,6 +243,112 @@
     end
   end
 
+  // Capture numbers seen from the core. A number is compared with an edge
+  // of the window only while transfers captured before that edge are still
+  // on their way, at most 40 core cycles, and half the count's range covers
+  // that with ev_clk up to three times as fast as clk.
+  logic [7:0] capture_seen;
+  logic [7:0] resolved_seen;
+
+  always_comb begin
+    capture_seen[7] = capture_gray_sync[7];
+    resolved_seen[7] = resolved_gray_sync[7];
+    for (int i = 6; i >= 0; i--) begin
+      capture_seen[i] = capture_seen[i + 1] ^ capture_gray_sync[i];
+      resolved_seen[i] = resolved_seen[i + 1] ^ resolved_gray_sync[i];
+    end
+  end
+
+  function automatic logic not_after(logic [7:0] number, logic [7:0] limit);
+    logic [7:0] distance;
+    distance = limit - number;
+    return ~distance[7];
+  endfunction
+
+  // Window edges. An edge of accept is pinned to the capture count of the
+  // cycle after it, so it falls within two core cycles of the pads' time of
+  // the edge. It stays pending until every transfer captured before it has
+  // left the FIFO and the unpack stage.
+  logic       accept_q;
+  logic       open_pending;
+  logic       close_pending;
+  logic [7:0] open_capture;
+  logic [7:0] close_capture;
+  logic       open_settled;
+  logic       close_settled;
+  logic       open_waiting;
+  logic       close_waiting;
+  logic       hold_busy;
+  logic [7:0] hold_capture;
+  logic       hold_accept;
+  logic       word_accept;
+  logic       window_open;
+
+  function automatic logic before_pending(logic [7:0] limit);
+    return (not_after(resolved_seen, limit) & (resolved_seen != limit)) |
+           (fifo_ready & not_after(fifo_capture, limit)) |
+           (hold_busy & not_after(hold_capture, limit));
+  endfunction
+
+  assign open_waiting = open_pending & before_pending(open_capture);
+  assign close_waiting = close_pending & before_pending(close_capture);
+  assign window_backlog = close_waiting;
+
+  // No event leaves outside the window and its pending close, whatever the
+  // capture numbers say
+  assign window_open = accept | accept_q | close_pending;
+
+  always_comb begin
+    if (close_pending) begin
+      word_accept = not_after(fifo_capture, close_capture) & ~(open_pending & not_after(fifo_capture, open_capture));
+    end else if (open_pending) begin
+      word_accept = ~not_after(fifo_capture, open_capture);
+    end else begin
+      word_accept = accept_q;
+    end
+  end
+
+  // An edge is dropped two quiet cycles after its last transfer, since the
+  // resolved count can cross a cycle ahead of the write pointer
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      accept_q <= 1'b0;
+      open_pending <= 1'b0;
+      close_pending <= 1'b0;
+      open_capture <= 8'd0;
+      close_capture <= 8'd0;
+      open_settled <= 1'b0;
+      close_settled <= 1'b0;
+    end else begin
+      accept_q <= accept;
+
+      if (accept & ~accept_q) begin
+        open_pending <= 1'b1;
+        open_capture <= capture_seen;
+        open_settled <= 1'b0;
+      end else if (open_pending) begin
+        open_settled <= ~open_waiting & ~open_settled;
+        if (open_settled & ~open_waiting) begin
+          open_pending <= 1'b0;
+        end
+      end
+
+      if (accept & ~accept_q) begin
+        close_pending <= 1'b0;
+        close_settled <= 1'b0;
+      end else if (~accept & accept_q) begin
+        close_pending <= 1'b1;
+        close_capture <= capture_seen;
+        close_settled <= 1'b0;
+      end else if (close_pending) begin
+        close_settled <= ~close_waiting & ~close_settled;
+        if (close_settled & ~close_waiting) begin
+          close_pending <= 1'b0;
+        end
+      end
+    end
+  end
+
   // Unpack stage
   logic       hold_first;
   logic       hold_second;
@@ -188,6 +359,7 @@
   logic       hold_last;
 
   assign emit = hold_first | hold_second;
+  assign hold_busy = emit;
   assign hold_last = ~(hold_first & hold_second);
   assign fifo_pop = fifo_ready & hold_last;
 
@@ -198,12 +370,16 @@
       hold_code0 <= 10'd0;
       hold_code1 <= 10'd0;
       hold_tag <= 4'd0;
+      hold_capture <= 8'd0;
+      hold_accept <= 1'b0;
     end else if (fifo_pop) begin
       hold_first <= (fifo_word[9:0] != NO_HIT);
       hold_second <= (fifo_word[19:10] != NO_HIT);
       hold_code0 <= fifo_word[9:0];
       hold_code1 <= fifo_word[19:10];
       hold_tag <= fifo_word[23:20];
+      hold_capture <= fifo_capture;
+      hold_accept <= word_accept;
     end else if (hold_first) begin
       hold_first <= 1'b0;
     end else begin
@@ -219,8 +395,8 @@
       event_code <= 10'd0;
       event_tag <= 4'd0;
     end else begin
-      event_valid <= emit & accept;
-      drop_idle <= emit & ~accept;
+      event_valid <= emit & hold_accept & window_open;
+      drop_idle <= emit & ~(hold_accept & window_open);
       if (emit) begin
         event_code <= hold_first ? hold_code0 : hold_code1;
         event_tag <= hold_tag;
--- a/rtl/shot_seq.sv
+++ b/rtl/shot_seq.sv
@@ -22,6 +22,7 @@
   input  logic                 sweep_busy,
   input  logic                 buffer_free,
   input  logic                 fuse_done,
+  input  logic                 window_backlog,
   input  logic [3:0]           tag_lookup,
   output logic [3:0]           tag_group,
   output logic [GROUPS*10-1:0] dither_offset,
@@ -149,7 +150,9 @@
           end
         end
         SETTLE: begin
-          if (timer == 16'd0) begin
+          if (window_backlog) begin
+            timer <= 16'd7;
+          end else if (timer == 16'd0) begin
             state <= FUSE;
             fuse_start <= 1'b1;
           end else begin
--- a/rtl/shingle_core.sv
+++ b/rtl/shingle_core.sv
@@ -311,6 +311,7 @@
   logic       rx_valid;
   logic [9:0] rx_code;
   logic [3:0] rx_tag;
+  logic       rx_backlog;
 
   ev_rx u_ev_rx (
     .ev_clk          (ev_clk_int),
@@ -323,6 +324,7 @@
     .event_valid     (rx_valid),
     .event_code      (rx_code),
     .event_tag       (rx_tag),
+    .window_backlog  (rx_backlog),
     .drop_idle       (cnt_drop_idle),
     .fifo_overflow   (cnt_fifo_overflow)
   );
@@ -352,6 +354,7 @@
     .sweep_busy      (sweep_busy),
     .buffer_free     (buffer_free),
     .fuse_done       (fuse_done),
+    .window_backlog  (rx_backlog),
     .tag_lookup      (tag_lookup),
     .tag_group       (tag_group),
     .dither_offset   (dither_offset),
