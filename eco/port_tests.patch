Bench runs at the ports for the bench copies of release 1.1 and later: an event at the 16-shot tag deadline, the BIST flags around the end of a run, and a FIFO backlog at the close of the acceptance window.

diff -ruN a/tb/shingle_tb.sv b/tb/shingle_tb.sv
--- a/tb/shingle_tb.sv
+++ b/tb/shingle_tb.sv
@@ -268,6 +268,7 @@
   // SPI master state
   int spi_edge_number = 0;
   longint spi_edge8_cycle = 0;
+  real spi_edge8_time = 0.0;
   longint spi_commit_cycle = 0;
   real spi_commit_time = 0.0;
 
@@ -821,8 +822,206 @@
     log_transfer(count_codes(code0, code1));
   endfunction
 
+  // Transfers timed by a port test in place of the scene
+  localparam int BUS_SCENE = 0;
+  localparam int BUS_TAG_DEADLINE = 1;
+  localparam int BUS_BACKLOG = 2;
+  int bus_script = BUS_SCENE;
+
+  // shot_start rises at the pad, logged from the start of a port test
+  bit shot_rises_logged = 1'b0;
+  real shot_rises[$];
+
+  always @(posedge shot_start) if (shot_rises_logged) shot_rises.push_back($realtime);
+
+  function automatic real next_capture_time();
+    return $realtime - EVENT_DATA_DELAY + event_period;
+  endfunction
+
+  function automatic void drive_idle();
+    drive_codes(1'b0, random_below(16), random_below(1024), random_below(1024));
+  endfunction
+
+  // At the tag deadline each shot k sends one event, captured at the last ev_clk edge at least 1 ns before shot k + 16
+  // rises. Its code gives a bin of 0 or above with one of the two groups' offsets and a negative one with the other. The
+  // chosen bin also holds one preloaded event in exactly GROUPS - RANK - 1 other groups, so that the fused frame shows
+  // whether the event reached that bank. The bus stays idle for a few edges before each deadline, so the event meets an
+  // empty FIFO.
+  localparam int DEADLINE_REUSE = 16;
+  localparam int DEADLINE_QUIET_EDGES = 4;
+  localparam int DEADLINE_BINS = 512;
+  bit deadline_planned = 1'b0;
+  int deadline_events = 0;
+  int deadline_next = 0;
+  int deadline_first_tag = 0;
+  int deadline_code[$];
+  int deadline_own_group[$];
+  int deadline_own_hits = 0;
+  int deadline_reuse_hits = 0;
+  int deadline_marked = 0;
+  int preload_group[$];
+  int preload_code[$];
+  int preload_events = 0;
+  bit deadline_bin_used[BINS];
+
+  function automatic int free_deadline_bin(int limit, output bit fresh);
+    int start = random_below(limit);
+    for (int i = 0; i < limit; i++) begin
+      int bin = (start + i) % limit;
+      if (!deadline_bin_used[bin]) begin
+        deadline_bin_used[bin] = 1'b1;
+        fresh = 1'b1;
+        return bin;
+      end
+    end
+    fresh = 1'b0;
+    return start;
+  endfunction
+
+  function automatic void preload_bin(int bin, int own, int reuse);
+    int wanted = groups - px.settings.rank - 1;
+    int start = random_below(groups);
+    for (int i = 0; i < groups && wanted > 0; i++) begin
+      int g = (start + i) % groups;
+      if (g == own || g == reuse) continue;
+      preload_group.push_back(g);
+      preload_code.push_back(bin + px.histograms.offsets[g]);
+      wanted--;
+    end
+  endfunction
+
+  function automatic void plan_deadline_events();
+    deadline_events = px.settings.shots - DEADLINE_REUSE;
+    deadline_first_tag = shot_count - px_shots_seen;
+    foreach (deadline_bin_used[b]) deadline_bin_used[b] = 1'b0;
+    for (int k = 0; k < deadline_events; k++) begin
+      int own = k % groups;
+      int reuse = (k + DEADLINE_REUSE) % groups;
+      int own_offset = px.histograms.offsets[own];
+      int reuse_offset = px.histograms.offsets[reuse];
+      int low = (own_offset < reuse_offset) ? own_offset : reuse_offset;
+      int high = (own_offset < reuse_offset) ? reuse_offset : own_offset;
+      int code;
+      bit fresh = 1'b0;
+      if (low < high) begin
+        int bin = free_deadline_bin(high - low, fresh);
+        code = low + bin;
+        if (fresh) preload_bin(bin, own, reuse);
+      end else if (k % 2 == 1 && own_offset > 0) begin
+        // Where shots k and k + 16 share a group, every other event is negative in both
+        code = random_below(own_offset);
+      end else begin
+        int bin = free_deadline_bin(DEADLINE_BINS, fresh);
+        code = own_offset + bin;
+        if (fresh) preload_bin(bin, own, reuse);
+      end
+      if (fresh) deadline_marked++;
+      if (code >= own_offset) deadline_own_hits++;
+      if (code >= reuse_offset) deadline_reuse_hits++;
+      deadline_code.push_back(code);
+      deadline_own_group.push_back(own);
+    end
+    preload_events = preload_group.size();
+    deadline_planned = 1'b1;
+  endfunction
+
+  function automatic void deadline_transfer();
+    real capture = next_capture_time();
+    int latest = shot_rises.size() - 1;
+    bit dithers_known = 1'b1;
+    if (!pixel_open || !px_sending || latest < 0) begin
+      drive_idle();
+      return;
+    end
+    for (int g = 0; g < groups; g++) dithers_known &= px.dither_known[g];
+    if (!deadline_planned && dithers_known) plan_deadline_events();
+    if (deadline_planned && deadline_next < deadline_events) begin
+      real due = shot_rises[latest] + real'(deadline_next + DEADLINE_REUSE - latest) * real'(px.settings.shot_period) * core_period
+                 - 1.0;
+      if (capture > due) begin
+        fail($sformatf("bench: the event of shot %0d missed its ev_clk edge before shot %0d", deadline_next,
+                       deadline_next + DEADLINE_REUSE));
+        deadline_next++;
+      end else if (capture + event_period > due) begin
+        int own = deadline_own_group[deadline_next];
+        int code = deadline_code[deadline_next];
+        drive_codes(1'b1, (deadline_first_tag + deadline_next) % 16, code, NO_HIT);
+        void'(px.add_event(own, code));
+        deadline_next++;
+        return;
+      end else if (capture + DEADLINE_QUIET_EDGES * event_period > due) begin
+        drive_idle();
+        return;
+      end
+    end
+    if (preload_group.size() > 0) begin
+      int g = preload_group.pop_front();
+      int code0 = preload_code.pop_front();
+      int code1 = NO_HIT;
+      if (preload_group.size() > 0 && preload_group[0] == g) begin
+        void'(preload_group.pop_front());
+        code1 = preload_code.pop_front();
+      end
+      drive_codes(1'b1, px_group_tag[g], code0, code1);
+      void'(px.add_event(g, code0));
+      void'(px.add_event(g, code1));
+    end else begin
+      drive_idle();
+    end
+  endfunction
+
+  // For the backlog every ev_clk edge from 30 core cycles after the first shot until 60 after the window's close
+  // carries a transfer of two events with the latest shot's tag. Transfers from the bench's pixel close on carry codes from 887 up, whose
+  // bins lie above every bin of the earlier codes in every group. Only the last shot's group can hold them, so the fused
+  // frame does not depend on whether they are taken.
+  localparam int BACKLOG_FROM = 30;
+  localparam int BACKLOG_AFTER = 60;
+  real backlog_close = 0.0;
+  bit backlog_close_known = 1'b0;
+  bit backlog_done = 1'b0;
+  real backlog_capture[$];
+
+  function automatic void backlog_transfer();
+    real capture = next_capture_time();
+    int code0;
+    int code1;
+    if (backlog_done || shot_rises.size() == 0 || capture < shot_rises[0] + BACKLOG_FROM * core_period ||
+        (pixel_open && !px_sending)) begin
+      drive_idle();
+      return;
+    end
+    if (!backlog_close_known && shot_rises.size() == registers.shots) begin
+      backlog_close = shot_rises[$] + real'((registers.drain == 0) ? 1 : registers.drain) * core_period;
+      backlog_close_known = 1'b1;
+    end
+    if (backlog_close_known && capture > backlog_close + BACKLOG_AFTER * core_period) begin
+      backlog_done = 1'b1;
+      drive_idle();
+      return;
+    end
+    if (pixel_open) begin
+      code0 = random_range(300, 760);
+      code1 = random_range(300, 760);
+      void'(px.add_event(px_current_group, code0));
+      void'(px.add_event(px_current_group, code1));
+    end else begin
+      code0 = random_range(887, 1022);
+      code1 = random_range(887, 1022);
+    end
+    drive_codes(1'b1, px_current_tag, code0, code1);
+    backlog_capture.push_back(capture);
+  endfunction
+
   function automatic void drive_transfer();
     if (pixel_open && px_shots_seen == px.settings.shots && cycle >= px_window_end) close_pixel();
+    if (bus_script == BUS_TAG_DEADLINE) begin
+      deadline_transfer();
+      return;
+    end
+    if (bus_script == BUS_BACKLOG) begin
+      backlog_transfer();
+      return;
+    end
     if (pause_transfers > 0) begin
       pause_transfers--;
       drive_codes(1'b0, random_below(16), random_below(1024), random_below(1024));
@@ -868,7 +1067,10 @@
       end
       spi_sclk = 1'b1;
       spi_edge_number = e;
-      if (e == 8) spi_edge8_cycle = cycle;
+      if (e == 8) begin
+        spi_edge8_cycle = cycle;
+        spi_edge8_time = $realtime;
+      end
       if (e == 32) begin
         spi_commit_cycle = cycle;
         spi_commit_time = $realtime;
@@ -2226,6 +2428,222 @@
     check_counters("after BIST");
   endtask
 
+  // Events of each shot captured just before the shot 16 later rises and rewrites their tag entry. Each must be
+  // realigned with its own shot's group.
+  task automatic test_tag_reuse();
+    string what = "tag deadline";
+    longint events;
+    int drop_negative;
+    longint limit;
+    start_up();
+    clear_counters();
+    configure(64, 64, 64, 9, 'h0E00);
+    clear_scene();
+    shot_rises.delete();
+    shot_rises_logged = 1'b1;
+    bus_script = BUS_TAG_DEADLINE;
+    reg_write(REG_CTRL, CTRL_RUN);
+    wait_pixels_opened(1, what);
+    reg_write(REG_CTRL, 0);
+    limit = cycle + 20000;
+    while (pixel_open) begin
+      wait_cycles(4);
+      if (cycle > limit) begin
+        fail($sformatf("%s: time-out waiting for the window to close", what));
+        finish_run();
+      end
+    end
+    bus_script = BUS_SCENE;
+    if (!deadline_planned || deadline_next != deadline_events || preload_group.size() != 0)
+      fail($sformatf("bench: %0d of %0d deadline events and %0d of %0d preloaded events sent", deadline_next, deadline_events,
+                     preload_events - preload_group.size(), preload_events));
+    note($sformatf("%0d deadline events, %0d of them on a bin of their own with %0d preloaded events", deadline_events,
+                   deadline_marked, preload_events));
+
+    // Counters before the frame arrives, so that they lead the report
+    reg_read(REG_DROP_NEG, drop_negative);
+    read_events(events);
+    if (events != expected_events || drop_negative != expected_drop_negative) begin
+      fail($sformatf("EVENTS %0d and DROP_NEG %0d, where the groups of the events' own shots give %0d and %0d, and the groups of the shots %0d later, which reuse their tags, give %0d and %0d",
+                     events, drop_negative, preload_events + deadline_own_hits, deadline_events - deadline_own_hits,
+                     DEADLINE_REUSE, preload_events + deadline_reuse_hits, deadline_events - deadline_reuse_hits));
+      expected_events = events;
+      expected_drop_negative = drop_negative;
+    end
+    wait_until_idle(what);
+    check_counters("after the tag deadline pixel");
+  endtask
+
+  // STATUS read around the end of BIST runs, with edge 8 of the read stepped a quarter core cycle from one run to the
+  // next. Every read must show BIST_BUSY or BIST_DONE and never both, and the first read after an accepted start must
+  // show neither BIST_DONE nor BIST_REFUSED of the run before. Every other run also takes a refused start.
+  localparam int BIST_RUN_CYCLES = 10255;
+  localparam int BIST_STEPS = 49;
+  localparam int BIST_FIRST_STEP = BIST_RUN_CYCLES - 6;
+  // A write lands within 6 core cycles of edge 32 and a read takes the value 3 to 4 core cycles after edge 8
+  localparam int BIST_DONE_EARLIEST = BIST_RUN_CYCLES - 4;
+  localparam int BIST_BUSY_LATEST = BIST_RUN_CYCLES + 6 - 3;
+
+  int bist_pair_faults = 0;
+
+  function automatic void check_bist_flags(int status, real offset, bit refused, string when);
+    bit busy = (status & STATUS_BIST_BUSY) != 0;
+    bit done = (status & STATUS_BIST_DONE) != 0;
+    if (!busy && !done) begin
+      bist_pair_faults++;
+      fail($sformatf("%s: STATUS 0x%04h with edge 8 %0.2f core cycles after edge 32 of the start, BIST_BUSY has fallen and BIST_DONE has not risen",
+                     when, status, offset));
+    end
+    if (busy && done)
+      fail($sformatf("%s: STATUS 0x%04h with edge 8 %0.2f core cycles after edge 32 of the start, BIST_BUSY and BIST_DONE both set",
+                     when, status, offset));
+    if (((status & STATUS_BIST_REFUSED) != 0) != refused)
+      fail($sformatf("%s: STATUS 0x%04h with edge 8 %0.2f core cycles after edge 32 of the start, BIST_REFUSED %0d where %0d is due",
+                     when, status, offset, !refused, refused));
+    if ((status & STATUS_BIST_FAIL) != 0)
+      fail($sformatf("%s: STATUS 0x%04h, BIST_FAIL set with every macro sound", when, status));
+  endfunction
+
+  task automatic test_bist_flags();
+    real last_busy = -1.0;
+    real first_done = -1.0;
+    bit refused = 1'b0;
+    int status;
+    real start_phase;
+    start_up();
+    start_phase = 1.5 * core_period - (31.5 * spi_period - $floor(31.5 * spi_period / core_period) * core_period);
+    start_phase = start_phase - $floor(start_phase / core_period) * core_period;
+    reg_write(REG_CTRL, CTRL_SOFT_RESET);
+    frame_bus_quiet = 1'b1;
+    for (int step = 0; step < BIST_STEPS; step++) begin
+      real aim = real'(BIST_FIRST_STEP) + 0.25 * real'(step);
+      real start_time;
+      real offset;
+      real wait_ns;
+      longint limit;
+      string when = $sformatf("run %0d", step);
+
+      // Accepted start with edge 32 in the middle of a clk cycle, and read as early as the SPI frames allow. The fixed
+      // phase keeps the sampling of each read in step with the run, so that the reads move through its end.
+      @(posedge clk);
+      #(start_phase);
+      reg_write(REG_CMD, CMD_BIST_START);
+      start_time = spi_commit_time;
+      read_status(status);
+      offset = (spi_edge8_time - start_time) / core_period;
+      if ((status & (STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_BIST_REFUSED | STATUS_BIST_FAIL)) != STATUS_BIST_BUSY)
+        fail($sformatf("%s: STATUS 0x%04h with edge 8 %0.2f core cycles after edge 32 of an accepted start, BIST_BUSY alone is due",
+                       when, status, offset));
+      refused = (step % 2 == 1);
+      if (refused) begin
+        reg_write(REG_CMD, CMD_BIST_START);
+        read_status(status);
+        check_bist_flags(status, (spi_edge8_time - start_time) / core_period, refused, {when, ", refused start"});
+        if ((status & STATUS_BIST_BUSY) == 0) fail($sformatf("%s: a refused start ended the run, STATUS 0x%04h", when, status));
+      end
+
+      // One read with edge 8 at the aimed offset, then reads until the run has ended
+      wait_ns = start_time + aim * core_period - 7.5 * spi_period - $realtime;
+      if (wait_ns < 0.0) fail("bench: read near the end of the run aimed too late");
+      else #(wait_ns);
+      read_status(status);
+      offset = (spi_edge8_time - start_time) / core_period;
+      check_bist_flags(status, offset, refused, when);
+      if ((status & STATUS_BIST_BUSY) != 0 && offset > last_busy) last_busy = offset;
+      if ((status & STATUS_BIST_DONE) != 0 && (first_done < 0.0 || offset < first_done)) first_done = offset;
+      if ((status & STATUS_BIST_BUSY) != 0 && offset > BIST_BUSY_LATEST)
+        fail($sformatf("%s: BIST_BUSY with edge 8 %0.2f core cycles after edge 32 of the start, a run takes %0d", when, offset,
+                       BIST_RUN_CYCLES));
+      if ((status & STATUS_BIST_DONE) != 0 && offset < BIST_DONE_EARLIEST)
+        fail($sformatf("%s: BIST_DONE with edge 8 %0.2f core cycles after edge 32 of the start, a run takes %0d", when, offset,
+                       BIST_RUN_CYCLES));
+      limit = cycle + 20000;
+      while ((status & STATUS_BIST_DONE) == 0) begin
+        if (cycle > limit) begin
+          fail($sformatf("%s: STATUS 0x%04h, BIST_DONE never rose", when, status));
+          finish_run();
+        end
+        read_status(status);
+        check_bist_flags(status, (spi_edge8_time - start_time) / core_period, refused, when);
+      end
+    end
+    note($sformatf("BIST_BUSY last read %0.2f and BIST_DONE first read %0.2f core cycles after edge 32 of a start, %0d reads with neither",
+                   last_busy, first_done, bist_pair_faults));
+    if (last_busy < 0.0 || first_done < 0.0) fail("bench: the reads did not cross the end of a run");
+  endtask
+
+  // The event bus 0.1% fast against clk / 2 through a whole pixel at the default settings, so that a backlog builds in
+  // the FIFO. Transfers are judged by the time that they are captured at the pads against the window's close.
+  localparam int WINDOW_BAND = 16;
+
+  task automatic test_window_backlog();
+    string what = "backlog at the window's close";
+    longint events;
+    int drop_idle;
+    longint limit;
+    int early = 0;
+    int band = 0;
+    int late = 0;
+    int total;
+    core_period = $floor(event_period * 1001.0 / 2.0 + 0.5) / 1000.0;
+    note($sformatf("clk %0.3f ns, ev_clk %0.3f ns", core_period, event_period));
+    start_up();
+    clear_counters();
+    clear_scene();
+    shot_rises.delete();
+    shot_rises_logged = 1'b1;
+    bus_script = BUS_BACKLOG;
+    reg_write(REG_CTRL, CTRL_RUN);
+    wait_pixels_opened(1, what);
+    reg_write(REG_CTRL, 0);
+    limit = cycle + 40000;
+    while (!backlog_done) begin
+      wait_cycles(8);
+      if (cycle > limit) begin
+        fail($sformatf("%s: time-out waiting for the bus to end", what));
+        finish_run();
+      end
+    end
+    bus_script = BUS_SCENE;
+    wait_cycles(40);
+
+    // Counts by capture time, against the counters before the frame arrives
+    foreach (backlog_capture[i]) begin
+      real from_close = (backlog_capture[i] - backlog_close) / core_period;
+      if (from_close < -WINDOW_BAND) early += 2;
+      else if (from_close <= WINDOW_BAND) band += 2;
+      else late += 2;
+    end
+    total = early + band + late;
+    if (early == 0 || band == 0 || late == 0) fail($sformatf("bench: %0d, %0d and %0d events before, at and after the close", early, band, late));
+    read_events(events);
+    reg_read(REG_DROP_IDLE, drop_idle);
+    if (events > 0 && events <= total) begin
+      int last = int'(events - 1) / 2;
+      note($sformatf("EVENTS %0d and DROP_IDLE %0d, the last transfer accumulated captured %0.1f core cycles before the window's close",
+                     events, drop_idle, (backlog_close - backlog_capture[last]) / core_period));
+    end
+    if (events < early) begin
+      int last = (events > 0) ? int'(events - 1) / 2 : -1;
+      real last_taken = (last >= 0) ? (backlog_close - backlog_capture[last]) / core_period : 0.0;
+      real first_lost = (backlog_close - backlog_capture[last + 1]) / core_period;
+      fail($sformatf("EVENTS %0d, below the %0d events captured more than %0d core cycles before the window's close: the last transfer accumulated was captured %0.1f cycles before the close, and those from %0.1f cycles before it on were dropped",
+                     events, early, WINDOW_BAND, last_taken, first_lost));
+    end
+    if (events > early + band)
+      fail($sformatf("EVENTS %0d, above the %0d events captured up to %0d core cycles after the window's close", events, early + band,
+                     WINDOW_BAND));
+    if (drop_idle < late || drop_idle > late + band)
+      fail($sformatf("DROP_IDLE %0d, where %0d events were captured more than %0d core cycles after the window's close and %0d within %0d of it",
+                     drop_idle, late, WINDOW_BAND, band, WINDOW_BAND));
+    if (events + drop_idle != total) fail($sformatf("EVENTS %0d and DROP_IDLE %0d of %0d events sent", events, drop_idle, total));
+    expect_register(REG_FIFO_OVF, 0, {what, ": FIFO_OVF"});
+    wait_until_idle(what);
+    expected_events = events;
+    expected_drop_idle = drop_idle;
+    check_counters("after the backlog pixel");
+  endtask
+
   // ---------------------------------------------------------------------------------------------
   // Run
 
@@ -2236,6 +2654,7 @@
     if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_F491 ^ seed;
     case (test_name)
       "peaks": watchdog_us = 10000.0;
+      "bist_flags", "port_faults": watchdog_us = 8000.0;
       default: watchdog_us = 3000.0;
     endcase
     fork
@@ -2263,6 +2682,14 @@
       "usable_range": test_usable_range();
       "output_bound": test_output_bound();
       "bist": test_bist();
+      "tag_reuse": test_tag_reuse();
+      "bist_flags": test_bist_flags();
+      "window_backlog": test_window_backlog();
+      "port_faults": begin
+        test_window_backlog();
+        test_tag_reuse();
+        test_bist_flags();
+      end
       default: fail($sformatf("no test named %s", test_name));
     endcase
     if (expected_frames.size() != 0) fail($sformatf("%0d frames never came", expected_frames.size()));
