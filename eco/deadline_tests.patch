Bench runs at the tag deadline: capture numbers across wraps of the count, a slow event bus, and tags reused across pixels.

diff -ruN a/tb/shingle_tb.sv b/tb/shingle_tb.sv
--- a/tb/shingle_tb.sv
+++ b/tb/shingle_tb.sv
@@ -1012,6 +1012,297 @@
     backlog_capture.push_back(capture);
   endfunction
 
+  localparam int BUS_CAPTURE_WRAP = 3;
+  localparam int BUS_SLOW_DEADLINE = 4;
+  localparam int BUS_PIXEL_DEADLINE = 5;
+
+  // A marked bin holds events of exactly GROUPS - RANK groups, so its fused value falls to 0 when one of them goes to
+  // another group. Marked bins lie below 14, the offset step at BINS_PER_TICK 0x0E00, so an event realigned with
+  // another group's offset never lands in one.
+  localparam int MARK_BINS = 14;
+  int mark_pixel = -1;
+  int events_per_mark = 1;
+  int mark_groups[MARK_BINS];
+  bit mark_taken[MARK_BINS][MAX_GROUPS];
+  int mark_watch[MARK_BINS];
+  int fill_group[$];
+  int fill_bin[$];
+
+  // Fused bins to check
+  pixel_model watch_model[$];
+  int watch_bin[$];
+  string watch_events[$];
+  bit watch_done[$];
+
+  function automatic void clear_marks();
+    mark_pixel = -1;
+    fill_group.delete();
+    fill_bin.delete();
+    watch_model.delete();
+    watch_bin.delete();
+    watch_events.delete();
+    watch_done.delete();
+  endfunction
+
+  function automatic void start_marks();
+    if (mark_pixel == px.number) return;
+    if (fill_group.size() != 0) fail($sformatf("bench: %0d filler events of pixel %0d never sent", fill_group.size(), mark_pixel));
+    fill_group.delete();
+    fill_bin.delete();
+    foreach (mark_groups[b]) mark_groups[b] = 0;
+    foreach (mark_taken[b, g]) mark_taken[b][g] = 1'b0;
+    mark_pixel = px.number;
+  endfunction
+
+  // Marked bin for a group
+  function automatic int take_mark(int group, bit fresh, string source);
+    start_marks();
+    for (int b = 0; b < MARK_BINS; b++) begin
+      if (mark_taken[b][group] || mark_groups[b] >= groups - px.settings.rank || (fresh && mark_groups[b] > 0)) continue;
+      if (mark_groups[b] == 0) begin
+        mark_watch[b] = watch_bin.size();
+        watch_model.push_back(px);
+        watch_bin.push_back(b);
+        watch_events.push_back(source);
+        watch_done.push_back(1'b0);
+      end else begin
+        watch_events[mark_watch[b]] = {watch_events[mark_watch[b]], ", ", source};
+      end
+      mark_taken[b][group] = 1'b1;
+      mark_groups[b]++;
+      return b;
+    end
+    return -1;
+  endfunction
+
+  // Filler events from other groups
+  function automatic void fill_mark(int bin);
+    int start = random_below(groups);
+    for (int i = 0; i < groups && mark_groups[bin] < groups - px.settings.rank; i++) begin
+      int g = (start + i) % groups;
+      if (mark_taken[bin][g]) continue;
+      mark_taken[bin][g] = 1'b1;
+      mark_groups[bin]++;
+      fill_group.push_back(g);
+      fill_bin.push_back(bin);
+    end
+  endfunction
+
+  function automatic bit fill_transfer();
+    int g;
+    int code;
+    if (fill_group.size() == 0 || !px.dither_known[fill_group[0]]) return 1'b0;
+    g = fill_group.pop_front();
+    code = fill_bin.pop_front() + px.histograms.offsets[g];
+    drive_codes(1'b1, px_group_tag[g], code, (events_per_mark == 2) ? code : NO_HIT);
+    void'(px.add_event(g, code));
+    if (events_per_mark == 2) void'(px.add_event(g, code));
+    return 1'b1;
+  endfunction
+
+  // Marked bins in each whole frame
+  function automatic void check_watched(int number);
+    foreach (watch_bin[i]) begin
+      int seen;
+      int due;
+      if (watch_done[i] || watch_model[i].number != number) continue;
+      watch_done[i] = 1'b1;
+      seen = sent_words[HEADER_WORDS + watch_bin[i]];
+      due = watch_model[i].fused[watch_bin[i]];
+      if (seen != due)
+        fail($sformatf("pixel %0d bin %0d fused to %0d, where %0d is due with each of its events in its own shot's group: %s",
+                       number, watch_bin[i], seen, due, watch_events[i]));
+    end
+  endfunction
+
+  always @(sent_number) if (sent_number >= 0) check_watched(sent_number);
+
+  function automatic void check_watched_done(string what);
+    foreach (watch_done[i])
+      if (!watch_done[i]) fail($sformatf("%s: no whole frame of pixel %0d came to check bin %0d", what, watch_model[i].number, watch_bin[i]));
+  endfunction
+
+  // Full-rate traffic with the tags of the 14 latest shots, half of it with the latest. A shot's limit is taken as the
+  // count of transfers captured up to a core cycle after it rises. After a limit within one of 0 modulo 64, the next
+  // transfer numbered 0 modulo 64 is a marker: both codes on a fresh marked bin, with the latest shot's tag.
+  localparam int LIMIT_TOLERANCE = 1;
+  localparam int WRAP_MARGIN = 16;
+  int wrap_captures = 0;
+  real wrap_capture_time[$];
+  int wrap_limit[$];
+  int wrap_markers = 0;
+  int wrap_zero_markers = 0;
+
+  function automatic int captured_by(real when);
+    int count = wrap_captures;
+    for (int i = wrap_capture_time.size() - 1; i >= 0 && wrap_capture_time[i] > when; i--) count--;
+    return count;
+  endfunction
+
+  function automatic void count_capture();
+    wrap_captures++;
+    wrap_capture_time.push_back(next_capture_time());
+  endfunction
+
+  function automatic bit wrap_marker();
+    int latest = shot_rises.size() - 1;
+    int number = (wrap_captures + 1) % 256;
+    int group;
+    int old_group;
+    int bin;
+    int code;
+    if (latest < 0 || wrap_limit.size() <= latest || latest != px_current_index || number % 64 != 0) return 1'b0;
+    if ((wrap_limit[latest] + LIMIT_TOLERANCE) % 64 > 2 * LIMIT_TOLERANCE) return 1'b0;
+    if (wrap_captures + 1 - wrap_limit[latest] <= LIMIT_TOLERANCE) return 1'b0;
+    if (next_capture_time() > shot_rises[latest] + real'(px.settings.shot_period - WRAP_MARGIN) * core_period) return 1'b0;
+
+    group = latest % groups;
+    old_group = (latest >= DEADLINE_REUSE) ? (latest - DEADLINE_REUSE) % groups : 0;
+    bin = take_mark(group, 1'b1, $sformatf("capture number %0d with the tag of shot %0d (group %0d, limit %0d, group %0d before it)",
+                                           number, latest, group, wrap_limit[latest] % 256, old_group));
+    if (bin < 0) return 1'b0;
+    code = bin + px.histograms.offsets[group];
+    drive_codes(1'b1, px_current_tag, code, code);
+    count_capture();
+    void'(px.add_event(group, code));
+    void'(px.add_event(group, code));
+    fill_mark(bin);
+    wrap_markers++;
+    if (wrap_limit[latest] % 64 == 0) wrap_zero_markers++;
+    return 1'b1;
+  endfunction
+
+  function automatic void wrap_transfer();
+    int newest;
+    int shot;
+    int code0;
+    int code1;
+
+    // Limits of the shots so far
+    while (wrap_limit.size() < shot_rises.size() && shot_rises[wrap_limit.size()] + core_period <= $realtime - EVENT_DATA_DELAY)
+      wrap_limit.push_back(captured_by(shot_rises[wrap_limit.size()] + core_period));
+
+    if (!pixel_open || !px_sending || cycle >= px_window_end) begin
+      drive_idle();
+      return;
+    end
+    start_marks();
+    if (wrap_marker()) return;
+    if (fill_transfer()) begin
+      count_capture();
+      return;
+    end
+
+    // Plain transfer
+    newest = px_current_index;
+    shot = (random_below(2) == 0) ? newest : random_range((newest > 13) ? newest - 13 : 0, newest);
+    code0 = random_range(200, 1022);
+    code1 = random_range(200, 1022);
+    drive_codes(1'b1, (px_current_tag + 16 - (newest - shot)) % 16, code0, code1);
+    count_capture();
+    void'(px.add_event(shot % groups, code0));
+    void'(px.add_event(shot % groups, code1));
+  endfunction
+
+  // Each shot s whose tag is reused by a shot of the running pixel, from its shot reuse_from on, sends one event,
+  // captured at the last ev_clk edge at least 1 ns before shot s + 16 rises. Where two deadlines share that edge, the
+  // earlier shot takes it and the later one sends nothing. The code falls on a marked bin with its own shot's group, so
+  // it is negative with a group of larger dither and leaves the marked bin with one of smaller dither.
+  int reuse_from = DEADLINE_REUSE;
+  bit reuse_fill = 1'b0;
+  int reuse_pixel = -1;
+  int reuse_next = 0;
+  int reuse_last = -1;
+  real reuse_sent_capture = 0.0;
+  int reuse_sent = 0;
+  int reuse_shared = 0;
+  pixel_model reuse_model[$];
+  int reuse_own[$];
+  int reuse_other[$];
+  int reuse_code[$];
+
+  function automatic void clear_reuse(int from, bit fill);
+    reuse_from = from;
+    reuse_fill = fill;
+    reuse_pixel = -1;
+    reuse_sent = 0;
+    reuse_shared = 0;
+    reuse_model.delete();
+    reuse_own.delete();
+    reuse_other.delete();
+    reuse_code.delete();
+  endfunction
+
+  function automatic real reuse_due(int shot);
+    int latest = shot_rises.size() - 1;
+    return shot_rises[latest] + real'(shot + DEADLINE_REUSE - latest) * real'(px.settings.shot_period) * core_period - 1.0;
+  endfunction
+
+  function automatic void reuse_send(int shot);
+    int own = (shot % px.settings.shots) % groups;
+    int other = ((shot + DEADLINE_REUSE) % px.settings.shots) % groups;
+    int bin;
+    int code;
+    if (!px.dither_known[own]) begin
+      fail($sformatf("bench: the dither of group %0d was not known at the deadline of shot %0d", own, shot));
+      drive_idle();
+      return;
+    end
+    bin = take_mark(own, 1'b0, $sformatf("shot %0d of pixel %0d (tag %0d, group %0d)", shot % px.settings.shots,
+                                         shot / px.settings.shots, shot % 16, own));
+    if (bin < 0) begin
+      fail($sformatf("bench: no marked bin left for the event of shot %0d", shot));
+      bin = MARK_BINS;
+    end
+    code = bin + px.histograms.offsets[own];
+    drive_codes(1'b1, shot % 16, code, NO_HIT);
+    void'(px.add_event(own, code));
+    reuse_model.push_back(px);
+    reuse_own.push_back(own);
+    reuse_other.push_back(other);
+    reuse_code.push_back(code);
+    reuse_sent_capture = next_capture_time();
+    reuse_sent++;
+  endfunction
+
+  function automatic void reuse_transfer();
+    real capture = next_capture_time();
+    if (!pixel_open || !px_sending || shot_rises.size() == 0 || cycle >= px_window_end) begin
+      drive_idle();
+      return;
+    end
+
+    // Shots whose tags this pixel reuses
+    if (reuse_pixel != px.number) begin
+      int first = shot_count - px_shots_seen;
+      start_marks();
+      reuse_pixel = px.number;
+      reuse_next = first + reuse_from - DEADLINE_REUSE;
+      reuse_last = first + px.settings.shots - 1 - DEADLINE_REUSE;
+      if (reuse_next < 0) reuse_next = 0;
+    end
+
+    // Deadlines past their last edge
+    while (reuse_next <= reuse_last && capture > reuse_due(reuse_next)) begin
+      if (reuse_due(reuse_next) < reuse_sent_capture + event_period) reuse_shared++;
+      else fail($sformatf("bench: the event of shot %0d missed its last ev_clk edge before shot %0d", reuse_next,
+                          reuse_next + DEADLINE_REUSE));
+      reuse_next++;
+    end
+
+    // Deadline event, filler or idle
+    if (reuse_next <= reuse_last && capture + event_period > reuse_due(reuse_next)) begin
+      reuse_send(reuse_next);
+      reuse_next++;
+      if (reuse_next > reuse_last && reuse_fill)
+        for (int b = 0; b < MARK_BINS; b++) if (mark_groups[b] > 0) fill_mark(b);
+      return;
+    end
+    if ((reuse_next > reuse_last || capture + DEADLINE_QUIET_EDGES * event_period < reuse_due(reuse_next)) && fill_transfer())
+      return;
+    drive_idle();
+  endfunction
+
   function automatic void drive_transfer();
     if (pixel_open && px_shots_seen == px.settings.shots && cycle >= px_window_end) close_pixel();
     if (bus_script == BUS_TAG_DEADLINE) begin
@@ -1022,6 +1313,14 @@
       backlog_transfer();
       return;
     end
+    if (bus_script == BUS_CAPTURE_WRAP) begin
+      wrap_transfer();
+      return;
+    end
+    if (bus_script == BUS_SLOW_DEADLINE || bus_script == BUS_PIXEL_DEADLINE) begin
+      reuse_transfer();
+      return;
+    end
     if (pause_transfers > 0) begin
       pause_transfers--;
       drive_codes(1'b0, random_below(16), random_below(1024), random_below(1024));
@@ -2644,6 +2943,197 @@
     check_counters("after the backlog pixel");
   endtask
 
+  // Clocks of a test, set before its start_up. A new clk period rests the out_clk check until start_up, because the
+  // period in flight is still the old one.
+  real run_core_period = 8.695;
+  real run_event_period = 17.391;
+
+  task automatic set_clocks(real clk_period, real ev_clk_period);
+    real rise;
+    if (clk_period != core_period) begin
+      monitor_on = 1'b0;
+      core_period = clk_period;
+    end
+    if (ev_clk_period == event_period) return;
+
+    // Whole periods after the change
+    event_period = ev_clk_period;
+    @(posedge ev_clk);
+    rise = $realtime;
+    @(posedge ev_clk);
+    if ($realtime - rise < event_period - 0.002 || $realtime - rise > event_period + 0.002)
+      fail($sformatf("bench: ev_clk period %0.3f ns after a change to %0.3f ns", $realtime - rise, event_period));
+  endtask
+
+  task automatic wait_pixels_closed(int target, string what, int timeout_cycles);
+    longint limit = cycle + timeout_cycles;
+    while (pixels_closed < target) begin
+      wait_cycles(8);
+      if (cycle > limit) begin
+        fail($sformatf("%s: time-out waiting for the window of pixel %0d to close", what, pixel_number_next - 1));
+        finish_run();
+      end
+    end
+  endtask
+
+  // Counters against own-shot groups
+  task automatic check_reuse_counters(string what);
+    longint events;
+    int drop_negative;
+    longint other_events = expected_events;
+    int other_negative = expected_drop_negative;
+    foreach (reuse_code[i]) begin
+      int own_kept = (reuse_code[i] >= reuse_model[i].histograms.offsets[reuse_own[i]]);
+      int other_kept = (reuse_code[i] >= reuse_model[i].histograms.offsets[reuse_other[i]]);
+      other_events += other_kept - own_kept;
+      other_negative += own_kept - other_kept;
+    end
+    reg_read(REG_DROP_NEG, drop_negative);
+    read_events(events);
+    if (events != expected_events || drop_negative != expected_drop_negative) begin
+      fail($sformatf("%s: EVENTS %0d and DROP_NEG %0d, where the groups of the events' own shots give %0d and %0d, and the groups of the shots that reuse their tags give %0d and %0d",
+                     what, events, drop_negative, expected_events, expected_drop_negative, other_events, other_negative));
+      expected_events = events;
+      expected_drop_negative = drop_negative;
+    end
+  endtask
+
+  // SHOT_PERIOD 258 advances the capture count by about 129 a shot, so the count's phase modulo 64 at the shot starts
+  // steps by one and visits every value within 64 shots
+  localparam int WRAP_SHOTS = 72;
+  localparam int WRAP_SHOT_PERIOD = 258;
+
+  task automatic test_capture_wrap();
+    string what = "capture count wrap";
+    int opened;
+    int closed;
+    set_clocks(run_core_period, run_event_period);
+    start_up();
+    clear_counters();
+    configure(WRAP_SHOTS, WRAP_SHOT_PERIOD, WRAP_SHOT_PERIOD, 9, 'h0E00);
+    clear_scene();
+    clear_marks();
+    events_per_mark = 2;
+    wrap_captures = 0;
+    wrap_capture_time.delete();
+    wrap_limit.delete();
+    wrap_markers = 0;
+    wrap_zero_markers = 0;
+    shot_rises.delete();
+    shot_rises_logged = 1'b1;
+
+    // One pixel at full rate
+    opened = pixels_opened;
+    closed = pixels_closed;
+    bus_script = BUS_CAPTURE_WRAP;
+    reg_write(REG_CTRL, CTRL_RUN);
+    wait_pixels_opened(opened + 1, what);
+    reg_write(REG_CTRL, 0);
+    wait_pixels_closed(closed + 1, what, 40000);
+    bus_script = BUS_SCENE;
+
+    // Markers, frame and counters
+    if (fill_group.size() != 0) fail($sformatf("bench: %0d filler events never sent", fill_group.size()));
+    note($sformatf("%0d transfers, so the capture count wrapped %0d times; %0d markers, %0d of them after a limit of 0 modulo 64",
+                   wrap_captures, wrap_captures / 256, wrap_markers, wrap_zero_markers));
+    if (wrap_zero_markers == 0) fail("bench: no marker followed a shot limit of 0 modulo 64");
+    wait_until_idle(what);
+    check_counters("after the capture wrap pixel");
+    check_watched_done(what);
+  endtask
+
+  // At 700 ns an event captured just before the shot that reuses its tag leaves the FIFO after the next shot has begun
+  localparam real SLOW_EVENT_PERIOD = 700.0;
+
+  task automatic test_slow_bus_deadline();
+    string what = "tag deadline on a slow bus";
+    int opened;
+    int closed;
+    set_clocks(run_core_period, SLOW_EVENT_PERIOD);
+    start_up();
+    clear_counters();
+    configure(64, 64, 64, 9, 'h0E00);
+    clear_scene();
+    clear_marks();
+    events_per_mark = 1;
+    clear_reuse(DEADLINE_REUSE, 1'b0);
+    shot_rises.delete();
+    shot_rises_logged = 1'b1;
+
+    // One pixel of deadline events
+    opened = pixels_opened;
+    closed = pixels_closed;
+    bus_script = BUS_SLOW_DEADLINE;
+    reg_write(REG_CTRL, CTRL_RUN);
+    wait_pixels_opened(opened + 1, what);
+    reg_write(REG_CTRL, 0);
+    wait_pixels_closed(closed + 1, what, 20000);
+    bus_script = BUS_SCENE;
+    if (reuse_sent + reuse_shared != px.settings.shots - DEADLINE_REUSE)
+      fail($sformatf("bench: %0d deadline events sent and %0d left out of %0d", reuse_sent, reuse_shared,
+                     px.settings.shots - DEADLINE_REUSE));
+    note($sformatf("%0d events at their tag deadline, %0d shots left out where their deadline shared its last ev_clk edge",
+                   reuse_sent, reuse_shared));
+
+    // The last event is written into the FIFO an ev_clk period after its capture, so wait for it before reading
+    wait_cycles(int'(2.0 * event_period / core_period) + 40);
+    check_reuse_counters(what);
+    wait_until_idle(what);
+    check_counters("after the slow bus pixel");
+    check_watched_done(what);
+
+    // Bus clock back
+    set_clocks(run_core_period, run_event_period);
+  endtask
+
+  // Shot i of a 13-shot pixel has its tag reused by shot i + 3 of the next, in another group at GROUPS = 8. DRAIN is
+  // 96 because the bench closes its pixel WINDOW_MARGIN cycles before the window does, and the last trigger at
+  // DITHER_MAX 15 may come 30 cycles after its shot.
+  localparam int PIXEL_DEADLINE_PIXELS = 12;
+  localparam int PIXEL_DEADLINE_SHOTS = 13;
+  localparam int PIXEL_DEADLINE_DRAIN = 96;
+
+  task automatic test_pixel_deadline();
+    string what = "tag deadline across pixels";
+    int opened;
+    int closed;
+    int due;
+    set_clocks(run_core_period, run_event_period);
+    start_up();
+    clear_counters();
+    configure(PIXEL_DEADLINE_SHOTS, 64, PIXEL_DEADLINE_DRAIN, 7, 'h0E00);
+    clear_scene();
+    clear_marks();
+    events_per_mark = 1;
+    clear_reuse(DEADLINE_REUSE - PIXEL_DEADLINE_SHOTS, 1'b1);
+    shot_rises.delete();
+    shot_rises_logged = 1'b1;
+
+    // Pixels back to back
+    opened = pixels_opened;
+    closed = pixels_closed;
+    bus_script = BUS_PIXEL_DEADLINE;
+    reg_write(REG_CTRL, CTRL_RUN);
+    for (int p = 1; p < PIXEL_DEADLINE_PIXELS; p++) begin
+      wait_pixels_opened(opened + p, what);
+      reg_write(REG_DITHER_MAX, 7 + p % 9);
+    end
+    wait_pixels_opened(opened + PIXEL_DEADLINE_PIXELS, what);
+    reg_write(REG_CTRL, 0);
+    wait_pixels_closed(closed + PIXEL_DEADLINE_PIXELS, what, 60000);
+    bus_script = BUS_SCENE;
+    due = (PIXEL_DEADLINE_PIXELS - 1) * (2 * PIXEL_DEADLINE_SHOTS - DEADLINE_REUSE);
+    if (reuse_sent != due || fill_group.size() != 0)
+      fail($sformatf("bench: %0d of %0d deadline events sent, %0d filler events left", reuse_sent, due, fill_group.size()));
+    note($sformatf("%0d events at their tag deadline in the pixel after their own, %0d marked bins", reuse_sent, watch_bin.size()));
+
+    // Counters and frames
+    check_reuse_counters(what);
+    wait_until_idle(what);
+    check_counters("after the pixels with deadlines across them");
+    check_watched_done(what);
+  endtask
+
   // ---------------------------------------------------------------------------------------------
   // Run
 
@@ -2654,7 +3144,8 @@
     if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_F491 ^ seed;
     case (test_name)
       "peaks": watchdog_us = 10000.0;
-      "bist_flags", "port_faults": watchdog_us = 8000.0;
+      "bist_flags": watchdog_us = 8000.0;
+      "port_faults": watchdog_us = 9000.0;
       default: watchdog_us = 3000.0;
     endcase
     fork
@@ -2670,6 +3161,11 @@
     rst_n = 1'b1;
     east_enabled = 1'b1;
     #(6.0 * core_period);
+
+    // Clocks of the run
+    run_core_period = core_period;
+    run_event_period = event_period;
+
     case (test_name)
       "workload": test_workload();
       "accumulate": test_accumulate();
@@ -2685,10 +3181,16 @@
       "tag_reuse": test_tag_reuse();
       "bist_flags": test_bist_flags();
       "window_backlog": test_window_backlog();
+      "capture_wrap": test_capture_wrap();
+      "slow_bus_deadline": test_slow_bus_deadline();
+      "pixel_deadline": test_pixel_deadline();
       "port_faults": begin
         test_window_backlog();
         test_tag_reuse();
         test_bist_flags();
+        test_capture_wrap();
+        test_slow_bus_deadline();
+        test_pixel_deadline();
       end
       default: fail($sformatf("no test named %s", test_name));
     endcase
