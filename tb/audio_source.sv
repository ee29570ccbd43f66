// Serial audio source of the ASRC testbench: eight channels on four lines
`timescale 1ns/1ps
interface audio_source_if;
  import asrc_tb_pkg::*;

  logic       bclk;
  logic       lrclk;
  logic [3:0] sd;

  // settings, written by the test
  bit left_justified = 0;
  real period_ns = 325.52;
  real jitter_ns = 0.0;
  bit running = 0;
  logic stop_level = 0;

  // sample content: 0 silence, 1 table, 2 tones
  int kind = 0;
  logic [23:0] table_samples [0:4095];
  int table_frames = 0;
  // Initialized here, not in the initial block below, which could run after
  // the test has set them at time zero.
  real amplitude [CHANNELS] = '{default: 0.0};
  real cycles_per_frame [CHANNELS] = '{default: 0.0};
  real start_phase [CHANNELS] = '{default: 0.0};
  int unsigned epoch_start = 0;

  // progress, read by the test
  int unsigned frame = 0;
  int unsigned frames_done = 0;
  bit streaming = 0;
  bit start_request = 0;
  int unsigned start_frame = 0;
  realtime last_write_time = 0.0;

  logic signed [23:0] current [CHANNELS] = '{default: '0};
  real next_edge = 0.0;
  int position = 0;

  function automatic logic signed [23:0] tone(int channel, int unsigned index);
    real angle, value;
    angle = 2.0 * 3.14159265358979 * (cycles_per_frame[channel] * real'(index - epoch_start))
            + start_phase[channel];
    value = amplitude[channel] * FULL_SCALE * $sin(angle);
    if (value > FULL_SCALE - 1.0)
      value = FULL_SCALE - 1.0;
    if (value < -FULL_SCALE)
      value = -FULL_SCALE;
    return 24'($rtoi(value >= 0.0 ? value + 0.5 : value - 0.5));
  endfunction

  function automatic logic signed [23:0] sample_of(int channel, int unsigned index);
    case (kind)
      1: return (index < table_frames) ? table_samples[CHANNELS * index + channel] : 24'sd0;
      2: return tone(channel, index);
      default: return 24'sd0;
    endcase
  endfunction

  task automatic wait_half();
    real target, now;
    next_edge = next_edge + period_ns / 2.0;
    target = next_edge;
    if (jitter_ns > 0.0)
      target = target + jitter_ns * (real'($urandom_range(20000)) / 10000.0 - 1.0);
    now = $realtime;
    if (target > now)
      #(target - now);
  endtask

  // data of one bit, position 0 to 63 of the frame
  function automatic logic [3:0] bits_at(int bit_position);
    int slot, offset, index;
    logic [3:0] value;
    slot = bit_position / 32;
    offset = bit_position % 32;
    index = left_justified ? offset : offset - 1;
    value = '0;
    if (index >= 0 && index < 24)
      for (int line = 0; line < 4; line++)
        value[line] = current[2 * line + slot][23 - index];
    return value;
  endfunction

  initial begin
    bclk = 0;
    lrclk = 1;
    sd = '0;
    forever begin
      if (!running) begin
        if (bclk != stop_level) begin
          wait_half();
          bclk = stop_level;
        end
        // polled, since the test writes running from a class
        while (!running)
          #(period_ns);
        next_edge = $realtime;
      end
      wait_half();
      bclk = 1;
      wait_half();
      bclk = 0;

      // next bit
      if (streaming) begin
        position = (position + 1) % 64;
        if (position == 0) begin
          frame++;
          frames_done++;
          last_write_time = $realtime;
        end
      end else if (start_request) begin
        start_request = 0;
        streaming = 1;
        frame = start_frame;
        position = 0;
      end
      if (streaming) begin
        if (position == 0)
          for (int c = 0; c < CHANNELS; c++)
            current[c] = sample_of(c, frame);
        // The AES3 receiver is left-justified and drives lrclk high for
        // channel 2L, the slot that I2S sends with lrclk low.
        lrclk = left_justified ? position < 32 : position >= 32;
        sd = bits_at(position);
      end else begin
        // idle at the level of the second slot
        lrclk = !left_justified;
        sd = '0;
      end
    end
  end

endinterface
