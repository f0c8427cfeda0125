// Unit testbench of the pixel and shot sequencer
module shot_seq_tb #(
  parameter int GROUPS = 8
);
  timeunit 1ns;
  timeprecision 1ps;

  logic                 clk = 1'b0;
  logic                 out_div_same_edge = 1'b0;
  logic                 out_div_flop = 1'b0;
  bit                   divider_flop = 1'b0;
  logic                 out_div_clk;
  logic                 core_rst_n = 1'b0;
  logic                 soft_rst_n = 1'b1;
  logic                 rst_n;
  logic                 run = 1'b0;
  logic [15:0]          shots = 16'd64;
  logic [15:0]          shot_period = 16'd256;
  logic [15:0]          drain = 16'd256;
  logic [3:0]           dither_max = 4'(GROUPS - 1);
  logic [15:0]          bins_per_tick = 16'h1000;
  logic                 sweep_busy = 1'b1;
  logic                 buffer_free = 1'b1;
  logic                 fuse_done = 1'b0;
  logic [3:0]           tag_lookup = 4'd0;
  logic [3:0]           tag_group;
  logic [GROUPS*10-1:0] dither_offset;
  logic [9:0]           usable_limit;
  logic                 accept;
  logic                 fuse_start;
  logic [15:0]          pixel_number;
  logic                 pixel_active;
  logic                 stall;
  logic                 flag_overflow = 1'b0;
  logic                 flag_negative = 1'b0;
  logic                 flag_saturate = 1'b0;
  logic [15:0]          pixel_status;
  logic                 shot_start;
  logic                 laser_trig;

  // The output clock either rises in the same time step as the core clock,
  // as a balanced tree gives, or comes from a divider flop as in the core
  initial begin
    forever begin
      clk = 1'b1;
      out_div_same_edge = ~out_div_same_edge;
      #4.347;
      clk = 1'b0;
      #4.348;
    end
  end

  always @(posedge clk) begin
    out_div_flop <= ~out_div_flop;
  end

  assign out_div_clk = divider_flop ? out_div_flop : out_div_same_edge;
  assign rst_n = core_rst_n & soft_rst_n;

  shot_seq #(
    .GROUPS (GROUPS)
  ) dut (
    .clk           (clk),
    .core_rst_n    (core_rst_n),
    .rst_n         (rst_n),
    .out_rst_n     (core_rst_n),
    .out_div_clk   (out_div_clk),
    .run           (run),
    .shots         (shots),
    .shot_period   (shot_period),
    .drain         (drain),
    .dither_max    (dither_max),
    .bins_per_tick (bins_per_tick),
    .sweep_busy    (sweep_busy),
    .buffer_free   (buffer_free),
    .fuse_done     (fuse_done),
    .tag_lookup    (tag_lookup),
    .tag_group     (tag_group),
    .dither_offset (dither_offset),
    .usable_limit  (usable_limit),
    .accept        (accept),
    .fuse_start    (fuse_start),
    .pixel_number  (pixel_number),
    .pixel_active  (pixel_active),
    .stall         (stall),
    .flag_overflow (flag_overflow),
    .flag_negative (flag_negative),
    .flag_saturate (flag_saturate),
    .pixel_status  (pixel_status),
    .shot_start    (shot_start),
    .laser_trig    (laser_trig)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR at %0t: %s", $realtime, message);
    end
  endtask

  function automatic int offset_of(input int ticks, input int bpt);
    int value;
    value = (ticks * bpt + 128) >> 8;
    return (value > 1023) ? 1023 : value;
  endfunction

  function automatic int limit_of(input int ticks, input int bpt);
    int value;
    value = 1023 - ((ticks * bpt + 128) >> 8);
    return (value < 0) ? 0 : value;
  endfunction

  // Reference model, advanced at every falling clock edge. Inputs seen at
  // one falling edge are taken by the design at the next rising edge.
  longint     cycle = 0;
  int         pulses = 0;
  logic [3:0] model_table [16];
  int         shots_in_pixel = 0;
  bit         in_pixel = 1'b0;
  bit         fuse_started = 1'b0;
  int         model_number = 0;
  bit         held = 1'b0;
  bit         status_held = 1'b0;
  bit         seen_overflow = 1'b0;
  bit         seen_negative = 1'b0;
  bit         seen_saturate = 1'b0;
  bit         start_next = 1'b0;
  bit         stall_next = 1'b0;
  longint     pixel_start_cycle = 0;
  longint     accept_rise = -1;
  longint     accept_fall = -1;
  longint     last_rise = 0;
  int         p_shots;
  int         p_period;
  int         p_drain;
  int         p_dither_max;
  int         p_bpt;
  int         known_dither [GROUPS];
  logic [15:0] status_at_fuse;
  int         pixels_done = 0;
  int         stalls_seen = 0;
  int         lasers_seen = 0;
  int         lasers_cancelled = 0;
  int         shot_high = 0;
  int         laser_high = 0;
  bit         outstanding = 1'b0;
  bit         laser_done = 1'b0;
  bit         cancel_allowed = 1'b0;
  longint     outstanding_rise = 0;
  int         outstanding_group = 0;
  bit         table_check = 1'b0;
  int         fuse_done_timer = -1;
  int         fuse_latency = 20;

  logic        previous_shot = 1'b0;
  logic        previous_laser = 1'b0;
  logic        previous_accept = 1'b0;
  logic        previous_fuse_start = 1'b0;
  logic        previous_fuse_done = 1'b0;
  logic [15:0] previous_shots;
  logic [15:0] previous_period;
  logic [15:0] previous_drain;
  logic [3:0]  previous_dither_max;
  logic [15:0] previous_bpt;

  task automatic close_laser();
    if (outstanding && !laser_done) begin
      if (cancel_allowed) begin
        lasers_cancelled++;
      end else begin
        fail("shot without laser_trig");
      end
    end
    outstanding = 1'b0;
  endtask

  task automatic check_dithers();
    for (int g = 0; g < GROUPS; g++) begin
      if (known_dither[g] < 0) begin
        if (p_shots >= GROUPS) begin
          fail($sformatf("group %0d fired no laser", g));
        end
        continue;
      end
      if (known_dither[g] > p_dither_max) begin
        fail($sformatf("dither %0d above DITHER_MAX %0d", known_dither[g], p_dither_max));
      end
      for (int h = 0; h < g; h++) begin
        if (known_dither[h] == known_dither[g]) begin
          fail($sformatf("groups %0d and %0d share dither %0d", h, g, known_dither[g]));
        end
      end
    end
  endtask

  always @(negedge clk) begin
    int group;
    int delay;
    cycle++;

    // A soft reset may cancel the trigger of a shot already out
    if (!rst_n && outstanding && !laser_done) begin
      cancel_allowed = 1'b1;
    end

    // The window opens before or with the first shot
    if (rst_n && accept && !previous_accept) begin
      if (!in_pixel || shots_in_pixel != 0 || accept_rise >= 0) begin
        fail("accept rose outside the start of a pixel");
      end
      accept_rise = cycle;
    end

    // Shot pulses and tags, which only the pad reset clears
    if (!core_rst_n) begin
      pulses = 0;
      for (int t = 0; t < 16; t++) begin
        model_table[t] = 4'd0;
      end
      outstanding = 1'b0;
      shot_high = 0;
      laser_high = 0;
      if (shot_start || laser_trig) begin
        fail("pulse during pad reset");
      end
    end else begin
      if (shot_start) begin
        shot_high++;
      end else if (previous_shot) begin
        if (shot_high != 2) begin
          fail($sformatf("shot_start %0d cycles wide", shot_high));
        end
        shot_high = 0;
        table_check = 1'b1;
      end
      if (laser_trig) begin
        laser_high++;
      end else if (previous_laser) begin
        if (laser_high != 2) begin
          fail($sformatf("laser_trig %0d cycles wide", laser_high));
        end
        laser_high = 0;
      end

      if (shot_start && !previous_shot) begin
        close_laser();
        group = shots_in_pixel % GROUPS;
        model_table[pulses % 16] = 4'(group);
        pulses++;
        outstanding = 1'b1;
        laser_done = 1'b0;
        cancel_allowed = !rst_n;
        outstanding_rise = cycle;
        outstanding_group = group;
        if (rst_n) begin
          if (shots_in_pixel == 0) begin
            if (cycle - pixel_start_cycle < 2) begin
              fail("first shot less than 2 cycles after pixel_active");
            end
            if (accept_rise < 0 || cycle - accept_rise > 2) begin
              fail("accept not raised with the first shot");
            end
            if (usable_limit != 10'(limit_of(p_dither_max, p_bpt))) begin
              fail($sformatf("usable_limit %0d, expected %0d", usable_limit, limit_of(p_dither_max, p_bpt)));
            end
          end else if (p_period % 2 == 0) begin
            if (cycle - last_rise != p_period) begin
              fail($sformatf("shots %0d cycles apart, period %0d", cycle - last_rise, p_period));
            end
          end else if (cycle - last_rise != p_period - 1 && cycle - last_rise != p_period + 1) begin
            fail($sformatf("shots %0d cycles apart, odd period %0d", cycle - last_rise, p_period));
          end
          if (!pixel_active) begin
            fail("shot outside a pixel");
          end
        end
        shots_in_pixel++;
        last_rise = cycle;
      end

      if (laser_trig && !previous_laser) begin
        delay = int'(cycle - outstanding_rise);
        if (!outstanding || laser_done) begin
          fail("laser_trig without a shot");
        end else if (delay % 2 != 0 || delay / 2 > 15) begin
          fail($sformatf("laser_trig %0d cycles after shot_start", delay));
        end else begin
          laser_done = 1'b1;
          lasers_seen++;
          if (!cancel_allowed) begin
            if (known_dither[outstanding_group] < 0) begin
              known_dither[outstanding_group] = delay / 2;
            end else if (known_dither[outstanding_group] != delay / 2) begin
              fail($sformatf("group %0d delayed %0d, earlier %0d", outstanding_group, delay / 2, known_dither[outstanding_group]));
            end
            if (dither_offset[outstanding_group*10 +: 10] != 10'(offset_of(delay / 2, p_bpt))) begin
              fail($sformatf("offset of group %0d is %0d, expected %0d for dither %0d", outstanding_group, dither_offset[outstanding_group*10 +: 10], offset_of(delay / 2, p_bpt), delay / 2));
            end
          end
        end
      end
    end

    // Pixel sequence
    if (!rst_n) begin
      in_pixel = 1'b0;
      fuse_started = 1'b0;
      model_number = 0;
      held = 1'b0;
      start_next = 1'b0;
      stall_next = 1'b0;
      accept_rise = -1;
      fuse_done_timer = -1;
      if (pixel_active || accept || fuse_start || stall || pixel_number != 16'd0) begin
        fail("datapath outputs not reset");
      end
    end else begin
      if (start_next) begin
        in_pixel = 1'b1;
        fuse_started = 1'b0;
        pixel_start_cycle = cycle;
        shots_in_pixel = 0;
        accept_rise = -1;
        accept_fall = -1;
        status_held = held;
        held = 1'b0;
        seen_overflow = 1'b0;
        seen_negative = 1'b0;
        seen_saturate = 1'b0;
        p_shots = int'(previous_shots);
        p_period = int'(previous_period);
        p_drain = int'(previous_drain);
        p_dither_max = int'(previous_dither_max);
        p_bpt = int'(previous_bpt);
        for (int g = 0; g < GROUPS; g++) begin
          known_dither[g] = -1;
        end
      end else if (in_pixel && fuse_started && previous_fuse_done) begin
        in_pixel = 1'b0;
        model_number++;
        pixels_done++;
      end
      if (pixel_active != in_pixel) begin
        fail($sformatf("pixel_active %0b, expected %0b", pixel_active, in_pixel));
        in_pixel = pixel_active;
      end
      if (stall != stall_next) begin
        fail($sformatf("stall %0b, expected %0b", stall, stall_next));
      end
      if (stall) begin
        stalls_seen++;
      end
      if (pixel_number != 16'(model_number)) begin
        fail($sformatf("pixel_number %0d, expected %0d", pixel_number, model_number));
      end

      if (!accept && previous_accept) begin
        accept_fall = cycle;
        if (shots_in_pixel != p_shots) begin
          fail($sformatf("%0d shots in the pixel, SHOTS %0d", shots_in_pixel, p_shots));
        end
        if (p_drain >= 2 && (cycle - last_rise > p_drain || cycle - last_rise < p_drain - 2)) begin
          fail($sformatf("accept fell %0d cycles after the last shot, DRAIN %0d", cycle - last_rise, p_drain));
        end
      end
      if (fuse_start) begin
        if (previous_fuse_start || fuse_started) begin
          fail("fuse_start longer than one cycle or repeated");
        end
        if (accept_fall < 0 || cycle != accept_fall + 8) begin
          fail("fuse_start not 8 cycles after accept fell");
        end
        if (pixel_status != {12'd0, status_held, seen_saturate, seen_negative, seen_overflow}) begin
          fail($sformatf("pixel_status %h, expected %h", pixel_status, {12'd0, status_held, seen_saturate, seen_negative, seen_overflow}));
        end
        status_at_fuse = pixel_status;
        fuse_started = 1'b1;
        fuse_done_timer = fuse_latency;
        check_dithers();
      end else if (in_pixel && fuse_started && pixel_status != status_at_fuse) begin
        fail("pixel_status changed during the fuse pass");
      end

      // Flags count while the pixel runs up to its fuse start
      if (in_pixel && !fuse_started) begin
        seen_overflow = seen_overflow | flag_overflow;
        seen_negative = seen_negative | flag_negative;
        seen_saturate = seen_saturate | flag_saturate;
      end

      start_next = !pixel_active && run && !sweep_busy && buffer_free;
      stall_next = !pixel_active && run && !sweep_busy && !buffer_free && !held;
      if (stall_next) begin
        held = 1'b1;
      end
    end

    previous_shot = shot_start;
    previous_laser = laser_trig;
    previous_accept = accept;
    previous_fuse_start = fuse_start;
    previous_fuse_done = fuse_done;
    previous_shots = shots;
    previous_period = shot_period;
    previous_drain = drain;
    previous_dither_max = dither_max;
    previous_bpt = bins_per_tick;
  end

  // Whole tag table against the model after every shot
  always @(negedge clk) begin
    if (table_check) begin
      #0.5;
      table_check = 1'b0;
      for (int t = 0; t < 16; t++) begin
        tag_lookup = 4'(t);
        #0.05;
        if (tag_group !== model_table[t]) begin
          fail($sformatf("tag table entry %0d is %0d, expected %0d", t, tag_group, model_table[t]));
        end
      end
    end
  end

  // Fuse pass and clear sweep stand-ins, flags and buffer availability
  int  sweep_timer = 0;
  bit  random_flags = 1'b0;
  bit  random_buffer = 1'b0;
  bit  random_settings = 1'b0;

  always @(posedge clk) begin
    #1;
    fuse_done = 1'b0;
    if (fuse_done_timer == 0) begin
      fuse_done = 1'b1;
    end
    if (fuse_done_timer >= 0) begin
      fuse_done_timer--;
    end
    if (!rst_n) begin
      sweep_busy = 1'b1;
      sweep_timer = 30;
      fuse_done = 1'b0;
    end else if (sweep_timer > 0) begin
      sweep_timer--;
    end else begin
      sweep_busy = 1'b0;
    end
    flag_overflow = random_flags && ($urandom_range(999) < 2);
    flag_negative = random_flags && ($urandom_range(999) < 2);
    flag_saturate = random_flags && ($urandom_range(999) < 2);
    if (random_buffer && $urandom_range(999) < 3) begin
      buffer_free = ~buffer_free;
    end
    if (random_settings && $urandom_range(999) < 5) begin
      shots = 16'($urandom_range(2 * GROUPS, GROUPS));
      shot_period = 16'($urandom_range(90, 64));
      drain = 16'($urandom_range(100, 32));
      dither_max = 4'($urandom_range(15, GROUPS - 1));
      case ($urandom_range(3))
        0: bins_per_tick = 16'h1164;
        1: bins_per_tick = 16'hffff;
        2: bins_per_tick = 16'h0100;
        default: bins_per_tick = 16'($urandom);
      endcase
    end
  end

  task automatic settle(input int cycles);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  task automatic wait_pixels(input int count);
    int target;
    int guard;
    target = pixels_done + count;
    guard = 0;
    while (pixels_done < target) begin
      @(posedge clk);
      guard++;
      if (guard > count * 20000 + 5000) begin
        fail("pixels stopped");
        return;
      end
    end
    #1;
  endtask

  task automatic set_pixel(input int shot_count, input int period, input int drain_cycles, input int maximum, input int bpt);
    shots = 16'(shot_count);
    shot_period = 16'(period);
    drain = 16'(drain_cycles);
    dither_max = 4'(maximum);
    bins_per_tick = 16'(bpt);
  endtask

  task automatic pad_reset();
    core_rst_n = 1'b0;
    settle(4);
    core_rst_n = 1'b1;
    settle(2);
  endtask

  int typed_offsets [16];

  task automatic run_all();
    // No pixel without RUN
    run = 1'b0;
    set_pixel(20, 64, 100, GROUPS - 1, 'h1000);
    settle(200);
    if (pixels_done != 0 || pulses != 0) begin
      fail("pixel started without RUN");
    end

    // Pixels at the default scale, with held pixels
    run = 1'b1;
    random_flags = 1'b1;
    wait_pixels(3);
    buffer_free = 1'b0;
    settle(3000);
    buffer_free = 1'b1;
    wait_pixels(2);
    random_buffer = 1'b1;
    wait_pixels(10);
    random_buffer = 1'b0;
    buffer_free = 1'b1;
    $display("default scale: %0d pixels, %0d stalls", pixels_done, stalls_seen);
    if (stalls_seen == 0) begin
      fail("no held pixel");
    end

    // Odd shot period
    set_pixel(12, 65, 50, GROUPS - 1, 'h1000);
    wait_pixels(3);

    // Fractional scale of 17.39 bins a tick, rounded
    // The pixel after the change may have started already
    set_pixel(GROUPS, 64, 40, 15, 'h1164);
    wait_pixels(2);
    for (int g = 0; g < GROUPS; g++) begin
      if (known_dither[g] >= 0 && dither_offset[g*10 +: 10] != 10'(typed_offsets[known_dither[g]])) begin
        fail($sformatf("17.39 bins a tick: dither %0d gives offset %0d, expected %0d", known_dither[g], dither_offset[g*10 +: 10], typed_offsets[known_dither[g]]));
      end
    end
    if (usable_limit != 10'd762) begin
      fail($sformatf("17.39 bins a tick, DITHER_MAX 15: usable_limit %0d, expected 762", usable_limit));
    end
    set_pixel(GROUPS, 64, 40, (GROUPS <= 8) ? 7 : GROUPS - 1, 'h1164);
    wait_pixels(2);
    if (GROUPS <= 8 && usable_limit != 10'd901) begin
      fail($sformatf("17.39 bins a tick, DITHER_MAX 7: usable_limit %0d, expected 901", usable_limit));
    end

    // Many pixels with settings changed at random, also inside pixels
    set_pixel(GROUPS, 64, 40, GROUPS - 1, 'h1000);
    random_settings = 1'b1;
    wait_pixels(300);
    random_settings = 1'b0;
    $display("random settings: %0d pixels done, %0d lasers", pixels_done, lasers_seen);

    // Soft reset at every cycle from 12 before to 35 after the third shot
    // of a pixel
    set_pixel(GROUPS + 4, 64, 40, 15, 'h1164);
    settle(2000);
    for (int offset = -12; offset <= 35; offset++) begin
      @(posedge pixel_active);
      @(posedge shot_start);
      @(posedge clk);
      repeat (2 * 64 - 1 + offset) @(posedge clk);
      #1;
      soft_rst_n = 1'b0;
      repeat ($urandom_range(4, 1)) @(posedge clk);
      #1;
      soft_rst_n = 1'b1;
      settle(150);
    end
    wait_pixels(2);
    $display("soft reset sweep: %0d shot pulses in all, %0d triggers cancelled", pulses, lasers_cancelled);
    if (lasers_cancelled == 0) begin
      fail("soft reset sweep cancelled no trigger");
    end
  endtask

  initial begin
    for (int d = 0; d < 16; d++) begin
      typed_offsets[d] = 0;
    end
    // (d * 0x1164 + 128) >> 8 for the dithers we check by hand
    typed_offsets[0] = 0;
    typed_offsets[1] = 17;
    typed_offsets[2] = 35;
    typed_offsets[3] = 52;
    typed_offsets[4] = 70;
    typed_offsets[5] = 87;
    typed_offsets[6] = 104;
    typed_offsets[7] = 122;
    typed_offsets[8] = 139;
    typed_offsets[9] = 157;
    typed_offsets[10] = 174;
    typed_offsets[11] = 191;
    typed_offsets[12] = 209;
    typed_offsets[13] = 226;
    typed_offsets[14] = 243;
    typed_offsets[15] = 261;
    for (int d = 0; d < 16; d++) begin
      if (typed_offsets[d] != offset_of(d, 'h1164)) begin
        fail($sformatf("offset formula gives %0d for dither %0d", offset_of(d, 'h1164), d));
      end
    end

    divider_flop = 1'b0;
    pad_reset();
    run_all();
    $display("same-edge output clock done: %0d pixels", pixels_done);

    // Pad reset in mid pixel, then the divider-flop clock
    @(posedge accept);
    settle($urandom_range(200, 1));
    core_rst_n = 1'b0;
    settle(2);
    divider_flop = 1'b1;
    pixels_done = 0;
    stalls_seen = 0;
    lasers_cancelled = 0;
    settle(2);
    core_rst_n = 1'b1;
    settle(2);
    run_all();
    $display("divider-flop output clock done: %0d pixels", pixels_done);
    random_flags = 1'b0;
    run = 1'b0;
    settle(3000);
    close_laser();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "shot_seq bench failed");
    end
    $finish;
  end

  initial begin
    #200ms;
    $display("BENCH FAIL: timeout");
    $fatal(1, "timeout");
  end

endmodule
