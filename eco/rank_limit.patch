diff -ruN a/model/shingle_model_pkg.sv b/model/shingle_model_pkg.sv
--- a/model/shingle_model_pkg.sv
+++ b/model/shingle_model_pkg.sv
@@ -38,7 +38,7 @@
   localparam int REG_PIXEL_NUMBER = 'h1A;
 
   localparam int CHIP_ID = 'h5348;
-  localparam int REVISION = 1;
+  localparam int REVISION = 2;
 
   // CTRL and CMD bits
   localparam int CTRL_SOFT_RESET = 'h0001;
@@ -116,7 +116,7 @@
         REG_BINS_PER_TICK: return data;
         REG_RANK: begin
           field = data & 'hF;
-          return (field >= groups) ? groups - 1 : field;
+          return (field > (groups - 1) / 2) ? (groups - 1) / 2 : field;
         end
         REG_MIN_SEP: return data & 'h3FF;
         default: return data;
diff -ruN a/rtl/ctrl_regs.sv b/rtl/ctrl_regs.sv
--- a/rtl/ctrl_regs.sv
+++ b/rtl/ctrl_regs.sv
@@ -199,7 +199,7 @@
           bins_per_tick_q <= wr_data;
         end
         ADDR_RANK: begin
-          rank_q <= (wr_data[3:0] >= GROUPS_CODE) ? LAST_GROUP : wr_data[3:0];
+          rank_q <= (wr_data[3:0] > MEDIAN_RANK) ? MEDIAN_RANK : wr_data[3:0];
         end
         ADDR_MIN_SEP: begin
           min_sep_q <= wr_data[9:0];
@@ -338,7 +338,7 @@
   always_comb begin
     case (rd_addr)
       ADDR_ID: read_word = 16'h5348;
