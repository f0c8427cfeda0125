// Pixel and shot sequencer. A pixel starts when RUN is set, the clear sweep
// is over and a fused buffer is free; we then latch the shot settings, draw a
// distinct dither for every group, fire SHOTS shots one every SHOT_PERIOD
// cycles, keep the accept window open for DRAIN cycles after the last one and
// start the fuse pass. The shot pulses, the shot count and the tag table run
// on the output clock and no soft reset clears them, since the sensor counts
// the same pulses.
module shot_seq #(
  parameter int GROUPS = 8
) (
  input  logic                 clk,
  input  logic                 core_rst_n,
  input  logic                 rst_n,
  input  logic                 out_rst_n,
  input  logic                 out_div_clk,
  input  logic                 run,
  input  logic [15:0]          shots,
  input  logic [15:0]          shot_period,
  input  logic [15:0]          drain,
  input  logic [3:0]           dither_max,
  input  logic [15:0]          bins_per_tick,
  input  logic                 sweep_busy,
  input  logic                 buffer_free,
  input  logic                 fuse_done,
  input  logic [3:0]           tag_lookup,
  output logic [3:0]           tag_group,
  output logic [GROUPS*10-1:0] dither_offset,
  output logic [9:0]           usable_limit,
  output logic                 accept,
  output logic                 fuse_start,
  output logic [15:0]          pixel_number,
  output logic                 pixel_active,
  output logic                 stall,
  input  logic                 flag_overflow,
  input  logic                 flag_negative,
  input  logic                 flag_saturate,
  output logic [15:0]          pixel_status,
  output logic                 shot_start,
  output logic                 laser_trig
);

  localparam logic [3:0] LAST_GROUP = 4'(GROUPS - 1);
  localparam int         INDEX_BITS = (GROUPS > 8) ? 4 : 3;

  typedef enum logic [2:0] {
    IDLE,
    SETUP,
    DRAW,
    SHOOT,
    DRAIN,
    SETTLE,
    FUSE
  } state_t;

  state_t      state;
  logic [15:0] timer;
  logic [15:0] shots_left;
  logic [15:0] pixel_period;
  logic [15:0] pixel_drain;
  logic [3:0]  pixel_dither_max;
  logic [15:0] pixel_bins_per_tick;
  logic [3:0]  draw_group;
  logic [3:0]  shot_group;
  logic        pixel_held;
  logic        status_held;

  logic        start;
  logic        fire;
  logic [3:0]  candidate;
  logic        candidate_ok;
  logic [15:0] taken;

  assign start = run & ~sweep_busy & buffer_free;
  assign fire = (state == SHOOT) & (timer == 16'd0);
  assign candidate_ok = (candidate <= pixel_dither_max) & ~taken[candidate];

  // Pixel sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      timer <= 16'd0;
      shots_left <= 16'd0;
      pixel_period <= 16'd0;
      pixel_drain <= 16'd0;
      pixel_dither_max <= 4'd0;
      pixel_bins_per_tick <= 16'd0;
      draw_group <= 4'd0;
      shot_group <= 4'd0;
      pixel_held <= 1'b0;
      status_held <= 1'b0;
      pixel_active <= 1'b0;
      pixel_number <= 16'd0;
      stall <= 1'b0;
      fuse_start <= 1'b0;
    end else begin
      stall <= 1'b0;
      fuse_start <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SETUP;
            pixel_active <= 1'b1;
            shots_left <= shots;
            pixel_period <= shot_period;
            pixel_drain <= drain;
            pixel_dither_max <= dither_max;
            pixel_bins_per_tick <= bins_per_tick;
            status_held <= pixel_held;
            pixel_held <= 1'b0;
          end else if (run & ~sweep_busy & ~pixel_held) begin
            stall <= 1'b1;
            pixel_held <= 1'b1;
          end
        end
        SETUP: begin
          state <= DRAW;
          draw_group <= 4'd0;
        end
        DRAW: begin
          if (candidate_ok) begin
            draw_group <= draw_group + 4'd1;
            if (draw_group == LAST_GROUP) begin
              state <= SHOOT;
              timer <= 16'd3;
              shot_group <= 4'd0;
            end
          end
        end
        SHOOT: begin
          if (fire) begin
            shots_left <= shots_left - 16'd1;
            shot_group <= (shot_group == LAST_GROUP) ? 4'd0 : shot_group + 4'd1;
            if (shots_left == 16'd1) begin
              state <= DRAIN;
              timer <= pixel_drain;
            end else begin
              timer <= pixel_period - 16'd1;
            end
          end else begin
            timer <= timer - 16'd1;
          end
        end
        DRAIN: begin
          if (timer <= 16'd1) begin
            state <= SETTLE;
            timer <= 16'd7;
          end else begin
            timer <= timer - 16'd1;
          end
        end
        SETTLE: begin
          if (timer == 16'd0) begin
            state <= FUSE;
            fuse_start <= 1'b1;
          end else begin
            timer <= timer - 16'd1;
          end
        end
        FUSE: begin
          if (fuse_done) begin
            state <= IDLE;
            pixel_active <= 1'b0;
            pixel_number <= pixel_number + 16'd1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Accept window
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else if (fire) begin
      accept <= 1'b1;
    end else if ((state == DRAIN) && (timer <= 16'd1)) begin
      accept <= 1'b0;
    end
  end

  // Pixel status
  logic       seen_overflow;
  logic       seen_negative;
  logic       seen_saturate;
  logic [3:0] status_bits;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_overflow <= 1'b0;
      seen_negative <= 1'b0;
      seen_saturate <= 1'b0;
      status_bits <= 4'd0;
    end else begin
      if (state == IDLE) begin
        seen_overflow <= 1'b0;
        seen_negative <= 1'b0;
        seen_saturate <= 1'b0;
      end else begin
        seen_overflow <= seen_overflow | flag_overflow;
        seen_negative <= seen_negative | flag_negative;
        seen_saturate <= seen_saturate | flag_saturate;
      end
      if ((state == SETTLE) && (timer == 16'd0)) begin
        status_bits <= {status_held, seen_saturate | flag_saturate, seen_negative | flag_negative, seen_overflow | flag_overflow};
      end
    end
  end

  assign pixel_status = {12'd0, status_bits};

  // Dither draw. The generator steps four bits a cycle, and a value above
  // DITHER_MAX or already given to another group is dropped. Only the pad
  // reset seeds the generator, so a soft reset does not repeat the dithers.
  logic [15:0] lfsr;
  logic [3:0]  dither [GROUPS];

  function automatic logic [15:0] lfsr_step4(input logic [15:0] value);
    logic [15:0] next;
    next = value;
    for (int i = 0; i < 4; i++) begin
      next = {next[14:0], next[15] ^ next[13] ^ next[12] ^ next[10]};
    end
    return next;
  endfunction

  assign candidate = lfsr[3:0];

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      lfsr <= 16'hace1;
    end else if (state == DRAW) begin
      lfsr <= lfsr_step4(lfsr);
    end
  end

  // The taken set loads as a whole, so that its bits share one enable
  logic        draw_take;
  logic [15:0] taken_next;

  assign draw_take = (state == DRAW) & candidate_ok;

  always_comb begin
    taken_next = taken;
    taken_next[candidate] = 1'b1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      taken <= 16'd0;
      for (int g = 0; g < GROUPS; g++) begin
        dither[g] <= 4'd0;
      end
    end else if (state == SETUP) begin
      taken <= 16'd0;
    end else if (draw_take) begin
      taken <= taken_next;
      dither[draw_group[INDEX_BITS-1:0]] <= candidate;
    end
  end

  // Offsets and usable range. One product a cycle: the range limit in the
  // setup cycle, then each group's offset as its dither is drawn. The 4 by
  // 16 bit product is formed as two partial products and then summed.
  logic                  scale_valid;
  logic                  scale_limit;
  logic [INDEX_BITS-1:0] scale_target;
  logic [3:0]            scale_ticks;
  logic                  partial_valid;
  logic                  partial_limit;
  logic [INDEX_BITS-1:0] partial_target;
  logic [17:0]           partial_low;
  logic [17:0]           partial_high;
  logic                  rounded_valid;
  logic                  rounded_limit;
  logic [INDEX_BITS-1:0] rounded_target;
  logic [11:0]           rounded;
  logic [11:0]           rounded_sum;
  logic [9:0]            offset [GROUPS];

  assign rounded_sum = 12'(({2'd0, partial_low} + {partial_high, 2'd0} + 20'd128) >> 8);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scale_valid <= 1'b0;
      scale_limit <= 1'b0;
      scale_target <= '0;
      scale_ticks <= 4'd0;
      partial_valid <= 1'b0;
      partial_limit <= 1'b0;
      partial_target <= '0;
      partial_low <= 18'd0;
      partial_high <= 18'd0;
      rounded_valid <= 1'b0;
      rounded_limit <= 1'b0;
      rounded_target <= '0;
      rounded <= 12'd0;
    end else begin
      scale_valid <= (state == SETUP) | draw_take;
      partial_valid <= scale_valid;
      rounded_valid <= partial_valid;

      // Stage registers load only with valid data, the only data read
      if ((state == SETUP) | draw_take) begin
        scale_limit <= (state == SETUP);
        scale_target <= draw_group[INDEX_BITS-1:0];
        scale_ticks <= (state == SETUP) ? pixel_dither_max : candidate;
      end
      if (scale_valid) begin
        partial_limit <= scale_limit;
        partial_target <= scale_target;
        partial_low <= scale_ticks[1:0] * pixel_bins_per_tick;
        partial_high <= scale_ticks[3:2] * pixel_bins_per_tick;
      end
      if (partial_valid) begin
        rounded_limit <= partial_limit;
        rounded_target <= partial_target;
        rounded <= rounded_sum;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      usable_limit <= 10'd1023;
      for (int g = 0; g < GROUPS; g++) begin
        offset[g] <= 10'd0;
      end
    end else if (rounded_valid) begin
      if (rounded_limit) begin
        usable_limit <= (rounded > 12'd1023) ? 10'd0 : 10'd1023 - rounded[9:0];
      end else begin
        offset[rounded_target] <= (rounded > 12'd1023) ? 10'd1023 : rounded[9:0];
      end
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_offset
    assign dither_offset[g*10 +: 10] = offset[g];
  end

  // Shot request, held for two core cycles so that exactly one output clock
  // edge takes it whatever the divider phase
  logic       shot_request;
  logic       request_age;
  logic [3:0] request_group;
  logic [3:0] request_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shot_request <= 1'b0;
      request_age <= 1'b0;
      request_group <= 4'd0;
      request_delay <= 4'd0;
    end else begin
      shot_request <= fire | (shot_request & ~request_age);
      request_age <= shot_request & ~request_age;
      if (fire) begin
        request_group <= shot_group;
        request_delay <= dither[shot_group[INDEX_BITS-1:0]];
      end
    end
  end

  // Output clock gates. The pulse gate is open from the cycle before a
  // request until the trigger has ended. Its enable comes from the core
  // clock, and where the output clock comes from a divider register, a
  // simulation may take the enable from before or after the core edge that
  // changes it. Both views keep the gate open wherever a register behind it
  // changes, which is why fire is part of the enable. The table gates use
  // output clock registers alone. The test enables are tied low here, and
  // the layout flow's scan step connects them.
  logic       pulse_open;
  logic       pulse_clk;
  logic       laser_wait;
  logic [3:0] laser_delay;

  assign pulse_open = fire | shot_request | shot_start | laser_wait | laser_trig;

  clock_gate u_pulse_cg (
    .clk         (out_div_clk),
    .enable      (pulse_open),
    .test_enable (1'b0),
    .gclk        (pulse_clk)
  );

  // Shot pulse, shot count and tag table. The count and the table entry
  // follow the shot_start register itself, and a soft reset never touches
  // them, so the tags stay in step with the pulses the sensor has seen. The
  // pulse registers take the output clock domain reset, which acts only
  // while out_clk is stopped, so a pulse that has begun ends at full width.
  logic [3:0] pulse_group;
  logic [3:0] tag_count;
  logic [3:0] tag_table [16];

  always_ff @(posedge pulse_clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      shot_start <= 1'b0;
    end else begin
      shot_start <= shot_request;
    end
  end

  always_ff @(posedge pulse_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      pulse_group <= 4'd0;
      tag_count <= 4'd0;
    end else begin
      if (shot_request) begin
        pulse_group <= request_group;
      end
      if (shot_start) begin
        tag_count <= tag_count + 4'd1;
      end
    end
  end

  for (genvar t = 0; t < 16; t++) begin : g_entry
    logic       entry_write;
    logic       entry_clk;
    logic [3:0] entry;

    assign entry_write = shot_start & (tag_count == 4'(t));

    clock_gate u_entry_cg (
      .clk         (out_div_clk),
      .enable      (entry_write),
      .test_enable (1'b0),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge core_rst_n) begin
      if (!core_rst_n) begin
        entry <= 4'd0;
      end else begin
        entry <= pulse_group;
      end
    end

    assign tag_table[t] = entry;
  end

  assign tag_group = tag_table[tag_lookup];

  // Laser trigger. The countdown is datapath state, so a soft reset cancels
  // a trigger that has not started; the output register finishes its pulse.
  logic       laser_due;

  assign laser_due = (shot_request & (request_delay == 4'd0)) | (laser_wait & (laser_delay == 4'd1));

  always_ff @(posedge pulse_clk or negedge rst_n) begin
    if (!rst_n) begin
      laser_wait <= 1'b0;
      laser_delay <= 4'd0;
    end else if (shot_request & (request_delay != 4'd0)) begin
      laser_wait <= 1'b1;
      laser_delay <= request_delay;
    end else if (laser_wait) begin
      laser_wait <= (laser_delay != 4'd1);
      laser_delay <= laser_delay - 4'd1;
    end
  end

  always_ff @(posedge pulse_clk or negedge out_rst_n) begin
    if (!out_rst_n) begin
      laser_trig <= 1'b0;
    end else begin
      laser_trig <= laser_due;
    end
  end

endmodule
