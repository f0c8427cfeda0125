// Chip testbench: sensor die, SPI master and frame checker against the reference model
`timescale 1ns/1ps

module shingle_tb;
  import shingle_model_pkg::*;

  localparam real EVENT_DATA_DELAY = 3.0;
  localparam int WINDOW_MARGIN = 40;
  localparam int SWEEP_CYCLES = 512;
  localparam int PASS_READS = 512;
  localparam int RESET_REACH = 12;
  localparam real LAUNCH_SETTLE = 0.1;
  // Bounds of the interface for rst_n, in clk rising edges counted from the first one after rst_n changes
  localparam int OUT_CLK_LAST_RISE_MIN = 2;
  localparam int OUT_CLK_LAST_RISE_MAX = 4;
  localparam int OUT_CLK_FIRST_RISE_MIN = 6;
  localparam int OUT_CLK_FIRST_RISE_MAX = 7;
  localparam int SOFT_RESET_CUT_CYCLES = 9;
  // The ev_clk domain leaves reset through two synchronizer stages, so the third ev_clk edge takes the first transfer
  localparam int EV_RESET_EDGES = 2;
  localparam int MAX_REPORTS = 40;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Pins
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic ev_clk = 1'b0;
  logic ev_valid = 1'b0;
  logic [23:0] ev_data = '0;
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  wire spi_miso;
  wire out_clk;
  wire out_valid;
  wire out_frame;
  wire [15:0] out_data;
  wire shot_start;
  wire laser_trig;

  shingle dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .ev_clk     (ev_clk),
    .ev_valid   (ev_valid),
    .ev_data    (ev_data),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .out_clk    (out_clk),
    .out_valid  (out_valid),
    .out_frame  (out_frame),
    .out_data   (out_data),
    .shot_start (shot_start),
    .laser_trig (laser_trig)
  );

  // Reporting
  string test_name = "workload";
  int errors = 0;
  bit finished = 1'b0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS) $display("ERROR %s at %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("NOTE %s at %0.3f ns: %s", test_name, $realtime, message);
  endfunction

  task automatic finish_run();
    if (finished) return;
    finished = 1'b1;
    note($sformatf("%0d frames checked, %0d cut short, %0d pixels, %0d shots, %0d pixel transfers", frames_received,
                   frames_aborted, pixels_closed, shots_seen_total, pixel_transfers));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in %s", errors, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Clocks
  real core_period = 8.695;
  real event_period = 17.391;
  real spi_period = 40.0;
  longint cycle = 0;

  // Integer picoseconds keep the average period exact
  function automatic real half_period(real period, bit second);
    longint picoseconds = longint'(period * 1000.0);
    longint first = picoseconds / 2;
    return real'(second ? picoseconds - first : first) / 1000.0;
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(half_period(core_period, 1'b0)) clk = 1'b1;
      #(half_period(core_period, 1'b1)) clk = 1'b0;
    end
  end

  initial begin
    #3.1;
    forever begin
      #(half_period(event_period, 1'b0)) ev_clk = 1'b1;
      #(half_period(event_period, 1'b1)) ev_clk = 1'b0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Stimulus random source, independent of the simulator's seed
  int unsigned random_state = 32'h2545_F491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 0) return 0;
    return int'(next_random() % limit);
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // Chip registers as the bench wrote them
  int groups = 8;
  shingle_config registers = new(8);
  int usable_reading = 1023;

  // Sensor die: shot count, trigger delays, pixel tracking
  bit monitor_on = 1'b0;
  bit tracking = 1'b0;
  real pulses_allowed_until = 0.0;
  longint out_tick = 0;
  real last_tick_time = 0.0;
  real previous_tick_time = 0.0;
  bit tick_time_valid = 1'b0;
  int shot_count = 0;
  bit shot_previous = 1'b0;
  bit trigger_previous = 1'b0;
  bit waiting_trigger = 1'b0;
  bit shot_in_pixel = 1'b0;
  longint shot_tick = 0;
  int pending_tag = 0;
  int pending_group = 0;
  int pending_index = 0;
  int shots_seen_total = 0;
  longint last_shot_cycle_any = 0;

  // Pixel now accumulating
  pixel_model px;
  bit pixel_open = 1'b0;
  bit px_sending = 1'b0;
  int px_shots_seen = 0;
  int px_current_group = 0;
  int px_current_tag = 0;
  int px_current_index = 0;
  int px_group_tag[MAX_GROUPS];
  longint px_last_shot_tick = 0;
  longint px_first_shot_cycle = 0;
  longint px_last_shot_cycle = 0;
  longint px_window_end = NEVER;
  longint previous_pass_end = 0;
  bit px_overflow_expected = 1'b0;
  int pixel_number_next = 0;
  int pixels_opened = 0;
  int pixels_closed = 0;
  longint last_close_cycle = 0;
  longint dither_sets[$];
  int max_dither_seen = 0;

  // Timing of each pixel of the present epoch, for the held flag
  longint first_shot_cycle[int];
  longint pass_earliest[int];
  longint pass_latest[int];
  longint frame_end_cycle[int];

  // Frames expected and the receiver
  pixel_model expected_frames[$];
  pixel_model frame_model;
  bit frame_active = 1'b0;
  bit frame_seen = 1'b0;
  bit frame_abort_allowed = 1'b0;
  int frame_words = 0;
  int frame_mismatches = 0;
  int idle_ticks = 0;
  int frames_received = 0;
  int frames_aborted = 0;
  longint frame_start_cycle = 0;
  longint frame_stop_cycle = 0;
  real frame_stop_launch = 0.0;
  int prompt_frames = 0;
  int valid_faults = 0;

  // Counters as the chip must hold them
  longint expected_events = 0;
  int expected_drop_idle = 0;
  int expected_drop_negative = 0;
  int expected_fifo_overflow = 0;
  int expected_stalls = 0;
  int expected_pixels = 0;
  int expected_saturations = 0;

  // Event bus bookkeeping
  int full_rate_transfers = 0;
  int pixel_transfers = 0;
  int pause_transfers = 0;
  bit idle_traffic = 1'b0;
  bit reset_traffic = 1'b0;
  longint fuse_traffic_from = 0;
  longint fuse_traffic_to = 0;
  bit log_traffic = 1'b0;
  real logged_time[$];
  int logged_events[$];

  // Scene of the pixels to come, in true bins of the sensor
  int scene_returns = 0;
  int return_bin[8];
  int return_spread[8];
  int return_weight[8];
  bit scene_random_returns = 1'b0;
  int noise_weight = 0;
  int interference_weight = 0;
  int nohit_percent = 0;
  int gap_percent = 0;
  int negative_percent = 0;
  int pattern_bin = -1;
  int first_shot_bin = -1;
  int last_shot_bin = -1;
  bit quiet_after_bursts = 1'b0;
  bit fuse_traffic = 1'b0;
  longint tdc_bins_e4 = 160000;
  int burst_group[$];
  int burst_bin[$];
  int burst_left[$];

  // Sequence state
  int control = 0;
  longint run_commit_cycle = 0;
  longint snapshot_events = 0;
  longint release_cycle = 0;
  real release_time = 0.0;
  int release_shots = 0;
  int aborted_before = 0;
  longint bist_end = 0;
  longint bist_end_earliest = 0;

  // SPI master state
  int spi_edge_number = 0;
  longint spi_edge8_cycle = 0;
  longint spi_commit_cycle = 0;
  real spi_commit_time = 0.0;

  // ---------------------------------------------------------------------------------------------
  // Scene

  function automatic void clear_scene();
    scene_returns = 0;
    scene_random_returns = 1'b0;
    noise_weight = 0;
    interference_weight = 0;
    nohit_percent = 0;
    gap_percent = 0;
    negative_percent = 0;
    pattern_bin = -1;
    first_shot_bin = -1;
    last_shot_bin = -1;
    quiet_after_bursts = 1'b0;
    fuse_traffic = 1'b0;
    burst_group.delete();
    burst_bin.delete();
    burst_left.delete();
  endfunction

  function automatic void add_return(int bin, int spread, int weight);
    return_bin[scene_returns] = bin;
    return_spread[scene_returns] = spread;
    return_weight[scene_returns] = weight;
    scene_returns++;
  endfunction

  function automatic void add_burst(int group, int bin, int count);
    burst_group.push_back(group);
    burst_bin.push_back(bin);
    burst_left.push_back(count);
  endfunction

  // Three returns at new places, spread over the range every group sees
  function automatic void draw_returns();
    scene_returns = 0;
    add_return(random_range(20, 280), random_range(0, 3), random_range(14, 22));
    add_return(random_range(320, 600), random_range(0, 4), random_range(8, 14));
    add_return(random_range(640, 860), random_range(1, 5), random_range(4, 9));
  endfunction

  function automatic int sensor_offset(int dither);
    return int'((longint'(dither) * tdc_bins_e4 + 5000) / 10000);
  endfunction

  function automatic int interference_bin(int group);
    return 60 + ((px.number * 37 + group * 113) % 800);
  endfunction

  // True bin of one photon, or -1 for background
  function automatic int scene_bin(int group);
    int total = noise_weight + interference_weight;
    int pick;
    for (int i = 0; i < scene_returns; i++) total += return_weight[i];
    if (total == 0) return -1;
    pick = random_below(total);
    for (int i = 0; i < scene_returns; i++) begin
      if (pick < return_weight[i]) begin
        int spread = return_spread[i];
        return return_bin[i] + random_range(0, spread) + random_range(0, spread) - spread;
      end
      pick -= return_weight[i];
    end
    if (pick < interference_weight) return interference_bin(group);
    return -1;
  endfunction

  // TDC code of one photon of a group, or the no-hit code
  function automatic int scene_code(int group);
    int offset = sensor_offset(px.dither[group]);
    int chip_offset = px.settings.offset(px.dither[group]);
    int bin;
    int code;
    if (nohit_percent > 0 && random_below(100) < nohit_percent) return NO_HIT;
    if (negative_percent > 0 && chip_offset > 0 && random_below(100) < negative_percent) return random_below(chip_offset);
    if (px_current_index == 0 && first_shot_bin >= 0) bin = first_shot_bin;
    else if (px_current_index == px.settings.shots - 1 && last_shot_bin >= 0) bin = last_shot_bin;
    else if (pattern_bin >= 0) begin
      int steps[8] = '{0, 0, 0, 1, 2, 3, 4, -2};
      bin = pattern_bin + steps[random_below(8)];
    end else begin
      bin = scene_bin(group);
    end
    if (bin < 0) bin = random_below(1023 - offset);
    code = bin + offset;
    return (code > 1022) ? NO_HIT : code;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Pixel tracking

  function automatic void open_pixel();
    px = new(registers, pixel_number_next);
    usable_reading = px.settings.usable_limit();
    pixel_number_next++;
    pixels_opened++;
    pixel_open = 1'b1;
    px_sending = 1'b0;
    px_shots_seen = 0;
    px_window_end = NEVER;
    foreach (px_group_tag[g]) px_group_tag[g] = 0;
    if (scene_random_returns) draw_returns();
  endfunction

  // The fuse pass of a pixel from its last shot. The request of a shot is held for two core cycles and the first out_clk
  // rise that samples it raises shot_start, 1 or 2 cycles after the request starts. With an odd SHOT_PERIOD the interval
  // from the shot before tells which: SHOT_PERIOD + 1 after a rise 1 cycle behind its request means this rise is 2
  // cycles behind. Reads start DRAIN + 11 cycles after the request of the last shot, and the pass takes FUSE_PASS_CYCLES
  // from its first read through its peak_done cycle.
  //
  // A zero-delay simulation may let the out_clk registers take the request at the core edge that raises it, and then
  // every pass starts one cycle later than this count says. The power window therefore starts one cycle late and keeps
  // the 518 cycles that lie inside the pass either way.
  localparam int FUSE_PASS_CYCLES = 519;
  real pass_from[int];
  real pass_to[int];

  function automatic void time_pass(longint spacing);
    int lag;
    int drain = (px.settings.drain == 0) ? 1 : px.settings.drain;
    if (px.settings.shot_period % 2 == 0) return;
    lag = (spacing == px.settings.shot_period + 1) ? 2 : 1;
    pass_from[px.number] = previous_tick_time + real'(drain + 11 - lag) * core_period;
    pass_to[px.number] = pass_from[px.number] + real'(FUSE_PASS_CYCLES) * core_period;
  endfunction

  function automatic void pixel_shot(int tag);
    int index;
    longint spacing = 0;
    if (!pixel_open) open_pixel();
    index = px_shots_seen;
    if (index >= px.settings.shots) begin
      fail($sformatf("pixel %0d: shot_start during the drain time after its last shot", px.number));
      return;
    end
    if (index > 0) begin
      spacing = 2 * (out_tick - px_last_shot_tick);
      if (spacing < px.settings.shot_period - 1 || spacing > px.settings.shot_period + 1)
        fail($sformatf("pixel %0d shot %0d: %0d core cycles after the one before, SHOT_PERIOD is %0d", px.number, index, spacing,
                       px.settings.shot_period));
    end else begin
      if (cycle < previous_pass_end)
        fail($sformatf("pixel %0d: first shot %0d core cycles before the pixel before can have ended its fuse pass", px.number,
                       previous_pass_end - cycle));
      first_shot_cycle[px.number] = cycle;
      px_first_shot_cycle = cycle;
    end
    pending_tag = tag;
    pending_group = index % groups;
    pending_index = index;
    px_last_shot_tick = out_tick;
    px_last_shot_cycle = cycle;
    px_shots_seen++;
    if (px_shots_seen == px.settings.shots) begin
      px_window_end = cycle + px.settings.drain - WINDOW_MARGIN;
      if (index > 0) time_pass(spacing);
    end
  endfunction

  function automatic void pixel_trigger(int delay);
    int group = pending_group;
    if (delay > px.settings.dither_max)
      fail($sformatf("pixel %0d: trigger delay %0d above DITHER_MAX %0d", px.number, delay, px.settings.dither_max));
    if (px.dither_known[group]) begin
      if (px.dither[group] != delay)
        fail($sformatf("pixel %0d group %0d: trigger delay %0d, earlier shots of the group had %0d", px.number, group, delay,
                       px.dither[group]));
    end else begin
      for (int g = 0; g < groups; g++) begin
        if (px.dither_known[g] && px.dither[g] == delay)
          fail($sformatf("pixel %0d: groups %0d and %0d share dither %0d", px.number, g, group, delay));
      end
      px.set_dither(group, delay);
      if (delay > max_dither_seen) max_dither_seen = delay;
    end
    px_current_group = group;
    px_current_tag = pending_tag;
    px_current_index = pending_index;
    px_group_tag[group] = pending_tag;
    px_sending = 1'b1;
  endfunction

  // Held flag: the buffer of pixel n-2 was still streaming when the sequencer became ready for pixel n,
  // at the pass end of pixel n-1 or at the RUN write after it
  function automatic bit predict_held(int number);
    longint ended;
    longint ready_earliest;
    longint ready_latest;
    if (number < 2 || !pass_earliest.exists(number - 1)) return 1'b0;
    ready_earliest = pass_earliest[number - 1];
    ready_latest = pass_latest[number - 1];
    if (run_commit_cycle > ready_earliest) begin
      ready_earliest = run_commit_cycle;
      if (ready_latest < run_commit_cycle + 16) ready_latest = run_commit_cycle + 16;
    end
    ended = frame_end_cycle.exists(number - 2) ? frame_end_cycle[number - 2] : NEVER;
    if (ended < ready_earliest) return 1'b0;
    if (ended > ready_latest) begin
      if (ended != NEVER && first_shot_cycle[number] < ended - 4)
        fail($sformatf("pixel %0d started at cycle %0d with no free buffer (frame %0d ended at %0d)", number,
                       first_shot_cycle[number], number - 2, ended));
      return 1'b1;
    end
    fail($sformatf("bench timing: frame %0d ended at cycle %0d, within %0d..%0d where pixel %0d became ready", number - 2, ended,
                   ready_earliest, ready_latest, number));
    return 1'b0;
  endfunction

  function automatic void close_pixel();
    longint dither_code = 0;
    for (int g = 0; g < groups; g++) begin
      if (px.settings.shots > g && !px.dither_known[g]) fail($sformatf("pixel %0d: no trigger delay seen for group %0d", px.number, g));
      dither_code = dither_code * 16 + px.dither[g];
    end
    if (px.settings.shots >= groups) dither_sets.push_back(dither_code);
    pass_earliest[px.number] = px_last_shot_cycle + px.settings.drain + SWEEP_CYCLES;
    previous_pass_end = px_last_shot_cycle + px.settings.drain + FUSE_PASS_CYCLES;
    pass_latest[px.number] = px_last_shot_cycle + px.settings.drain + 560;
    px.held = predict_held(px.number);
    px.overflow = px_overflow_expected;
    px_overflow_expected = 1'b0;
    px.finish();
    expected_frames.push_back(px);
    expected_events += px.histograms.accumulated;
    expected_drop_negative += px.histograms.dropped_negative;
    expected_saturations += px.histograms.saturations;
    expected_pixels++;
    if (px.held) expected_stalls++;
    if (fuse_traffic) begin
      fuse_traffic_from = px_last_shot_cycle + px.settings.drain + WINDOW_MARGIN;
      fuse_traffic_to = px_last_shot_cycle + px.settings.drain + 300;
    end
    pixel_open = 1'b0;
    px_sending = 1'b0;
    pixels_closed++;
    last_close_cycle = cycle;
  endfunction

  // Forget the pixel in progress and every frame still owed, as a reset does
  function automatic void abandon_pixels();
    usable_reading = 1023;
    pixel_open = 1'b0;
    px_sending = 1'b0;
    expected_frames.delete();
    first_shot_cycle.delete();
    pass_earliest.delete();
    pass_latest.delete();
    frame_end_cycle.delete();
    pixel_number_next = 0;
    px_overflow_expected = 1'b0;
    fuse_traffic_to = 0;
    pass_from.delete();
    pass_to.delete();
    previous_pass_end = 0;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // East bus: shots, triggers and frames, sampled on out_clk rising edges

  clocking east @(posedge out_clk);
    input out_valid, out_frame, out_data, shot_start, laser_trig;
  endclocking

  function automatic void watch_out_clock();
    if (tick_time_valid) begin
      real period = $realtime - last_tick_time;
      if (period < 2.0 * core_period - 0.01 || period > 2.0 * core_period + 0.01)
        fail($sformatf("out_clk period %0.3f ns, twice the core clock is %0.3f ns", period, 2.0 * core_period));
    end
    previous_tick_time = last_tick_time;
    last_tick_time = $realtime;
    tick_time_valid = 1'b1;
  endfunction

  function automatic void watch_shots(logic start, logic trigger);
    if (start) begin
      if (shot_previous) begin
        fail("shot_start high for more than one out_clk period");
      end else begin
        if (waiting_trigger && shot_in_pixel && tracking) fail("shot_start before the laser_trig of the shot before");
        shots_seen_total++;
        shot_tick = out_tick;
        last_shot_cycle_any = cycle;
        waiting_trigger = 1'b1;
        if (tracking) begin
          shot_in_pixel = 1'b1;
          pixel_shot(shot_count % 16);
        end else begin
          shot_in_pixel = 1'b0;
          if ($realtime > pulses_allowed_until) fail("shot_start while no pixel may run");
        end
        shot_count++;
      end
    end
    if (trigger) begin
      if (trigger_previous) begin
        fail("laser_trig high for more than one out_clk period");
      end else if (!waiting_trigger) begin
        fail("laser_trig with no shot_start before it");
      end else begin
        waiting_trigger = 1'b0;
        if (shot_in_pixel && tracking && pixel_open) pixel_trigger(int'(out_tick - shot_tick));
        else if ($realtime > pulses_allowed_until) fail("laser_trig while no pixel may run");
      end
    end else if (waiting_trigger && out_tick - shot_tick > 15) begin
      waiting_trigger = 1'b0;
      if (shot_in_pixel && tracking) fail("no laser_trig within 15 out_clk periods of shot_start");
    end
    shot_previous = start;
    trigger_previous = trigger;
  endfunction

  function automatic void end_frame();
    frame_active = 1'b0;
    frame_seen = 1'b1;
    frame_stop_cycle = cycle;
    frame_stop_launch = previous_tick_time;
    if (frame_words != FRAME_WORDS) begin
      if (frame_abort_allowed) frames_aborted++;
      else fail($sformatf("frame of %0d words, %0d expected", frame_words, FRAME_WORDS));
      return;
    end
    frames_received++;
    if (frame_model == null) return;
    frame_end_cycle[frame_model.number] = cycle;
    if (first_shot_cycle.exists(frame_model.number + 2) && first_shot_cycle[frame_model.number + 2] < cycle - 4)
      fail($sformatf("pixel %0d started before the buffer of pixel %0d was free", frame_model.number + 2, frame_model.number));
    if (frame_mismatches > 6) fail($sformatf("pixel %0d: %0d frame words differ in all", frame_model.number, frame_mismatches));
  endfunction

  // With the bus idle at the end of a timed pass, the first word leaves 5 to 6 core cycles after it
  function automatic void check_frame_start(int number);
    real delay;
    if (!pass_to.exists(number) || (frame_seen && frame_stop_launch > pass_to[number] - 4.0 * core_period)) return;
    delay = (previous_tick_time - pass_to[number]) / core_period;
    prompt_frames++;
    if (delay < 4.99 || delay > 6.01)
      fail($sformatf("pixel %0d: first frame word %0.2f core cycles after the end of the pass timed from its last shot", number, delay));
  endfunction

  function automatic void receive_word(logic frame, logic valid, logic [15:0] data);
    if (valid !== frame) begin
      valid_faults++;
      if (valid_faults <= 4) fail($sformatf("out_valid %b with out_frame %b", valid, frame));
    end
    if (frame) begin
      if (!frame_active) begin
        if (frame_seen && idle_ticks < 2) fail($sformatf("%0d idle out_clk periods between frames", idle_ticks));
        frame_active = 1'b1;
        frame_words = 0;
        frame_mismatches = 0;
        frame_start_cycle = cycle;
        if (expected_frames.size() == 0) begin
          if (!frame_abort_allowed) fail("frame with no pixel behind it");
          frame_model = null;
        end else begin
          frame_model = expected_frames.pop_front();
          check_frame_start(frame_model.number);
        end
      end
      if (frame_model != null && frame_words < FRAME_WORDS && int'(data) != frame_model.frame[frame_words]) begin
        frame_mismatches++;
        if (frame_mismatches <= 6)
          fail($sformatf("pixel %0d frame word %0d (%s): expected %0d, seen %0d", frame_model.number, frame_words,
                         frame_model.word_name(frame_words), frame_model.frame[frame_words], data));
      end
      if (frame_words == FRAME_WORDS) fail("frame longer than 1032 words");
      frame_words++;
      idle_ticks = 0;
    end else begin
      if (frame_active) end_frame();
      idle_ticks++;
    end
  endfunction

  // Set where no frame may be on the bus: after rst_n until RUN, and while the soft reset holds the datapath
  bit frame_bus_quiet = 1'b0;
  int quiet_faults = 0;

  always @(east) begin
    if (monitor_on) begin
      out_tick++;
      watch_out_clock();
      watch_shots(east.shot_start, east.laser_trig);
      receive_word(east.out_frame, east.out_valid, east.out_data);
    end
    if (frame_bus_quiet && {east.out_frame, east.out_valid, east.out_data} !== '0) begin
      quiet_faults++;
      if (quiet_faults <= 4)
        fail($sformatf("out_frame %b, out_valid %b, out_data 0x%04h where no frame may run", east.out_frame, east.out_valid,
                       east.out_data));
    end
  end

  // Every east output changes only just after an out_clk rising edge, around every reset too. The value just after each
  // rise is kept, and the value held before every clk edge must equal it. In test mode the low data bits carry the scan
  // chains and rst_n clears the pad registers directly, so the check rests from a test_mode change to the next rise.
  wire [19:0] east_pins = {out_valid, out_frame, out_data, shot_start, laser_trig};
  logic [19:0] east_launch = '0;
  real east_launch_time = 0.0;
  bit east_enabled = 1'b0;
  bit east_armed = 1'b0;
  int east_faults = 0;

  clocking core_rise @(posedge clk);
    input east_pins, out_frame;
  endclocking

  clocking core_fall @(negedge clk);
    input east_pins, out_frame;
  endclocking

  always @(posedge out_clk) begin
    #(LAUNCH_SETTLE);
    east_launch = east_pins;
    east_launch_time = $realtime - LAUNCH_SETTLE;
    east_armed = east_enabled && !test_mode;
  end

  always @(posedge test_mode or negedge test_mode) east_armed = 1'b0;

  function automatic void check_east(logic [19:0] seen);
    if (!east_armed || seen === east_launch) return;
    east_faults++;
    if (east_faults <= 4)
      fail($sformatf("east outputs {out_valid, out_frame, out_data, shot_start, laser_trig} launched as 0x%05h at the out_clk rise at %0.3f ns, 0x%05h before this clk edge",
                     east_launch, east_launch_time, seen));
    east_launch = seen;
  endfunction

  always @(core_rise) check_east(core_rise.east_pins);
  always @(core_fall) check_east(core_fall.east_pins);

  // Sign-off power window: the fuse pass of one chosen pixel, during which a frame must stream throughout
  int power_pixel = -1;
  int power_samples = 0;
  int power_faults = 0;

  function automatic real power_from();
    return pass_from[power_pixel] + core_period;
  endfunction

  function automatic void check_power_window(logic frame);
    if (power_pixel < 0 || !pass_to.exists(power_pixel)) return;
    if ($realtime <= power_from() || $realtime > pass_to[power_pixel] + 0.001) return;
    power_samples++;
    if (frame !== 1'b1) begin
      power_faults++;
      if (power_faults <= 4) fail($sformatf("out_frame %b in the fuse pass of pixel %0d", frame, power_pixel));
    end
  endfunction

  always @(core_rise) check_power_window(core_rise.out_frame);
  always @(core_fall) check_power_window(core_fall.out_frame);

  // out_clk follows clk edge for edge in test mode
  bit test_clock_watch = 1'b0;
  int test_clock_rises = 0;
  int test_clock_faults = 0;
  real test_clock_last = 0.0;

  always @(posedge out_clk) begin
    if (test_clock_watch) begin
      real period;
      period = $realtime - test_clock_last;
      if (test_clock_rises > 0 && (period < core_period - 0.01 || period > core_period + 0.01)) begin
        test_clock_faults++;
        if (test_clock_faults <= 4) fail($sformatf("out_clk period %0.3f ns in test mode, clk period %0.3f ns", period, core_period));
      end
      test_clock_last = $realtime;
      test_clock_rises++;
    end
  end

  // ---------------------------------------------------------------------------------------------
  // West bus: one transfer every ev_clk period, data changing 3 ns after the rising edge

  // Each transfer is logged with the ev_clk edge that samples it
  function automatic void log_transfer(int events);
    if (!log_traffic) return;
    logged_time.push_back($realtime - EVENT_DATA_DELAY + event_period);
    logged_events.push_back(events);
  endfunction

  function automatic int count_codes(int code0, int code1);
    return int'(code0 != NO_HIT) + int'(code1 != NO_HIT);
  endfunction

  function automatic void drive_codes(bit valid, int tag, int code0, int code1);
    ev_valid = valid;
    ev_data = {4'(tag), 10'(code1), 10'(code0)};
  endfunction

  function automatic void pixel_transfer();
    int group = px_current_group;
    int tag = px_current_tag;
    int code0;
    int code1;
    int chosen = -1;
    for (int i = 0; i < burst_left.size(); i++) begin
      if (px.dither_known[burst_group[i]]) begin
        chosen = i;
        break;
      end
    end
    if (chosen >= 0) begin
      int offset;
      group = burst_group[chosen];
      tag = px_group_tag[group];
      offset = sensor_offset(px.dither[group]);
      code0 = burst_bin[chosen] + offset;
      if (code0 > 1022) code0 = NO_HIT;
      code1 = (burst_left[chosen] >= 2) ? code0 : NO_HIT;
      burst_left[chosen] -= 2;
      if (burst_left[chosen] <= 0) begin
        burst_group.delete(chosen);
        burst_bin.delete(chosen);
        burst_left.delete(chosen);
      end
    end else if (quiet_after_bursts) begin
      code0 = NO_HIT;
      code1 = NO_HIT;
    end else begin
      if (gap_percent > 0 && random_below(100) < gap_percent) begin
        drive_codes(1'b0, random_below(16), random_below(1024), random_below(1024));
        return;
      end
      code0 = scene_code(group);
      code1 = scene_code(group);
    end
    drive_codes(1'b1, tag, code0, code1);
    void'(px.add_event(group, code0));
    void'(px.add_event(group, code1));
    pixel_transfers++;
    if (code0 != NO_HIT && code1 != NO_HIT) full_rate_transfers++;
  endfunction

  // Transfers while accept is low: dropped and counted, or ignored while the bus is in reset
  function automatic void idle_transfer(bit counted);
    int code0 = random_below(1023);
    int code1 = (random_below(4) == 0) ? NO_HIT : random_below(1023);
    drive_codes(1'b1, random_below(16), code0, code1);
    if (counted) expected_drop_idle += count_codes(code0, code1);
    log_transfer(count_codes(code0, code1));
  endfunction

  function automatic void drive_transfer();
    if (pixel_open && px_shots_seen == px.settings.shots && cycle >= px_window_end) close_pixel();
    if (pause_transfers > 0) begin
      pause_transfers--;
      drive_codes(1'b0, random_below(16), random_below(1024), random_below(1024));
    end else if (pixel_open && px_sending && cycle < px_window_end) begin
      pixel_transfer();
    end else if (!pixel_open && cycle >= fuse_traffic_from && cycle < fuse_traffic_to) begin
      idle_transfer(1'b1);
    end else if (!pixel_open && (idle_traffic || reset_traffic)) begin
      idle_transfer(idle_traffic);
    end else begin
      drive_codes(1'b0, random_below(16), random_below(1024), random_below(1024));
    end
  endfunction

  always @(posedge ev_clk) begin
    #(EVENT_DATA_DELAY);
    if (!test_mode) drive_transfer();
  end

  function automatic int logged_events_from(real from_time);
    int total = 0;
    foreach (logged_time[i]) if (logged_time[i] >= from_time) total += logged_events[i];
    return total;
  endfunction

  // ---------------------------------------------------------------------------------------------
  // SPI master, mode 0: MOSI changes after the falling edge, MISO sampled on rising edges 17 to 32

  task automatic spi_frame(input int command, input int write_data, output int read_data, input int edges = 32,
                           input real gap = 40.0);
    logic [31:0] shift = {8'(command), 8'h00, 16'(write_data)};
    bit reading = command[7];
    real half = spi_period / 2.0;
    read_data = 0;
    spi_cs_n = 1'b0;
    spi_mosi = shift[31];
    for (int e = 1; e <= edges; e++) begin
      #(half);
      if (reading && e >= 17 && e <= 32) begin
        read_data = (read_data << 1) | int'(spi_miso);
      end else if (spi_miso !== 1'b0) begin
        fail($sformatf("spi_miso %b before edge %0d, where it carries no read data", spi_miso, e));
      end
      spi_sclk = 1'b1;
      spi_edge_number = e;
      if (e == 8) spi_edge8_cycle = cycle;
      if (e == 32) begin
        spi_commit_cycle = cycle;
        spi_commit_time = $realtime;
      end
      #(half);
      spi_sclk = 1'b0;
      if (e < 32) spi_mosi = shift[31 - e];
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_edge_number = 0;
    #(gap);
    if (spi_miso !== 1'b0) fail("spi_miso not 0 with spi_cs_n high");
  endtask

  task automatic reg_write(int address, int data);
    int ignored;
    spi_frame(address & 'h7F, data, ignored);
    registers.write(address, data);
    if (address == REG_CTRL) begin
      if ((data & CTRL_RUN) != 0 && ((control & CTRL_RUN) == 0 || (control & CTRL_SOFT_RESET) != 0)) run_commit_cycle = spi_commit_cycle;
      control = data & (CTRL_RUN | CTRL_SOFT_RESET);
      if (control == CTRL_RUN) frame_bus_quiet = 1'b0;
    end
  endtask

  task automatic reg_read(int address, output int data);
    spi_frame('h80 | (address & 'h7F), 0, data);
  endtask

  task automatic expect_register(int address, int value, string what);
    int seen;
    reg_read(address, seen);
    if (seen != (value & 'hFFFF)) fail($sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h", what, address, seen, value & 'hFFFF));
  endtask

  task automatic read_status(output int status);
    reg_read(REG_STATUS, status);
  endtask

  task automatic read_events(output longint events);
    int low;
    int high;
    reg_read(REG_EVENTS_LO, low);
    reg_read(REG_EVENTS_HI, high);
    events = (longint'(high) << 16) | longint'(low);
  endtask

  function automatic int saturated(longint value);
    return (value > 65535) ? 65535 : int'(value);
  endfunction

  task automatic check_counters(string when);
    longint events;
    read_events(events);
    if (events != (expected_events & 64'hFFFF_FFFF)) fail($sformatf("%s: EVENTS %0d, expected %0d", when, events, expected_events));
    expect_register(REG_DROP_IDLE, saturated(expected_drop_idle), {when, ": DROP_IDLE"});
    expect_register(REG_DROP_NEG, saturated(expected_drop_negative), {when, ": DROP_NEG"});
    expect_register(REG_FIFO_OVF, saturated(expected_fifo_overflow), {when, ": FIFO_OVF"});
    expect_register(REG_STALLS, saturated(expected_stalls), {when, ": STALLS"});
    expect_register(REG_PIXELS, saturated(expected_pixels), {when, ": PIXELS"});
    expect_register(REG_SATURATIONS, saturated(expected_saturations), {when, ": SATURATIONS"});
  endtask

  function automatic void zero_expected_counters();
    expected_events = 0;
    expected_drop_idle = 0;
    expected_drop_negative = 0;
    expected_fifo_overflow = 0;
    expected_stalls = 0;
    expected_pixels = 0;
    expected_saturations = 0;
  endfunction

  task automatic clear_counters();
    reg_write(REG_CMD, CMD_CNT_CLEAR);
    zero_expected_counters();
  endtask

  // EVENTS after a reset in mid-traffic lies within bounds and is then taken as it reads; a dropped pixel
  // leaves every other counter as it was
  task automatic resync_counters(longint events_low, longint events_high, string when);
    longint events;
    read_events(events);
    if (events < events_low || events > events_high)
      fail($sformatf("%s: EVENTS %0d outside %0d..%0d", when, events, events_low, events_high));
    expected_events = events;
    check_counters(when);
  endtask

  function automatic longint events_so_far();
    return expected_events + (pixel_open ? longint'(px.histograms.accumulated) : 0);
  endfunction

  // ---------------------------------------------------------------------------------------------
  // Sequences

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void reset_bench_state();
    monitor_on = 1'b0;
    tracking = 1'b0;
    shot_count = 0;
    shot_previous = 1'b0;
    trigger_previous = 1'b0;
    waiting_trigger = 1'b0;
    tick_time_valid = 1'b0;
    abandon_pixels();
    frame_active = 1'b0;
    frame_model = null;
    idle_ticks = 2;
    zero_expected_counters();
    registers.set_defaults();
    control = 0;
    frame_bus_quiet = 1'b0;
  endfunction

  // Clock edges and out_clk rises, for the reset bounds
  int out_clk_rises = 0;
  real clk_edge_time = 0.0;

  always @(posedge out_clk) out_clk_rises++;
  always @(posedge clk or negedge clk) clk_edge_time = $realtime;

  real ev_release_delay = 5.0;

  function automatic bit near_clk_edge(real after, real margin);
    real half = core_period / 2.0;
    real phase = $realtime - clk_edge_time + after;
    phase = phase - $floor(phase / half) * half;
    return phase < margin || phase > half - margin;
  endfunction

  // rst_n low for at least low_ns, from a quarter clk period after a rising edge. Edges are counted from the first clk
  // rise after rst_n changes, as the interface does. The release comes a quarter period after a clk rise, or with
  // release_on_ev_clk 5 or 7 ns after an ev_clk rise, whichever is further from a clk edge, which fixes the ev_clk edges
  // that follow it. The bench's shot count restarts with the chip's.
  task automatic pulse_reset(real low_ns, bit release_on_ev_clk = 1'b0);
    real fallen;
    int edge_number = 0;
    int last_rise = 0;
    int rises = 0;
    int rises_seen;
    logic [19:0] launched;

    // Entry: the last out_clk rises end the pulses and the frame, then out_clk stops low
    @(posedge clk);
    #(core_period / 4.0);
    launched = east_pins;
    rises_seen = out_clk_rises;
    rst_n = 1'b0;
    fallen = $realtime;
    reset_bench_state();
    #1;
    if (spi_miso !== 1'b0) fail("spi_miso not 0 while rst_n is low");
    while (edge_number < 8 || $realtime < fallen + low_ns) begin
      @(posedge clk);
      edge_number++;
      #(LAUNCH_SETTLE);
      if (out_clk_rises != rises_seen) begin
        rises_seen = out_clk_rises;
        rises++;
        last_rise = edge_number;
        if (edge_number > OUT_CLK_LAST_RISE_MAX) fail($sformatf("out_clk rose at clk edge %0d after rst_n fell", edge_number));
        if (rises > 1 && ((east_pins[1] & ~launched[1]) || (east_pins[0] & ~launched[0])))
          fail($sformatf("shot_start %b laser_trig %b began at out_clk rise %0d after rst_n fell", east_pins[1], east_pins[0], rises));
        launched = east_pins;
      end
      if (edge_number > OUT_CLK_LAST_RISE_MAX && (out_clk !== 1'b0 || east_pins !== '0))
        fail($sformatf("out_clk %b and east outputs 0x%05h at clk edge %0d after rst_n fell", out_clk, east_pins, edge_number));
    end
    if (last_rise < OUT_CLK_LAST_RISE_MIN)
      fail($sformatf("last out_clk rise at clk edge %0d after rst_n fell, %0d to %0d expected", last_rise, OUT_CLK_LAST_RISE_MIN,
                     OUT_CLK_LAST_RISE_MAX));
    if (launched !== '0) fail($sformatf("east outputs 0x%05h from the last out_clk rise after rst_n fell", launched));

    // Release, then out_clk starts at a fixed clk edge and the bus stays quiet until RUN
    if (release_on_ev_clk) begin
      @(posedge ev_clk);
      ev_release_delay = near_clk_edge(5.0, 1.0) ? 7.0 : 5.0;
      #(ev_release_delay);
    end else begin
      @(posedge clk);
      #(core_period / 4.0);
    end
    rst_n = 1'b1;
    monitor_on = 1'b1;
    tracking = 1'b1;
    frame_bus_quiet = 1'b1;
    fork
      begin
        int rises_before = out_clk_rises;
        int release_edge = 0;
        while (out_clk_rises == rises_before && release_edge < 3 * OUT_CLK_FIRST_RISE_MAX) begin
          @(posedge clk);
          release_edge++;
          #(LAUNCH_SETTLE);
        end
        if (release_edge < OUT_CLK_FIRST_RISE_MIN || release_edge > OUT_CLK_FIRST_RISE_MAX)
          fail($sformatf("out_clk first rose at clk edge %0d after rst_n rose, %0d to %0d expected", release_edge,
                         OUT_CLK_FIRST_RISE_MIN, OUT_CLK_FIRST_RISE_MAX));
      end
    join_none
  endtask

  task automatic read_groups();
    int info;
    reg_read(REG_INFO, info);
    if ((info >> 8) != REVISION) fail($sformatf("INFO revision %0d, expected %0d", info >> 8, REVISION));
    groups = info & 'hF;
    if (groups < 6 || groups > 10) begin
      fail($sformatf("INFO gives %0d groups, outside 6 to 10", groups));
      groups = 8;
    end
    registers = new(groups);
  endtask

  task automatic start_up();
    pulse_reset(200.0);
    read_groups();
    expect_register(REG_ID, CHIP_ID, "after reset");
  endtask

  task automatic configure(int shots, int period, int drain, int dither_max = -1, int bins_per_tick = 'h1000,
                           int rank = -1, int min_sep = 8);
    reg_write(REG_SHOTS, shots);
    reg_write(REG_SHOT_PERIOD, period);
    reg_write(REG_DRAIN, drain);
    reg_write(REG_DITHER_MAX, (dither_max < 0) ? groups - 1 : dither_max);
    reg_write(REG_BINS_PER_TICK, bins_per_tick);
    reg_write(REG_RANK, (rank < 0) ? (groups - 1) / 2 : rank);
    reg_write(REG_MIN_SEP, min_sep);
  endtask

  task automatic wait_until_idle(string what, int timeout_cycles = 400000);
    longint limit = cycle + timeout_cycles;
    while (pixel_open || expected_frames.size() > 0 || frame_active || cycle < last_close_cycle + 600) begin
      wait_cycles(16);
      if (cycle > limit) begin
        fail($sformatf("%s: time-out with %0d frames still owed", what, expected_frames.size() + int'(pixel_open)));
        finish_run();
      end
    end
  endtask

  task automatic wait_pixels_opened(int target, string what, int timeout_cycles = 400000);
    longint limit = cycle + timeout_cycles;
    while (pixels_opened < target) begin
      wait_cycles(8);
      if (cycle > limit) begin
        fail($sformatf("%s: time-out waiting for pixel %0d to start", what, target - 1));
        finish_run();
      end
    end
  endtask

  task automatic wait_shots(int target, string what, int timeout_cycles = 400000);
    longint limit = cycle + timeout_cycles;
    while (!(pixel_open && px_shots_seen >= target)) begin
      wait_cycles(1);
      if (cycle > limit) begin
        fail($sformatf("%s: time-out waiting for shot %0d", what, target - 1));
        finish_run();
      end
    end
  endtask

  task automatic wait_status(int mask, int value, string what, int timeout_cycles = 200000);
    longint limit = cycle + timeout_cycles;
    int status;
    read_status(status);
    while ((status & mask) != value) begin
      if (cycle > limit) begin
        fail($sformatf("%s: STATUS 0x%04h, waiting for 0x%04h under mask 0x%04h", what, status, value, mask));
        finish_run();
      end
      read_status(status);
    end
  endtask

  // A number of pixels back to back, then the frames they owe
  task automatic run_pixels(int count, string what);
    int target = pixels_opened + count;
    int value;
    reg_write(REG_CTRL, CTRL_RUN);
    wait_pixels_opened(pixels_opened + 1, what);
    expect_register(REG_USABLE_LIMIT, registers.usable_limit(), {what, ": USABLE_LIMIT during a pixel"});
    wait_pixels_opened(target, what);
    reg_write(REG_CTRL, 0);
    wait_until_idle(what);
    reg_read(REG_FUSE_CYCLES, value);
    if (value <= SWEEP_CYCLES || value > 522) fail($sformatf("%s: FUSE_CYCLES %0d, outside 513 to 522", what, value));
  endtask

  // Soft reset written in mid-traffic; EVENTS must land between the counts before and after
  task automatic soft_reset_in_traffic(string what, output longint events_low, output longint events_high);
    snapshot_events = -1;
    fork
      begin
        wait (spi_edge_number == 23);
        snapshot_events = events_so_far();
      end
    join_none
    tracking = 1'b0;
    pulses_allowed_until = $realtime + 1400.0 + RESET_REACH * core_period;
    frame_abort_allowed = 1'b1;
    aborted_before = frames_aborted;
    reg_write(REG_CTRL, CTRL_SOFT_RESET | CTRL_RUN);
    pulses_allowed_until = spi_commit_time + (RESET_REACH + 2) * core_period;
    if (frames_aborted != aborted_before && frame_stop_cycle < spi_commit_cycle)
      fail($sformatf("%s: frame cut %0d core cycles before the soft reset was written", what, spi_commit_cycle - frame_stop_cycle));
    wait_cycles(RESET_REACH);
    events_high = events_so_far();
    events_low = snapshot_events;
    abandon_pixels();
    wait_cycles(4);
    if (frame_active) fail($sformatf("%s: frame still running %0d core cycles after the soft reset", what, 2 * RESET_REACH));
    if (frames_aborted != aborted_before && frame_stop_launch > spi_commit_time + SOFT_RESET_CUT_CYCLES * core_period + 0.01)
      fail($sformatf("%s: frame cut at the out_clk rise %0.1f core cycles after edge 32 of the soft reset write", what,
                     (frame_stop_launch - spi_commit_time) / core_period));
    frame_bus_quiet = 1'b1;
  endtask

  // Release the soft reset and check that the sweep holds the first shot back
  task automatic soft_reset_release(int control, string what);
    int status;
    reg_write(REG_CTRL, control);
    release_cycle = spi_commit_cycle;
    release_time = spi_commit_time;
    release_shots = shots_seen_total;
    tracking = 1'b1;
    frame_abort_allowed = 1'b0;
    read_status(status);
    if ((status & STATUS_SWEEP_BUSY) == 0) fail($sformatf("%s: SWEEP_BUSY not set just after the release", what));
    if ((status & STATUS_DP_IN_RESET) != 0) fail($sformatf("%s: DP_IN_RESET still set after the release", what));
    if (shots_seen_total != release_shots) fail($sformatf("%s: shot_start during the clear sweep", what));
    if (control & CTRL_RUN) begin
      fork
        begin
          wait (shots_seen_total != release_shots);
          if (cycle < release_cycle + SWEEP_CYCLES)
            fail($sformatf("first shot %0d core cycles after a soft reset release, the clear sweep takes %0d",
                           cycle - release_cycle, SWEEP_CYCLES));
        end
      join_none
    end
  endtask

  // ---------------------------------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    longint events;
    int longest;
    real rate;
    int distinct = 0;
    start_up();

    // Each pixel is shorter than a frame, so from pixel 1 on every pass runs while the frame before it streams. The odd
    // SHOT_PERIOD lets the bench time each pass from its last shot.
    configure(16, 77, 96);
    clear_scene();
    scene_random_returns = 1'b1;
    noise_weight = 50;
    interference_weight = 12;
    clear_counters();
    full_rate_transfers = 0;
    pixel_transfers = 0;
    power_pixel = 6;
    run_pixels(12, "workload");
    if (!pass_to.exists(power_pixel) || power_samples < 2 * (FUSE_PASS_CYCLES - 1))
      fail($sformatf("fuse pass of pixel %0d not timed, or out_frame sampled only %0d times in it", power_pixel, power_samples));
    if (prompt_frames == 0) fail("bench: no frame started on an idle bus, so the pass timing went unchecked");
    $display("FIGURE power_window_start_ns %0d", int'($ceil(power_from())));
    $display("FIGURE power_window_end_ns %0d", int'($floor(pass_to[power_pixel])));
    if (full_rate_transfers != pixel_transfers) fail("a workload transfer did not carry two codes");
    read_events(events);
    if (events != 2 * longint'(full_rate_transfers))
      fail($sformatf("EVENTS %0d from %0d full-rate transfers, expected %0d", events, full_rate_transfers, 2 * full_rate_transfers));
    rate = real'(events) * 1000.0 / (real'(full_rate_transfers) * event_period);
    reg_read(REG_FUSE_CYCLES_MAX, longest);
    $display("FIGURE event_rate_meps %0.3f", rate);
    $display("FIGURE fuse_cycles %0d", longest);
    if (longest > 522) fail($sformatf("longest fuse pass %0d cycles, above 522", longest));
    check_counters("workload");
    foreach (dither_sets[i]) begin
      bit repeated = 1'b0;
      for (int j = 0; j < i; j++) if (dither_sets[j] == dither_sets[i]) repeated = 1'b1;
      if (!repeated) distinct++;
    end
    if (distinct < 2) fail($sformatf("%0d pixels drew the same dither for every group", dither_sets.size()));
  endtask

  task automatic test_accumulate();
    int value;
    longint events_before;
    start_up();
    clear_counters();

    // Same bin and same word back to back, with gaps and no-hit codes, highest rank. With one shot
    // more than a multiple of GROUPS, the last shot of a pixel and the first of the next are both group 0.
    configure(2 * groups + 1, 96, 96, -1, 'h1000, groups - 1, 1);
    clear_scene();
    pattern_bin = 150;
    first_shot_bin = 150;
    last_shot_bin = 150;
    run_pixels(2, "full-rate patterns");
    gap_percent = 25;
    nohit_percent = 20;
    pattern_bin = 151;
    first_shot_bin = 151;
    last_shot_bin = 151;
    run_pixels(2, "patterns with gaps");
    check_counters("after the pattern pixels");

    // Events below the group's offset, and events during the fuse pass and between pixels
    configure(20, 100, 80, -1, 'h1000, -1, 8);
    clear_scene();
    scene_random_returns = 1'b1;
    noise_weight = 30;
    interference_weight = 10;
    negative_percent = 6;
    fuse_traffic = 1'b1;
    run_pixels(3, "negative bins and fuse-pass traffic");
    if (expected_drop_negative == 0) fail("bench: no event fell below its offset");
    idle_traffic = 1'b1;
    wait_cycles(300);
    idle_traffic = 1'b0;
    wait_cycles(50);
    check_counters("after dropped events");

    // FIFO overflow from a bus clock far above 57.5 MHz; the lost transfers all hit group 0 at bins
    // that every other group leaves empty, so the fused result below the top rank does not depend on them
    configure(16, 128, 160, -1, 'h1000, 2, 8);
    clear_scene();
    add_return(400, 1, 10);
    add_return(700, 0, 6);
    for (int i = 0; i < 8; i++) add_burst(0, 600 + 2 * i, 120);
    events_before = expected_events;
    px_overflow_expected = 1'b1;
    reg_write(REG_CTRL, CTRL_RUN);
    wait (pixel_open && px_sending);
    event_period = 10.0;
    wait_cycles(300);
    event_period = 17.391;
    pause_transfers = 24;
    reg_write(REG_CTRL, 0);
    wait_until_idle("overflow pixel");
    reg_read(REG_FIFO_OVF, value);
    if (value == 0) fail("FIFO_OVF still 0 after a bus clock of 100 MHz");
    expected_fifo_overflow = value;
    begin
      longint events;
      read_events(events);
      if (events + 2 * value != expected_events)
        fail($sformatf("overflow pixel: EVENTS %0d plus twice FIFO_OVF %0d is not the %0d events sent", events, value,
                       expected_events));
      expected_events = events;
    end
    check_counters("after the overflow pixel");
    if (expected_events == events_before) fail("bench: overflow pixel accumulated nothing");
  endtask

  function automatic void show_peaks(string what);
    note($sformatf("%s: peaks (%0d, %0d) (%0d, %0d) (%0d, %0d)", what, px.peaks.peak_bin[0], px.peaks.peak_value[0],
                   px.peaks.peak_bin[1], px.peaks.peak_value[1], px.peaks.peak_bin[2], px.peaks.peak_value[2]));
  endfunction

  // A peak list worked out by hand from the rules, against the model's
  function automatic void expect_peaks(string what, int bin0, int value0, int bin1, int value1, int bin2, int value2);
    int bin_of[PEAKS] = '{bin0, bin1, bin2};
    int value_of[PEAKS] = '{value0, value1, value2};
    for (int i = 0; i < PEAKS; i++) begin
      if (px.peaks.peak_bin[i] != bin_of[i] || px.peaks.peak_value[i] != value_of[i])
        fail($sformatf("%s: peak %0d is (%0d, %0d), worked out by hand as (%0d, %0d)", what, i, px.peaks.peak_bin[i],
                       px.peaks.peak_value[i], bin_of[i], value_of[i]));
    end
  endfunction

  task automatic test_peaks();
    int limit;
    int ignored;
    int high;
    start_up();
    clear_counters();
    reg_read(REG_EVENTS_LO, ignored);

    // Saturated plateau of two bins, a second return, a plateau at the end of the usable range
    configure(3, 45000, 65535, -1, 'h1000, groups - 1, 1);
    limit = registers.usable_limit();
    clear_scene();
    quiet_after_bursts = 1'b1;
    add_burst(0, 300, 65540);
    add_burst(1, 301, 65538);
    add_burst(2, 299, 40);
    add_burst(2, 302, 30);
    add_burst(2, 520, 3000);
    add_burst(2, 519, 800);
    add_burst(2, 521, 800);
    add_burst(2, limit - 3, 200);
    add_burst(2, limit - 2, 200);
    add_burst(2, limit - 1, 200);
    add_burst(1, limit + 1, 2500);
    add_burst(2, limit + 1, 2500);
    add_burst(2, 640, 150);
    run_pixels(1, "saturated plateau");
    show_peaks($sformatf("saturated plateau, usable limit %0d", limit));
    expect_peaks("saturated plateau", 300, 65535, 520, 3000, limit - 3, 200);
    if (expected_saturations != 8) fail($sformatf("bench: %0d saturating increments, 8 planned", expected_saturations));
    // EVENTS_HI is copied by a read of EVENTS_LO that ends after edge 8
    spi_frame('h80 | REG_EVENTS_LO, 0, ignored, 12);
    reg_read(REG_EVENTS_HI, high);
    if (high != int'(expected_events >> 16))
      fail($sformatf("EVENTS_HI %0d after a cut read of EVENTS_LO, the count is %0d", high, expected_events));
    check_counters("after saturation");

    // Plateaus, ties and an empty slot at the median rank
    configure(groups, 128, 96, -1, 'h1000, -1, 4);
    clear_scene();
    quiet_after_bursts = 1'b1;
    for (int g = 0; g < groups; g++) begin
      add_burst(g, 200, 12);
      add_burst(g, 400, 8);
      add_burst(g, 600, 8);
      add_burst(g, 700, 10);
      add_burst(g, 701, 10);
      add_burst(g, 702, 10);
    end
    run_pixels(1, "ties and plateaus");
    show_peaks("ties and plateaus");
    expect_peaks("ties and plateaus", 200, 12, 700, 10, 400, 8);

    // The worked example of the specification: bins 198 to 206 of 0, 4, 9, 6, 8, 7, 9, 3, 0
    configure(groups, 128, 96, -1, 'h1000, -1, 8);
    clear_scene();
    quiet_after_bursts = 1'b1;
    for (int g = 0; g < groups; g++) begin
      int example[7] = '{4, 9, 6, 8, 7, 9, 3};
      for (int b = 0; b < 7; b++) add_burst(g, 199 + b, example[b]);
    end
    run_pixels(1, "worked example");
    show_peaks("worked example");
    expect_peaks("worked example", 200, 9, EMPTY_PEAK_BIN, 0, EMPTY_PEAK_BIN, 0);

    // No event at all: every slot empty
    clear_scene();
    run_pixels(1, "empty pixel");
    show_peaks("empty pixel");
    expect_peaks("empty pixel", EMPTY_PEAK_BIN, 0, EMPTY_PEAK_BIN, 0, EMPTY_PEAK_BIN, 0);

    // Wide noisy returns merged by the minimum separation
    foreach (return_bin[i]) return_bin[i] = 0;
    for (int sep = 0; sep < 3; sep++) begin
      configure(4 * groups, 128, 96, -1, 'h1000, -1, (sep == 0) ? 0 : (sep == 1) ? 8 : 24);
      clear_scene();
      add_return(250, 8, 10);
      add_return(262, 6, 6);
      add_return(500, 10, 12);
      add_return(800, 5, 5);
      noise_weight = 8;
      run_pixels(1, $sformatf("wide returns, MIN_SEP %0d", registers.min_sep));
      show_peaks($sformatf("wide returns, MIN_SEP %0d", registers.min_sep));
    end
    check_counters("after the peak pixels");
  endtask

  // Bins 798 to 806 of every group hold 0, 4, 9, 6, 8, 7, 9, 3, 0, and bin 850 holds 5 in half the groups
  function automatic void add_late_scene();
    int example[7] = '{4, 9, 6, 8, 7, 9, 3};
    clear_scene();
    quiet_after_bursts = 1'b1;
    for (int g = 0; g < groups; g++) begin
      for (int b = 0; b < 7; b++) add_burst(g, 799 + b, example[b]);
      if (g < groups / 2) add_burst(g, 850, 5);
    end
  endfunction

  task automatic test_ranks();
    int ranks[6] = '{0, 1, 3, 6, 7, 12};
    int shots[6] = '{17, 20, 21, 23, 9, 12};
    start_up();
    clear_counters();
    for (int i = 0; i < 6; i++) begin
      configure(shots[i], 80, 64, -1, 'h1000, ranks[i], 6);
      expect_register(REG_RANK, registers.rank, "RANK after a write");
      clear_scene();
      scene_random_returns = 1'b1;
      noise_weight = 30;
      interference_weight = 25;
      run_pixels(2, $sformatf("rank %0d over %0d shots", registers.rank, shots[i]));
    end

    // MIN_SEP and RANK written during a fuse pass act from the next pass. Both writes land before the pass
    // reaches bin 780, ahead of the worked example of the peak rules and of a bin that half the groups see.
    configure(groups, 128, 96, -1, 'h1000, -1, 8);
    add_late_scene();
    reg_write(REG_CTRL, CTRL_RUN);
    wait_pixels_opened(pixels_opened + 1, "writes during a pass");
    reg_write(REG_CTRL, 0);
    wait_shots(registers.shots, "writes during a pass");
    wait (cycle >= px_last_shot_cycle + registers.drain + 24);
    reg_write(REG_MIN_SEP, 0);
    reg_write(REG_RANK, groups - 2);
    if (spi_commit_cycle > px_last_shot_cycle + registers.drain + PASS_READS * 3 / 4)
      fail("bench: writes during a fuse pass committed too late");
    wait_until_idle("writes during a pass");
    expect_peaks("MIN_SEP 8 through writes during the pass", 800, 9, EMPTY_PEAK_BIN, 0, EMPTY_PEAK_BIN, 0);
    add_late_scene();
    run_pixels(1, "after writes during a pass");
    expect_peaks("MIN_SEP 0 after writes during the pass before", 800, 9, 804, 9, 802, 8);
    if (px.fused[850] != 5) fail($sformatf("model: bin 850 fused to %0d at rank %0d", px.fused[850], px.settings.rank));
    check_counters("after the rank pixels");
    shots_written_in_draw();
  endtask

  // A SHOTS write that lands in the dither draw acts from the next pixel. The clear sweep after a soft reset release
  // fixes the pixel start about 522 core cycles after edge 32 of the release, and the draw takes at least GROUPS cycles,
  // so the write is aimed to land a few cycles into it. It lands within 6 cycles of its edge 32, and the first shot is
  // sampled at least 6 cycles after the draw ends.
  localparam int SHOTS_AIM = 525;

  task automatic shots_written_in_draw();
    localparam int OLD_SHOTS = 12;
    localparam int NEW_SHOTS = 21;
    int ignored;
    real wait_ns;
    configure(OLD_SHOTS, 80, 64);
    clear_scene();
    noise_weight = 20;
    reg_write(REG_CTRL, CTRL_SOFT_RESET);
    abandon_pixels();
    soft_reset_release(CTRL_RUN, "SHOTS written in the draw");
    wait_ns = release_time + real'(SHOTS_AIM) * core_period - 31.5 * spi_period - $realtime;
    if (wait_ns < 0.0) fail("bench: SHOTS write aimed too late");
    else #(wait_ns);
    spi_frame(REG_SHOTS, NEW_SHOTS, ignored);
    wait_shots(1, "SHOTS written in the draw");
    if (first_shot_cycle[px.number] < spi_commit_cycle + 14) fail("bench: SHOTS write may have landed after the dither draw");
    registers.write(REG_SHOTS, NEW_SHOTS);
    wait_pixels_opened(pixels_opened + 1, "pixel after SHOTS written in the draw");
    reg_write(REG_CTRL, 0);
    wait_until_idle("SHOTS written in the draw");
    if (px.settings.shots != NEW_SHOTS) fail("bench: second pixel did not take the new SHOTS");
    check_counters("after SHOTS written in the draw");
  endtask

  task automatic test_resets();
    int fuse_cycles;
    longint events_low;
    longint events_high;
    longint released;
    real first_taken;
    real last_ignored;
    int value;
    int status;
    start_up();
    configure(16, 96, 80);
    clear_scene();
    scene_random_returns = 1'b1;
    noise_weight = 40;
    interference_weight = 10;
    clear_counters();

    // rst_n alone, in mid-accumulation with the frame before streaming. The release comes a few ns after an ev_clk rise,
    // so the transfers sampled at the next EV_RESET_EDGES ev_clk rises are ignored and every later one counts in
    // DROP_IDLE. An SPI frame starts at once.
    reg_write(REG_CTRL, CTRL_RUN);
    wait_pixels_opened(2, "before rst_n");
    wait_shots(6, "before rst_n");
    if (!frame_active) fail("bench: no frame streaming when rst_n falls");
    reset_traffic = 1'b1;
    log_traffic = 1'b1;
    logged_time.delete();
    logged_events.delete();
    pulse_reset(300.0, 1'b1);
    released = cycle;
    first_taken = $realtime - ev_release_delay + (EV_RESET_EDGES + 1) * event_period;
    reg_write(REG_MIN_SEP, 5);
    expect_register(REG_MIN_SEP, 5, "first write after rst_n");
    read_status(status);
    if ((status & STATUS_SWEEP_BUSY) == 0) fail($sformatf("SWEEP_BUSY clear %0d core cycles after rst_n", cycle - released));
    reg_write(REG_MIN_SEP, 8);
    expect_register(REG_ID, CHIP_ID, "after rst_n");
    expect_register(REG_CTRL, 0, "after rst_n");
    expect_register(REG_SHOTS, 64, "after rst_n");
    expect_register(REG_SHOT_PERIOD, 256, "after rst_n");
    expect_register(REG_RANK, (groups - 1) / 2, "after rst_n");
    expect_register(REG_PIXEL_NUMBER, 0, "after rst_n");
    wait_cycles(200);
    reset_traffic = 1'b0;
    log_traffic = 1'b0;
    wait_cycles(100);
    reg_read(REG_DROP_IDLE, value);
    if (value != logged_events_from(first_taken - event_period / 2.0))
      fail($sformatf("DROP_IDLE %0d after rst_n, the transfers from ev_clk edge %0d after the release carry %0d events", value,
                     EV_RESET_EDGES + 1, logged_events_from(first_taken - event_period / 2.0)));
    if (logged_events_from(first_taken - 2.5 * event_period) == logged_events_from(first_taken - event_period / 2.0))
      fail("bench: no transfer at the ev_clk edges in reset after rst_n");
    expected_drop_idle = value;
    check_counters("after rst_n");
    configure(16, 96, 80);
    run_pixels(2, "after rst_n");

    // Soft reset alone, in mid-accumulation with a frame streaming
    reg_write(REG_CTRL, CTRL_RUN);
    wait_pixels_opened(pixels_opened + 2, "before the soft reset");
    reg_read(REG_FUSE_CYCLES, fuse_cycles);
    wait_shots(5, "before the soft reset");
    if (!frame_active) fail("bench: no frame streaming at the soft reset");
    soft_reset_in_traffic("soft reset", events_low, events_high);
    reset_traffic = 1'b1;
    read_status(status);
    if ((status & 'h1E0) != STATUS_DP_IN_RESET) fail($sformatf("STATUS 0x%04h during the soft reset", status));
    expect_register(REG_USABLE_LIMIT, 1023, "USABLE_LIMIT during the soft reset");
    expect_register(REG_FUSE_CYCLES, fuse_cycles, "FUSE_CYCLES kept through the soft reset");
    resync_counters(events_low, events_high, "soft reset");
    expect_register(REG_SHOTS, 16, "SHOTS kept through the soft reset");
    expect_register(REG_SHOT_PERIOD, 96, "SHOT_PERIOD kept through the soft reset");
    expect_register(REG_DRAIN, 80, "DRAIN kept through the soft reset");
    expect_register(REG_CTRL, CTRL_SOFT_RESET | CTRL_RUN, "CTRL during the soft reset");
    expect_register(REG_PIXEL_NUMBER, 0, "PIXEL_NUMBER during the soft reset");
    check_counters("during the soft reset with the bus busy");
    log_traffic = 1'b1;
    logged_time.delete();
    logged_events.delete();
    soft_reset_release(CTRL_RUN, "soft reset");
    last_ignored = release_time;
    first_taken = release_time + 7 * core_period + (EV_RESET_EDGES + 1) * event_period;
    reg_write(REG_CTRL, 0);
    wait_cycles(SWEEP_CYCLES);
    reset_traffic = 1'b0;
    log_traffic = 1'b0;
    wait_cycles(40);
    reg_read(REG_DROP_IDLE, value);
    // Transfers before edge 32 of the release are ignored, and those after the write, the hold register and the ev_clk
    // domain's synchronizer are all taken
    if (value - expected_drop_idle > logged_events_from(last_ignored) || value - expected_drop_idle < logged_events_from(first_taken))
      fail($sformatf("DROP_IDLE rose by %0d after the soft reset, transfers after the release carry %0d to %0d events",
                     value - expected_drop_idle, logged_events_from(first_taken), logged_events_from(last_ignored)));
    expected_drop_idle = value;
    run_pixels(2, "after the soft reset");
    check_counters("after the soft reset");

    // spi_cs_n alone: frames cut short while pixels run
    reg_write(REG_CTRL, CTRL_RUN);
    wait_pixels_opened(pixels_opened + 1, "before the cut frames");
    begin
      int ignored;
      spi_frame(REG_CTRL, 0, ignored, 31);
      spi_frame(REG_SHOTS, 40, ignored, 20);
      spi_frame('h80 | REG_SHOT_PERIOD, 0, ignored, 24);
    end
    expect_register(REG_SHOTS, 16, "read in the first cycle after a cut frame");
    expect_register(REG_CTRL, CTRL_RUN, "CTRL after a cut write");
    wait_pixels_opened(pixels_opened + 1, "after the cut frames");
    reg_write(REG_CTRL, 0);
    wait_until_idle("after the cut frames");
    begin
      int ignored;
      spi_frame(REG_DRAIN, 88, ignored, 40);
    end
    expect_register(REG_DRAIN, 88, "DRAIN after a frame of 40 edges");
    reg_write(REG_DRAIN, 80);
    check_counters("after the cut frames");
  endtask

  task automatic test_soft_reset_sweep();
    int lowest = 0;
    int highest = 0;
    int fired = 0;
    longint events_low;
    longint events_high;
    start_up();
    configure(16, 64, 64);
    clear_scene();
    add_return(180, 0, 10);
    add_return(430, 1, 8);
    noise_weight = 10;
    interference_weight = 10;
    clear_counters();
    for (int step = 0; step < 16; step++) begin
      longint target;
      real wait_ns;
      // The second pixel runs while the frame of the first streams. Aim the commit of the soft reset at one of its shot
      // starts, stepping by one core cycle and a half, so the frame is cut at both phases of out_clk.
      reg_write(REG_CTRL, CTRL_RUN);
      wait_pixels_opened(pixels_opened + 2, "second pixel before the soft reset");
      wait_shots(3, "shots before the soft reset");
      target = px_last_shot_cycle + 4 * 64;
      wait_ns = real'(target - cycle - 15 + step) * core_period + ((step % 2) ? core_period / 2.0 : 0.0) - 0.5 * spi_period
                - 31.0 * spi_period;
      if (wait_ns < 0) fail("bench: soft reset aimed too late");
      else #(wait_ns);
      soft_reset_in_traffic($sformatf("soft reset %0d", step), events_low, events_high);
      if (frames_aborted == aborted_before) fail($sformatf("bench: no frame streaming at soft reset %0d", step));
      wait_cycles(40);
      if (last_shot_cycle_any >= target - 2) fired++;
      lowest = (step == 0 || spi_commit_cycle - target < lowest) ? int'(spi_commit_cycle - target) : lowest;
      highest = (step == 0 || spi_commit_cycle - target > highest) ? int'(spi_commit_cycle - target) : highest;
      resync_counters(events_low, events_high, $sformatf("soft reset %0d", step));
      soft_reset_release(CTRL_RUN, $sformatf("soft reset %0d", step));
      wait_pixels_opened(pixels_opened + 1, "after the soft reset");
      reg_write(REG_CTRL, 0);
      wait_until_idle($sformatf("pixel after soft reset %0d", step));
    end
    note($sformatf("soft reset written from %0d to %0d core cycles around a shot_start rise, which %0d of 16 times still fired",
                   lowest, highest, fired));
    if (fired == 0 || fired == 16) fail("the soft reset sweep never crossed the shot start");
    check_counters("after the soft reset sweep");
  endtask

  // Test mode with scan_en 0 and the test clock, entered with spi_cs_n high, the event bus idle and rst_n low, all changed
  // in the low phase of clk. Every domain then runs on clk, and rst_n drives every reset.
  localparam real TEST_PERIOD = 40.0;
  real functional_period = 8.695;
  bit sclk_running = 1'b0;

  task automatic enter_test_mode();
    functional_period = core_period;
    core_period = TEST_PERIOD;
    wait_cycles(2);
    @(negedge clk);
    test_mode = 1'b1;
    scan_en = 1'b0;
    rst_n = 1'b0;
    reset_bench_state();
    drive_codes(1'b0, 0, NO_HIT, NO_HIT);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    wait_cycles(2);
    #(TEST_PERIOD / 4.0);
  endtask

  task automatic leave_test_mode();
    @(negedge clk);
    spi_cs_n = 1'b1;
    test_mode = 1'b0;
    core_period = functional_period;
  endtask

  // Capture mode: after rst_n the SPI frame logic takes the first 32 rises of clk as one frame, whatever spi_cs_n and
  // spi_sclk do, and nothing more until the next rst_n. The first session writes SHOTS with spi_cs_n high, then offers a
  // write of DRAIN that must be ignored, and sends a few transfers on clk. Registers keep their values into functional
  // mode while rst_n stays high.
  task automatic test_mode_access();
    localparam int TEST_SHOTS = 'hA5C3;
    localparam int TEST_TRANSFERS = 5;
    logic [63:0] shift = {8'(REG_SHOTS), 8'h00, 16'(TEST_SHOTS), 8'(REG_DRAIN), 8'h00, 16'h1234};
    longint watch_from;

    enter_test_mode();
    rst_n = 1'b1;
    spi_mosi = shift[63];
    test_clock_rises = 0;
    test_clock_faults = 0;
    test_clock_watch = 1'b1;
    watch_from = cycle;
    for (int e = 1; e <= 64; e++) begin
      @(posedge clk);
      if (spi_miso !== 1'b0) fail($sformatf("spi_miso %b at clk edge %0d of a write frame in test mode", spi_miso, e));
      #(TEST_PERIOD / 10.0);
      if (e < 64) spi_mosi = shift[63 - e];
    end
    spi_mosi = 1'b0;

    // Transfers of one event each, taken outside any pixel
    for (int i = 0; i < TEST_TRANSFERS; i++) begin
      @(posedge clk);
      #(TEST_PERIOD / 10.0);
      drive_codes(1'b1, i, 100 + 7 * i, NO_HIT);
      @(posedge clk);
      #(TEST_PERIOD / 10.0);
      drive_codes(1'b0, 0, NO_HIT, NO_HIT);
    end
    wait_cycles(16);
    test_clock_watch = 1'b0;
    if (test_clock_rises < cycle - watch_from - 1 || test_clock_rises > cycle - watch_from + 1)
      fail($sformatf("%0d out_clk rises in %0d clk cycles of test mode", test_clock_rises, cycle - watch_from));

    leave_test_mode();
    wait_cycles(20);
    expect_register(REG_SHOTS, TEST_SHOTS, "SHOTS written over SPI in test mode with spi_cs_n high");
    expect_register(REG_DRAIN, 256, "DRAIN offered after the first 32 clk edges of test mode");
    expect_register(REG_DROP_IDLE, TEST_TRANSFERS, "DROP_IDLE from transfers in test mode");
  endtask

  // The second session reads ID in test mode with spi_cs_n high and spi_sclk running on its own. Read data bit i leaves on
  // spi_miso at clk rise 31 - i and is sampled at the falling edge after it. A second read command after rise 32 gets no
  // answer. Back in functional mode with spi_cs_n high, the next SPI frame works at once.
  task automatic test_mode_read();
    logic [63:0] shift = {8'h80 | 8'(REG_ID), 24'h000000, 8'h80 | 8'(REG_INFO), 24'h000000};
    int read_data = 0;

    enter_test_mode();
    sclk_running = 1'b1;
    fork
      while (sclk_running) begin
        #13.0;
        spi_sclk = ~spi_sclk;
      end
    join_none
    rst_n = 1'b1;
    spi_mosi = shift[63];
    for (int e = 1; e <= 64; e++) begin
      @(posedge clk);
      #(TEST_PERIOD / 10.0);
      if (e < 64) spi_mosi = shift[63 - e];
      @(negedge clk);
      if (e >= 16 && e <= 31) begin
        read_data = (read_data << 1) | int'(spi_miso);
      end else if (spi_miso !== 1'b0) begin
        fail($sformatf("spi_miso %b after clk rise %0d of test mode, where it carries no read data", spi_miso, e));
      end
    end
    spi_mosi = 1'b0;
    if (read_data != CHIP_ID) fail($sformatf("ID read in test mode with spi_cs_n high gives 0x%04h", read_data));
    sclk_running = 1'b0;
    #20.0;
    spi_sclk = 1'b0;

    leave_test_mode();
    #1.0;
    reg_write(REG_SHOTS, 'h3C5A);
    expect_register(REG_SHOTS, 'h3C5A, "first SPI write after test mode");
    expect_register(REG_ID, CHIP_ID, "first SPI read after test mode");
  endtask

  task automatic test_spi();
    int addresses[7] = '{REG_SHOTS, REG_SHOT_PERIOD, REG_DRAIN, REG_DITHER_MAX, REG_BINS_PER_TICK, REG_RANK, REG_MIN_SEP};
    int values[7];
    int value;
    test_mode_access();
    test_mode_read();

    // First access right after rst_n: write, then read back
    pulse_reset(200.0);
    #1;
    reg_write(REG_SHOTS, 'h1234);
    expect_register(REG_SHOTS, 'h1234, "first write after rst_n");
    read_groups();
    registers.write(REG_SHOTS, 'h1234);

    expect_register(REG_ID, CHIP_ID, "ID");
    expect_register(REG_INFO, (REVISION << 8) | groups, "INFO");
    expect_register(REG_CTRL, 0, "CTRL reset value");
    expect_register(REG_SHOT_PERIOD, 256, "SHOT_PERIOD reset value");
    expect_register(REG_DRAIN, 256, "DRAIN reset value");
    expect_register(REG_DITHER_MAX, groups - 1, "DITHER_MAX reset value");
    expect_register(REG_BINS_PER_TICK, 'h0E00, "BINS_PER_TICK reset value");
    expect_register(REG_RANK, (groups - 1) / 2, "RANK reset value");
    expect_register(REG_MIN_SEP, 8, "MIN_SEP reset value");
    expect_register(REG_USABLE_LIMIT, 1023, "USABLE_LIMIT reset value");
    expect_register(REG_BIST_FAIL_MAP, 0, "BIST_FAIL_MAP reset value");
    for (int address = 'h10; address <= 'h1A; address++) expect_register(address, 0, "counter reset value");

    // Back-to-back writes with the shortest chip-select gap, then every register read back
    for (int round = 0; round < 3; round++) begin
      for (int i = 0; i < 7; i++) begin
        case (round)
          0: values[i] = next_random() & 'hFFFF;
          1: values[i] = 0;
          default: values[i] = (i == 3 || i == 5) ? random_range(0, 15) : (i == 6) ? random_range(0, 1023) : random_range(1, 63);
        endcase
        reg_write(addresses[i], values[i]);
      end
      for (int i = 0; i < 7; i++) expect_register(addresses[i], registers.read(addresses[i]), $sformatf("write round %0d", round));
      expect_register(REG_USABLE_LIMIT, usable_reading, $sformatf("USABLE_LIMIT after write round %0d", round));
    end
    reg_write(REG_CTRL, CTRL_SOFT_RESET);
    expect_register(REG_CTRL, CTRL_SOFT_RESET, "CTRL written");
    reg_write(REG_CTRL, 0);
    expect_register(REG_CTRL, 0, "CTRL written");

    // Read-only and unmapped addresses
    reg_write(REG_ID, 'h0000);
    reg_write(REG_INFO, 'hFFFF);
    reg_write(REG_USABLE_LIMIT, 3);
    reg_write('h06, 'hFFFF);
    reg_write('h7F, 'hFFFF);
    expect_register(REG_ID, CHIP_ID, "ID after a write");
    expect_register(REG_INFO, (REVISION << 8) | groups, "INFO after a write");
    expect_register(REG_CMD, 0, "CMD");
    foreach (addresses[i]) expect_register(addresses[i], registers.read(addresses[i]), "after writes elsewhere");
    expect_register(REG_USABLE_LIMIT, usable_reading, "USABLE_LIMIT after a write");
    expect_register('h06, 0, "unmapped address");
    expect_register('h07, 0, "unmapped address");
    expect_register('h1B, 0, "unmapped address");
    expect_register('h40, 0, "unmapped address");
    expect_register('h7F, 0, "unmapped address");

    // Counters count, then CNT_CLEAR clears them all
    configure(16, 128, 96, -1, 'h1000, -1, 8);
    clear_scene();
    scene_random_returns = 1'b1;
    noise_weight = 30;
    negative_percent = 4;
    fuse_traffic = 1'b1;
    reg_write(REG_CTRL, CTRL_RUN);
    wait_shots(2, "PIXEL_NUMBER");
    expect_register(REG_PIXEL_NUMBER, 0, "PIXEL_NUMBER during pixel 0");
    wait_pixels_opened(2, "PIXEL_NUMBER");
    expect_register(REG_PIXEL_NUMBER, 1, "PIXEL_NUMBER during pixel 1");
    reg_write(REG_CTRL, 0);
    wait_until_idle("counting pixels");
    check_counters("before CNT_CLEAR");
    reg_read(REG_FUSE_CYCLES, value);
    if (value <= SWEEP_CYCLES || value > 522) fail($sformatf("FUSE_CYCLES %0d", value));
    expect_register(REG_FUSE_CYCLES_MAX, value, "FUSE_CYCLES_MAX after passes of equal length");
    clear_counters();
    check_counters("after CNT_CLEAR");
    expect_register(REG_FUSE_CYCLES_MAX, 0, "FUSE_CYCLES_MAX after CNT_CLEAR");
    expect_register(REG_FUSE_CYCLES, value, "FUSE_CYCLES kept by CNT_CLEAR");
    expect_register(REG_PIXEL_NUMBER, 2, "PIXEL_NUMBER after two pixels");
    run_pixels(1, "after CNT_CLEAR");
    check_counters("after a pixel");
    reg_write(REG_DITHER_MAX, 15);
    expect_register(REG_USABLE_LIMIT, usable_reading, "USABLE_LIMIT kept until the next pixel start");
  endtask

  // Pixels at DITHER_MAX 15 after which a fair draw of GROUPS distinct values has left some value out in fewer
  // than one run of 400
  function automatic int top_dither_pixels();
    real chance = 16.0;
    int count = 0;
    while (chance >= 1.0 / 400.0) begin
      chance *= real'(16 - groups) / 16.0;
      count++;
    end
    return count;
  endfunction

  function automatic int dithers_drawn(int drawn);
    for (int g = 0; g < groups; g++) if (px.dither_known[g]) drawn |= 1 << px.dither[g];
    return drawn;
  endfunction

  task automatic test_usable_range();
    int settings[4][3] = '{'{15, 'h1164, 173900}, '{15, 'h0F80, 155000}, '{0, 'h1164, 173900}, '{15, 'hFFFF, 2559961}};
    int found_last;
    int drawn = 0;
    int top_pixels = 0;
    start_up();
    clear_counters();
    for (int s = 0; s < 4; s++) begin
      int limit;
      configure(16, 112, 96, settings[s][0], settings[s][1], -1, 6);
      tdc_bins_e4 = settings[s][2];
      limit = registers.usable_limit();
      clear_scene();
      if (s < 3) begin
        add_return(limit - 1, 0, 10);
        add_return(limit, 0, 14);
        add_return(limit + 8, 0, 10);
        add_return(300, 0, 12);
        add_return(120, 2, 8);
      end
      noise_weight = 12;
      found_last = 0;
      for (int p = 0; p < ((s < 2) ? 4 : 1); p++) begin
        run_pixels(1, $sformatf("BINS_PER_TICK 0x%04h, DITHER_MAX %0d", registers.bins_per_tick, registers.dither_max));
        if (px.settings.dither_max == 15) begin
          drawn = dithers_drawn(drawn);
          top_pixels++;
        end
        if (s < 3) begin
          for (int i = 0; i < PEAKS; i++) begin
            if (px.peaks.peak_bin[i] != EMPTY_PEAK_BIN && px.peaks.peak_bin[i] >= limit)
              fail($sformatf("model: peak at bin %0d beyond the usable limit %0d", px.peaks.peak_bin[i], limit));
            if (px.peaks.peak_bin[i] == limit - 1) found_last++;
          end
          if (px.fused[300] < 8) fail($sformatf("return at bin 300 fused to %0d: realign offsets disagree", px.fused[300]));
        end
      end
      if (s < 3 && found_last == 0) fail($sformatf("the return at the last usable bin %0d was never a peak", limit - 1));
    end

    // Every value from 0 to 15 drawn at DITHER_MAX 15, with pixels added while one is missing
    if (drawn != 'hFFFF) begin
      configure(16, 112, 96, 15, 'h1000, -1, 6);
      tdc_bins_e4 = 160000;
      clear_scene();
      noise_weight = 12;
    end
    while (drawn != 'hFFFF && top_pixels < top_dither_pixels()) begin
      run_pixels(1, "DITHER_MAX 15");
      drawn = dithers_drawn(drawn);
      top_pixels++;
    end
    if (drawn != 'hFFFF)
      fail($sformatf("dithers drawn over %0d pixels at DITHER_MAX 15: mask 0x%04h, values missing", top_pixels, drawn));
    note($sformatf("largest dither seen %0d, dithers drawn 0x%04h over %0d pixels at DITHER_MAX 15", max_dither_seen, drawn,
                   top_pixels));
    check_counters("after the usable-range pixels");
  endtask

  task automatic test_output_bound();
    int distinct = 0;
    start_up();
    clear_counters();
    configure(16, 64, 64);
    clear_scene();
    scene_random_returns = 1'b1;
    noise_weight = 40;
    interference_weight = 10;
    run_pixels(8, "output-bound pixels");
    if (expected_stalls < 4) fail($sformatf("only %0d of 8 pixels held at an output-bound rate", expected_stalls));
    configure(groups, 64, 64, 11);
    run_pixels(10, "output-bound pixels of one shot a group");
    configure(10, 64, 64, 9);
    run_pixels(6, "output-bound pixels, DITHER_MAX 9");
    check_counters("after the output-bound pixels");
    foreach (dither_sets[i]) begin
      bit repeated = 1'b0;
      for (int j = 0; j < i; j++) if (dither_sets[j] == dither_sets[i]) repeated = 1'b1;
      if (!repeated) distinct++;
    end
    if (distinct < dither_sets.size() / 2)
      fail($sformatf("only %0d dither sets among %0d pixels", distinct, dither_sets.size()));
  endtask

  // Poll until BIST_BUSY falls; BIST_DONE is due within 16,384 core cycles of the start
  task automatic wait_bist_end(longint start, string what);
    int status;
    bist_end_earliest = cycle;
    read_status(status);
    while ((status & STATUS_BIST_BUSY) != 0) begin
      bist_end_earliest = spi_edge8_cycle;
      if (spi_edge8_cycle > start + 16384 + 8) begin
        fail($sformatf("%s: still busy %0d core cycles after the start", what, spi_edge8_cycle - start));
        finish_run();
      end
      read_status(status);
    end
    bist_end = spi_edge8_cycle;
  endtask

  task automatic test_bist();
    longint bist_start;
    longint bist_cycles;
    longint events_low;
    longint events_high;
    longint busy_seen;
    int status;
    int value;
    start_up();
    configure(16, 96, 80);
    clear_scene();
    scene_random_returns = 1'b1;
    noise_weight = 40;
    interference_weight = 10;
    clear_counters();

    // Refused during traffic
    reg_write(REG_CTRL, CTRL_RUN);
    wait_pixels_opened(2, "before the refused start");
    wait_shots(4, "before the refused start");
    reg_write(REG_CMD, CMD_BIST_START);
    read_status(status);
    if ((status & STATUS_BIST_REFUSED) == 0) fail("BIST start during traffic not flagged as refused");
    if ((status & (STATUS_BIST_BUSY | STATUS_BIST_DONE | STATUS_DP_IN_RESET)) != 0)
      fail($sformatf("refused BIST start changed STATUS to 0x%04h", status));
    reg_write(REG_CTRL, 0);
    wait_until_idle("after the refused start");
    check_counters("after the refused start");

    // BIST with the banks holding a pixel cut short. BIST starts only while the soft reset already holds the datapath,
    // so it never meets a frame in progress, and the bus stays quiet throughout.
    reg_write(REG_CTRL, CTRL_RUN);
    wait_shots(9, "before BIST");
    soft_reset_in_traffic("before BIST", events_low, events_high);
    resync_counters(events_low, events_high, "before BIST");
    reg_write(REG_CTRL, CTRL_SOFT_RESET);
    reset_traffic = 1'b1;
    // Both command bits in one write: BIST starts and the counters clear
    reg_write(REG_CMD, CMD_BIST_START | CMD_CNT_CLEAR);
    zero_expected_counters();
    bist_start = spi_commit_cycle;
    read_status(status);
    if ((status & STATUS_BIST_BUSY) == 0) fail($sformatf("BIST_BUSY clear just after an accepted start, STATUS 0x%04h", status));
    if ((status & STATUS_BIST_REFUSED) != 0) fail("BIST_REFUSED still set after an accepted start");
    if ((status & STATUS_DP_IN_RESET) == 0) fail("DP_IN_RESET clear during BIST");
    wait_bist_end(bist_start, "BIST");
    bist_cycles = bist_end - bist_start;
    note($sformatf("BIST took %0d to %0d core cycles", bist_end_earliest - bist_start, bist_cycles));
    read_status(status);
    if ((status & (STATUS_BIST_DONE | STATUS_BIST_FAIL)) != STATUS_BIST_DONE)
      fail($sformatf("BIST finished with STATUS 0x%04h", status));
    expect_register(REG_BIST_FAIL_MAP, 0, "BIST_FAIL_MAP");
    reset_traffic = 1'b0;
    check_counters("after BIST with the bus busy");
    soft_reset_release(CTRL_RUN, "after BIST");
    wait_pixels_opened(pixels_opened + 2, "after BIST");
    reg_write(REG_CTRL, 0);
    wait_until_idle("after BIST");

    // Soft reset released in mid-BIST: no pixel until BIST and the sweep are done
    reg_write(REG_CTRL, CTRL_SOFT_RESET);
    frame_bus_quiet = 1'b1;
    tracking = 1'b0;
    frame_abort_allowed = 1'b1;
    abandon_pixels();
    reg_write(REG_CMD, CMD_BIST_START);
    bist_start = spi_commit_cycle;
    wait_cycles(1000);
    reg_write(REG_CMD, CMD_BIST_START);
    reg_write(REG_CTRL, CTRL_RUN);
    tracking = 1'b1;
    frame_abort_allowed = 1'b0;
    busy_seen = 0;
    begin
      longint first = shots_seen_total;
      longint limit = cycle + 200000;
      bit sweep_seen = 1'b0;
      longint sweep_seen_cycle = 0;
      read_status(status);
      if ((status & STATUS_BIST_BUSY) == 0) fail("BIST ended before the soft reset was released");
      if ((status & STATUS_DP_IN_RESET) == 0) fail("DP_IN_RESET clear in mid-BIST with SOFT_RESET released");
      while ((status & STATUS_BIST_BUSY) != 0 || (status & STATUS_SWEEP_BUSY) != 0) begin
        if ((status & STATUS_BIST_BUSY) != 0) busy_seen = spi_edge8_cycle;
        if ((status & STATUS_BIST_BUSY) == 0 && (status & STATUS_SWEEP_BUSY) != 0) begin
          sweep_seen = 1'b1;
          sweep_seen_cycle = spi_edge8_cycle;
        end
        if (cycle > limit) begin
          fail("BIST in mid-release never finished");
          finish_run();
        end
        read_status(status);
      end
      if (!sweep_seen) fail("no clear sweep seen after BIST");
      if ((status & (STATUS_BIST_DONE | STATUS_BIST_FAIL)) != STATUS_BIST_DONE)
        fail($sformatf("BIST finished with STATUS 0x%04h", status));
      wait (shots_seen_total != first);
      if (cycle < busy_seen + SWEEP_CYCLES) fail($sformatf("first shot %0d core cycles after BIST was last seen busy", cycle - busy_seen));
      if (sweep_seen && cycle < sweep_seen_cycle) fail("first shot while the clear sweep after BIST was busy");
      if (busy_seen > bist_start + bist_cycles + 300)
        fail($sformatf("BIST busy %0d core cycles after its start, a start while busy must be ignored", busy_seen - bist_start));
      if (busy_seen > bist_start + 16384 + 8) fail($sformatf("BIST busy %0d core cycles after its start", busy_seen - bist_start));
    end
    expect_register(REG_BIST_FAIL_MAP, 0, "BIST_FAIL_MAP");
    wait_pixels_opened(pixels_opened + 1, "after BIST in mid-release");
    reg_write(REG_CTRL, 0);
    wait_until_idle("after BIST in mid-release");
    check_counters("after BIST");
  endtask

  // ---------------------------------------------------------------------------------------------
  // Run

  initial begin
    int seed = 1;
    real watchdog_us = 3000.0;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h2545_F491 ^ seed;
    case (test_name)
      "peaks": watchdog_us = 4000.0;
      default: watchdog_us = 3000.0;
    endcase
    fork
      begin
        #(watchdog_us * 1000.0);
        fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
        finish_run();
      end
    join_none
    // Power-on: two pulses, so that every synchronized reset falls once after its flops have a value
    rst_n = 1'b0;
    #100;
    rst_n = 1'b1;
    east_enabled = 1'b1;
    #(6.0 * core_period);
    case (test_name)
      "workload": test_workload();
      "accumulate": test_accumulate();
      "peaks": test_peaks();
      "ranks": test_ranks();
      "resets": test_resets();
      "soft_reset_sweep": test_soft_reset_sweep();
      "spi": test_spi();
      "usable_range": test_usable_range();
      "output_bound": test_output_bound();
      "bist": test_bist();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    if (expected_frames.size() != 0) fail($sformatf("%0d frames never came", expected_frames.size()));
    finish_run();
  end

endmodule