-      ADDR_INFO: read_word = {8'd1, 4'd0, GROUPS_CODE};
+      ADDR_INFO: read_word = {8'd2, 4'd0, GROUPS_CODE};
       ADDR_CTRL: read_word = {14'd0, run_q, soft_reset_q};
       ADDR_STATUS: read_word = status_word;
       ADDR_FAIL_MAP: read_word = {{(16 - MACROS){1'b0}}, bist_fail_map};
diff -ruN a/tb/shingle_tb.sv b/tb/shingle_tb.sv
--- a/tb/shingle_tb.sv
+++ b/tb/shingle_tb.sv
@@ -208,6 +208,10 @@
   int prompt_frames = 0;
   int valid_faults = 0;
 
+  // Last whole frame as the chip sent it
+  int sent_words[FRAME_WORDS];
+  int sent_number = -1;
+
   // Counters as the chip must hold them
   longint expected_events = 0;
   int expected_drop_idle = 0;
@@ -592,6 +596,7 @@
     end
     frames_received++;
     if (frame_model == null) return;
+    sent_number = frame_model.number;
     frame_end_cycle[frame_model.number] = cycle;
     if (first_shot_cycle.exists(frame_model.number + 2) && first_shot_cycle[frame_model.number + 2] < cycle - 4)
       fail($sformatf("pixel %0d started before the buffer of pixel %0d was free", frame_model.number + 2, frame_model.number));
@@ -620,6 +625,7 @@
         frame_words = 0;
         frame_mismatches = 0;
         frame_start_cycle = cycle;
+        sent_number = -1;
         if (expected_frames.size() == 0) begin
           if (!frame_abort_allowed) fail("frame with no pixel behind it");
           frame_model = null;
@@ -634,6 +640,7 @@
           fail($sformatf("pixel %0d frame word %0d (%s): expected %0d, seen %0d", frame_model.number, frame_words,
                          frame_model.word_name(frame_words), frame_model.frame[frame_words], data));
       end
+      if (frame_words < FRAME_WORDS) sent_words[frame_words] = int'(data);
       if (frame_words == FRAME_WORDS) fail("frame longer than 1032 words");
       frame_words++;
       idle_ticks = 0;
@@ -1145,7 +1152,7 @@
   endtask
 
   // A number of pixels back to back, then the frames they owe
-  task automatic run_pixels(int count, string what);
+  task automatic run_pixels(int count, string what, int timeout_cycles = 400000);
     int target = pixels_opened + count;
     int value;
     reg_write(REG_CTRL, CTRL_RUN);
@@ -1153,7 +1160,7 @@
     expect_register(REG_USABLE_LIMIT, registers.usable_limit(), {what, ": USABLE_LIMIT during a pixel"});
     wait_pixels_opened(target, what);
     reg_write(REG_CTRL, 0);
-    wait_until_idle(what);
+    wait_until_idle(what, timeout_cycles);
     reg_read(REG_FUSE_CYCLES, value);
     if (value <= SWEEP_CYCLES || value > 522) fail($sformatf("%s: FUSE_CYCLES %0d, outside 513 to 522", what, value));
   endtask
@@ -1351,25 +1358,29 @@
     clear_counters();
     reg_read(REG_EVENTS_LO, ignored);
 
-    // Saturated plateau of two bins, a second return, a plateau at the end of the usable range
-    configure(3, 45000, 65535, -1, 'h1000, groups - 1, 1);
+    // Saturated plateau of two bins, a second return, a plateau at the end of the usable range. No rank above the
+    // median can be stored, so every bin goes to the fewest groups that the median keeps. Their 834,000 events need
+    // 16 shots at the longest drain.
+    configure(16, 52000, 65535, -1, 'h1000, -1, 1);
     limit = registers.usable_limit();
     clear_scene();
     quiet_after_bursts = 1'b1;
-    add_burst(0, 300, 65540);
-    add_burst(1, 301, 65538);
-    add_burst(2, 299, 40);
-    add_burst(2, 302, 30);
-    add_burst(2, 520, 3000);
-    add_burst(2, 519, 800);
-    add_burst(2, 521, 800);
-    add_burst(2, limit - 3, 200);
-    add_burst(2, limit - 2, 200);
-    add_burst(2, limit - 1, 200);
-    add_burst(1, limit + 1, 2500);
-    add_burst(2, limit + 1, 2500);
-    add_burst(2, 640, 150);
-    run_pixels(1, "saturated plateau");
+    for (int g = 0; g < groups - (groups - 1) / 2; g++) begin
+      add_burst(g, 300, (g == 0) ? 65540 : 65535);
+      add_burst(g, 301, (g == 1) ? 65538 : 65535);
+      add_burst(g, 299, 40);
+      add_burst(g, 302, 30);
+      add_burst(g, 520, 3000);
+      add_burst(g, 519, 800);
+      add_burst(g, 521, 800);
+      add_burst(g, limit - 3, 200);
+      add_burst(g, limit - 2, 200);
+      add_burst(g, limit - 1, 200);
+      add_burst(g, limit + 1, 2500);
+      add_burst(g, 640, 150);
+    end
+    run_pixels(1, "saturated plateau", 1000000);
+    if (burst_left.size() != 0) fail($sformatf("bench: %0d bursts still unsent when the window closed", burst_left.size()));
     show_peaks($sformatf("saturated plateau, usable limit %0d", limit));
     expect_peaks("saturated plateau", 300, 65535, 520, 3000, limit - 3, 200);
     if (expected_saturations != 8) fail($sformatf("bench: %0d saturating increments, 8 planned", expected_saturations));
@@ -1430,19 +1441,20 @@
     check_counters("after the peak pixels");
   endtask
 
-  // Bins 798 to 806 of every group hold 0, 4, 9, 6, 8, 7, 9, 3, 0, and bin 850 holds 5 in half the groups
+  // Bins 798 to 806 of every group hold 0, 4, 9, 6, 8, 7, 9, 3, 0, and bin 850 holds 5 in the fewest groups that the
+  // median rank keeps
   function automatic void add_late_scene();
     int example[7] = '{4, 9, 6, 8, 7, 9, 3};
     clear_scene();
     quiet_after_bursts = 1'b1;
     for (int g = 0; g < groups; g++) begin
       for (int b = 0; b < 7; b++) add_burst(g, 799 + b, example[b]);
-      if (g < groups / 2) add_burst(g, 850, 5);
+      if (g < groups - (groups - 1) / 2) add_burst(g, 850, 5);
     end
   endfunction
 
   task automatic test_ranks();
-    int ranks[6] = '{0, 1, 3, 6, 7, 12};
+    int ranks[6] = '{0, 1, 2, 3, 4, 12};
     int shots[6] = '{17, 20, 21, 23, 9, 12};
     start_up();
     clear_counters();
@@ -1457,8 +1469,9 @@
     end
 
     // MIN_SEP and RANK written during a fuse pass act from the next pass. Both writes land before the pass
-    // reaches bin 780, ahead of the worked example of the peak rules and of a bin that half the groups see.
-    configure(groups, 128, 96, -1, 'h1000, -1, 8);
+    // reaches bin 780, ahead of the worked example of the peak rules and of a bin that rank 0 drops and the median
+    // keeps. RANK is written as 15 and stored as the median.
+    configure(groups, 128, 96, -1, 'h1000, 0, 8);
     add_late_scene();
     reg_write(REG_CTRL, CTRL_RUN);
     wait_pixels_opened(pixels_opened + 1, "writes during a pass");
@@ -1466,11 +1479,13 @@
     wait_shots(registers.shots, "writes during a pass");
     wait (cycle >= px_last_shot_cycle + registers.drain + 24);
     reg_write(REG_MIN_SEP, 0);
-    reg_write(REG_RANK, groups - 2);
+    reg_write(REG_RANK, 15);
     if (spi_commit_cycle > px_last_shot_cycle + registers.drain + PASS_READS * 3 / 4)
       fail("bench: writes during a fuse pass committed too late");
     wait_until_idle("writes during a pass");
     expect_peaks("MIN_SEP 8 through writes during the pass", 800, 9, EMPTY_PEAK_BIN, 0, EMPTY_PEAK_BIN, 0);
+    if (px.fused[850] != 0) fail($sformatf("model: bin 850 fused to %0d at rank %0d", px.fused[850], px.settings.rank));
+    expect_register(REG_RANK, (groups - 1) / 2, "RANK written as 15 during a pass");
     add_late_scene();
     run_pixels(1, "after writes during a pass");
     expect_peaks("MIN_SEP 0 after writes during the pass before", 800, 9, 804, 9, 802, 8);
@@ -1510,6 +1525,107 @@
     check_counters("after SHOTS written in the draw");
   endtask
 
+  // Three returns that every group sees, and interference at one bin in the last hit_groups groups
+  localparam int INTERFERENCE_BIN = 400;
+
+  function automatic void add_interference_scene(int hit_groups);
+    clear_scene();
+    quiet_after_bursts = 1'b1;
+    for (int g = 0; g < groups; g++) begin
+      add_burst(g, 200, 12);
+      add_burst(g, 550, 8);
+      add_burst(g, 750, 6);
+      if (g >= groups - hit_groups) add_burst(g, INTERFERENCE_BIN, 30);
+    end
+  endfunction
+
+  // Peak list of a pixel's histograms fused at another rank
+  function automatic peak_finder peaks_at_rank(pixel_model pixel, int rank);
+    int fused[BINS];
+    peak_finder finder = new();
+    for (int b = 0; b < BINS; b++) fused[b] = pixel.histograms.order_statistic(b, rank);
+    finder.find(fused, pixel.settings.usable_limit(), pixel.settings.min_sep);
+    return finder;
+  endfunction
+
+  task automatic take_sent_frame(string what, output int words[FRAME_WORDS]);
+    if (sent_number != px.number) fail($sformatf("%s: no whole frame of pixel %0d received", what, px.number));
+    words = sent_words;
+  endtask
+
+  task automatic test_rank_limit();
+    int median;
+    int kept;
+    int hits[3];
+    int seen;
+    start_up();
+    clear_counters();
+    median = (groups - 1) / 2;
+    kept = groups - median;
+
+    // Every RANK value read back
+    expect_register(REG_RANK, median, "RANK reset value");
+    for (int value = 0; value < 16; value++) begin
+      reg_write(REG_RANK, value);
+      reg_read(REG_RANK, seen);
+      if (seen != registers.rank)
+        fail($sformatf("RANK reads %0d after a write of %0d, the model holds %0d", seen, value, registers.rank));
+      if (seen > median) fail($sformatf("RANK reads %0d after a write of %0d, above the median rank %0d", seen, value, median));
+    end
+
+    // Interference in one group, in the most groups that the median drops, and in the fewest that it keeps. Each scene
+    // runs at the median rank and then at RANK 15, and both frames must be the same apart from the pixel number.
+    hits = '{1, kept - 1, kept};
+    foreach (hits[i]) begin
+      int at_median[FRAME_WORDS];
+      int at_top[FRAME_WORDS];
+      int differ = 0;
+      peak_finder old_peaks;
+      string what = $sformatf("interference in %0d of %0d groups", hits[i], groups);
+
+      configure(groups, 128, 400, -1, 'h1000, median, 8);
+      add_interference_scene(hits[i]);
+      run_pixels(1, {what, ", median rank"});
+      take_sent_frame({what, ", median rank"}, at_median);
+
+      configure(groups, 128, 400, -1, 'h1000, 15, 8);
+      expect_register(REG_RANK, median, {what, ": RANK after a write of 15"});
+      add_interference_scene(hits[i]);
+      run_pixels(1, {what, ", RANK 15"});
+      take_sent_frame({what, ", RANK 15"}, at_top);
+      show_peaks({what, ", RANK 15"});
+
+      // Release 1.0 stored GROUPS - 1 for a write of 15, where the interference is the largest return
+      old_peaks = peaks_at_rank(px, groups - 1);
+      if (old_peaks.peak_bin[0] != INTERFERENCE_BIN || old_peaks.peak_value[0] != 30)
+        fail($sformatf("bench: %s is no peak at rank %0d", what, groups - 1));
+
+      for (int w = 1; w < FRAME_WORDS; w++) begin
+        if (at_top[w] != at_median[w]) begin
+          differ++;
+          if (differ <= 4)
+            fail($sformatf("%s: frame word %0d (%s) is %0d at RANK 15 and %0d at the median rank", what, w, px.word_name(w),
+                           at_top[w], at_median[w]));
+        end
+      end
+
+      if (hits[i] < kept) begin
+        if (at_top[HEADER_WORDS + INTERFERENCE_BIN] != 0)
+          fail($sformatf("%s: bin %0d sent as %0d at RANK 15", what, INTERFERENCE_BIN, at_top[HEADER_WORDS + INTERFERENCE_BIN]));
+        for (int p = 0; p < PEAKS; p++) begin
+          if (at_top[2 + 2 * p] == INTERFERENCE_BIN) fail($sformatf("%s: peak %0d at bin %0d at RANK 15", what, p, INTERFERENCE_BIN));
+        end
+        expect_peaks(what, 200, 12, 550, 8, 750, 6);
+      end else begin
+        if (at_top[HEADER_WORDS + INTERFERENCE_BIN] != 30 || at_top[2] != INTERFERENCE_BIN || at_top[3] != 30)
+          fail($sformatf("%s: bin %0d sent as %0d and peak 0 as (%0d, %0d) at RANK 15, the median keeps it at 30", what,
+                         INTERFERENCE_BIN, at_top[HEADER_WORDS + INTERFERENCE_BIN], at_top[2], at_top[3]));
+        expect_peaks(what, INTERFERENCE_BIN, 30, 200, 12, 550, 8);
+      end
+    end
+    check_counters("after the rank limit pixels");
+  endtask
+
   task automatic test_resets();
     int fuse_cycles;
     longint events_low;
@@ -2119,7 +2235,7 @@
     void'($value$plusargs("test=%s", test_name));
     if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_F491 ^ seed;
     case (test_name)
-      "peaks": watchdog_us = 4000.0;
+      "peaks": watchdog_us = 10000.0;
       default: watchdog_us = 3000.0;
     endcase
     fork
@@ -2140,6 +2256,7 @@
       "accumulate": test_accumulate();
       "peaks": test_peaks();
       "ranks": test_ranks();
+      "rank_limit": test_rank_limit();
       "resets": test_resets();
       "soft_reset_sweep": test_soft_reset_sweep();
       "spi": test_spi();
