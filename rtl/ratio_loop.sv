`default_nettype none

// Output frame timer, NCO and the digital PLL that steers it. Every new input
// frame F time-stamps the NCO phase to 1/432 of an output frame and compares
// it with the target (4F - 32) << 25, and a PI filter with shift gains turns
// the error into the NCO increment R, which the NCO takes at the next frame
// boundary. After a restart the loop measures the input rate over 8 frames,
// divides to get a starting R, and loads the phase at the next boundary. The
// distance check and the mute are decided in the first cycle of each frame.
module ratio_loop (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        restart_rst_n,

  // synchronized input frame count
  input  logic [9:0]  frame_count,

  // settings
  input  logic        manual,
  input  logic [31:0] ratio,
  input  logic [19:0] loop_ctrl,

  // clock and source state
  input  logic        family_active,
  input  logic        source_active,
  input  logic        source_switching,

  // newest history index written
  input  logic [6:0]  hist_newest,
  input  logic        table_valid,

  // frame timer and NCO phase
  output logic [5:0]  slot_cycle,
  output logic [2:0]  slot_channel,
  output logic [31:0] phase,

  // status
  output logic [31:0] ratio_now,
  output logic [31:0] nco_load,
  output logic        locked,
  output logic        restarting,
  output logic        muted,
  output logic        event_lock_gained,
  output logic        event_lock_lost,
  output logic        event_slip
);

  typedef enum logic [2:0] {
    MEASURE_WAIT,
    MEASURE,
    DIVIDE,
    LOAD,
    RUN,
    MANUAL_LOAD,
    MANUAL_RUN
  } state_t;

  // error bounds in units of 2^-25 sample / 432
  localparam logic signed [42:0] LOCK_IN = 43'sd432 <<< 24;
  localparam logic signed [42:0] LOCK_OUT = 43'sd432 <<< 27;
  localparam logic signed [42:0] LIMIT = 43'sd432 <<< 27;

  // 4 * 432 * 8 * 2^25 = 27 * 2^34
  localparam logic [38:0] RATE_DIVIDEND = 39'd27 << 34;

  state_t      state;
  logic        frame_last;
  logic        frame_first;
  logic [9:0]  frame_seen;
  logic        new_frame;
  logic [31:0] target;
  logic [31:0] rate;
  logic [31:0] frame_rate;
  logic [31:0] integral;
  logic [40:0] within_frame;

  // output frame timer: 8 channel slots of 54 cycles
  assign frame_last = (slot_cycle == 6'd53) & (slot_channel == 3'd7);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_cycle <= 6'd0;
      slot_channel <= 3'd0;
      frame_first <= 1'b0;
    end else begin
      frame_first <= frame_last;
      if (slot_cycle == 6'd53) begin
        slot_cycle <= 6'd0;
        slot_channel <= slot_channel + 3'd1;
      end else begin
        slot_cycle <= slot_cycle + 6'd1;
      end
    end
  end

  // input frames
  assign new_frame = frame_count != frame_seen;
  assign target = {frame_count[4:0] - 5'd8, 27'd0};

  always_ff @(posedge clk or negedge restart_rst_n) begin
    if (!restart_rst_n) begin
      frame_seen <= 10'd0;
    end else begin
      frame_seen <= frame_count;
    end
  end

  // restart requests
  logic manual_state;
  logic family_q;
  logic source_q;
  logic slip;
  logic restart;
  logic [6:0] distance;

  assign distance = hist_newest - phase[31:25];
  assign slip = frame_first & ((state == RUN) | (state == MANUAL_RUN)) & ((distance < 7'd8) | (distance > 7'd56));
  assign manual_state = (state == MANUAL_LOAD) | (state == MANUAL_RUN);
  assign restart = source_switching | (family_active != family_q) | (source_active != source_q) | slip | (manual != manual_state);

  always_ff @(posedge clk or negedge restart_rst_n) begin
    if (!restart_rst_n) begin
      family_q <= 1'b0;
      source_q <= 1'b0;
    end else begin
      family_q <= family_active;
      source_q <= source_active;
    end
  end

  // rate measurement over 8 new frames
  logic [15:0] measured;
  logic [2:0]  measured_frames;
  logic        divide_start;
  logic        divide_done;
  logic [31:0] quotient;

  assign divide_start = (state == MEASURE) & new_frame & (measured_frames == 3'd7);

  serial_divider #(
    .DIVIDEND_WIDTH(39),
    .DIVISOR_WIDTH(16),
    .QUOTIENT_WIDTH(32)
  ) u_divider (
    .clk(clk),
    .rst_n(restart_rst_n),
    .start(divide_start),
    .dividend(RATE_DIVIDEND),
    .divisor(measured),
    .done(divide_done),
    .quotient(quotient)
  );

  // phase detector, three stages after a new frame
  logic               detect;
  logic [2:0]         detect_stage;
  logic [31:0]        difference;
  logic [40:0]        frame_offset;
  logic signed [42:0] error;
  logic [5:0][42:0]   error_rows;
  logic [42:0]        error_sum;
  logic [42:0]        error_carry;
  logic signed [42:0] difference_wide;

  assign detect = (state == RUN) & new_frame & ~restart;
  assign difference_wide = 43'(signed'(difference));

  // 432 = 256 + 128 + 32 + 16; minus the part of the frame already run
  assign error_rows[0] = difference_wide <<< 8;
  assign error_rows[1] = difference_wide <<< 7;
  assign error_rows[2] = difference_wide <<< 5;
  assign error_rows[3] = difference_wide <<< 4;
  assign error_rows[4] = ~{2'b00, frame_offset};
  assign error_rows[5] = 43'd1;

  carry_save_tree #(
    .WIDTH(43),
    .ROWS(6)
  ) u_error_tree (
    .rows(error_rows),
    .sum(error_sum),
    .carry(error_carry)
  );

  // loop filter on one shifter and adder: integral first, then rate
  logic               tracking;
  logic [4:0]         shift;
  logic signed [42:0] limited;
  logic signed [42:0] scaled;
  logic signed [44:0] filter_sum;
  logic [31:0]        filter_value;
  logic               error_small;
  logic               error_large;
  logic               lock;
  logic [5:0]         lock_count;

  assign shift = detect_stage[1] ? (tracking ? loop_ctrl[19:15] : loop_ctrl[9:5]) : (tracking ? loop_ctrl[14:10] : loop_ctrl[4:0]);
  // the filter sees e limited to four samples, the lock tests the raw e
  assign limited = (error > LIMIT) ? LIMIT : ((error < -LIMIT) ? -LIMIT : error);
  assign scaled = limited >>> shift;
  assign filter_sum = $signed({13'd0, integral}) + 45'(scaled);

  always_comb begin
    if (filter_sum[44]) begin
      filter_value = 32'd0;
    end else if (filter_sum[43:32] != 12'd0) begin
      filter_value = 32'hffff_ffff;
    end else begin
      filter_value = filter_sum[31:0];
    end
  end

  assign error_small = (error < LOCK_IN) & (error > -LOCK_IN);
  assign error_large = (error > LOCK_OUT) | (error < -LOCK_OUT);

  // state, NCO and filter
  always_ff @(posedge clk or negedge restart_rst_n) begin
    if (!restart_rst_n) begin
      state <= MEASURE_WAIT;
      phase <= 32'd0;
      within_frame <= 41'd0;
      rate <= 32'd0;
      frame_rate <= 32'd0;
      tracking <= 1'b0;
      integral <= 32'd0;
      nco_load <= 32'd0;
      measured <= 16'd0;
      measured_frames <= 3'd0;
      detect_stage <= 3'd0;
      difference <= 32'd0;
      frame_offset <= 41'd0;
      error <= 43'sd0;
      lock <= 1'b0;
      lock_count <= 6'd0;
    end else begin
      // NCO, with the increment fixed for a whole frame
      within_frame <= frame_last ? 41'd0 : within_frame + {9'd0, frame_rate};
      if (frame_last) begin
        frame_rate <= rate;
        if ((state == LOAD) | (state == MANUAL_LOAD)) begin
          phase <= target;
          nco_load <= target;
        end else begin
          phase <= phase + frame_rate;
        end
      end

      // phase detector; the gain pair is the one in force before this frame's lock test
      detect_stage <= {detect_stage[1:0], detect};
      if (detect) begin
        difference <= target - phase;
        frame_offset <= within_frame;
        tracking <= lock;
      end
      if (detect_stage[0]) begin
        error <= error_sum + error_carry;
      end
      if (detect_stage[1]) begin
        integral <= filter_value;
        if (lock) begin
          if (error_large) begin
            lock <= 1'b0;
            lock_count <= 6'd0;
          end
        end else if (error_small) begin
          lock_count <= lock_count + 6'd1;
          if (lock_count == 6'd63) begin
            lock <= 1'b1;
          end
        end else begin
          lock_count <= 6'd0;
        end
      end
      if (detect_stage[2]) begin
        rate <= filter_value;
      end

      // measurement
      if ((state == MEASURE) & ~divide_start & (measured != 16'hffff)) begin
        measured <= measured + 16'd1;
      end
      if (new_frame & (state == MEASURE)) begin
        measured_frames <= measured_frames + 3'd1;
      end

      // sequence
      if (restart) begin
        state <= manual ? MANUAL_LOAD : MEASURE_WAIT;
        detect_stage <= 3'd0;
        lock <= 1'b0;
        lock_count <= 6'd0;
      end else begin
        case (state)
          MEASURE_WAIT: begin
            if (new_frame) begin
              state <= MEASURE;
              measured <= 16'd1;
              measured_frames <= 3'd0;
            end
          end
          MEASURE: begin
            if (divide_start) begin
              state <= DIVIDE;
            end
          end
          DIVIDE: begin
            if (divide_done) begin
              state <= LOAD;
              rate <= quotient;
              integral <= quotient;
            end
          end
          LOAD: begin
            if (frame_last) begin
              state <= RUN;
            end
          end
          RUN: begin
          end
          MANUAL_LOAD: begin
            if (frame_last) begin
              state <= MANUAL_RUN;
            end
          end
          MANUAL_RUN: begin
          end
          default: begin
            state <= MEASURE_WAIT;
          end
        endcase
      end

      // manual increment
      if (manual) begin
        rate <= ratio;
      end
    end
  end

  assign ratio_now = frame_rate;
  assign restarting = (state != RUN) & (state != MANUAL_RUN);

  // lock status and events
  logic locked_now;

  // manual mode counts as locked, also while it waits for its load
  assign locked_now = ((state == RUN) & lock) | manual_state;

  always_ff @(posedge clk or negedge restart_rst_n) begin
    if (!restart_rst_n) begin
      locked <= 1'b0;
      event_lock_gained <= 1'b0;
      event_lock_lost <= 1'b0;
      event_slip <= 1'b0;
    end else begin
      locked <= locked_now;
      event_lock_gained <= locked_now & ~locked;
      event_lock_lost <= ~locked_now & locked;
      event_slip <= slip;
    end
  end

  // After a reset the output stays muted until the half-band unit has written
  // 67 frames. Frame n's 4x samples reach back to input frame n - 37 through
  // the half-band history, and a window with the largest distance, 56, reads
  // back about 30 frames more. Manual mode counts as locked at once and relies
  // on this alone.
  logic [6:0] history_frames;
  logic [4:0] newest_frame;
  logic       history_filled;

  assign history_filled = history_frames == 7'd67;

  always_ff @(posedge clk or negedge restart_rst_n) begin
    if (!restart_rst_n) begin
      history_frames <= 7'd0;
      newest_frame <= 5'd0;
    end else begin
      newest_frame <= hist_newest[6:2];
      if ((hist_newest[6:2] != newest_frame) & ~history_filled) begin
        history_frames <= history_frames + 7'd1;
      end
    end
  end

  // The mute holds for all eight channel-samples of a frame.
  always_ff @(posedge clk or negedge restart_rst_n) begin
    if (!restart_rst_n) begin
      muted <= 1'b1;
    end else if (frame_first) begin
      muted <= ~locked_now | restarting | restart | ~table_valid | ~history_filled;
    end
  end

endmodule

`default_nettype wire
