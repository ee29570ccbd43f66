// Test sequences of the ASRC testbench
`timescale 1ns/1ps
interface asrc_harness_if;
  import asrc_tb_pkg::*;

  logic pll48_clk = 0;
  logic pll44_clk = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  bit pll48_run = 1;
  bit pll44_run = 1;
  bit scan_run = 0;
  logic pll48_stop_level = 0;
  logic pll44_stop_level = 0;
  real pll48_poll_ns = 100.0;
  logic irq;

  // A stopped clock rests at its stop level and only polls its run flag
  initial forever begin
    #(PLL48_PERIOD / 2.0);
    if (pll48_run || pll48_clk != pll48_stop_level)
      pll48_clk = ~pll48_clk;
    else
      #(pll48_poll_ns);
  end

  initial begin
    #(1.913);
    forever begin
      #(PLL44_PERIOD / 2.0);
      if (pll44_run || pll44_clk != pll44_stop_level)
        pll44_clk = ~pll44_clk;
      else
        #(100.0);
    end
  end

  initial begin
    #(3.1);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // scan_clk runs only where a test asks for it
  initial forever begin
    #(SCAN_PERIOD / 2.0);
    if (scan_run || scan_clk)
      scan_clk = ~scan_clk;
    else
      #(1000.0);
  end
endinterface

package asrc_test_pkg;
  import asrc_tb_pkg::*;
  import ahb_master_pkg::*;

  class asrc_test;
    virtual asrc_harness_if h;
    virtual audio_source_if i2s;
    virtual audio_source_if aes;
    virtual modulator_sink_if sink;
    ahb_master bus;

    logic [31:0] coef_words [0:2047];
    logic [23:0] case_input [0:4095];
    logic [23:0] expected [0:8191];
    logic [31:0] loop_ctrl_default;
    int family_now = F48;
    int failures = 0;
    bit keep_going = 0;

    function new(virtual asrc_harness_if harness, virtual ahb_if ahb, virtual audio_source_if i2s_source,
                 virtual audio_source_if aes_source, virtual modulator_sink_if modulator);
      h = harness;
      i2s = i2s_source;
      aes = aes_source;
      sink = modulator;
      bus = new(ahb);
      aes.left_justified = 1;
      $readmemh("tests/cases/coefficients.hex", coef_words);
      keep_going = $test$plusargs("keep_going");
    endfunction

    // Interface subroutines are not called through the virtual interfaces,
    // because the simulator can lose their writes; these write the members.
    function void set_tones(virtual audio_source_if source, real level, real base, real step);
      for (int c = 0; c < CHANNELS; c++) begin
        source.amplitude[c] = level;
        source.cycles_per_frame[c] = base + step * c;
        source.start_phase[c] = 0.4 * c;
      end
      source.epoch_start = source.frame;
      source.kind = 2;
    endfunction

    function void start_frames(virtual audio_source_if source, int unsigned first);
      source.start_frame = first;
      source.start_request = 1;
    endfunction

    function void resync_sink();
      sink.expect_channel = -1;
      sink.partial_good = 0;
    endfunction

    task wait_frame_written(int source);
      int unsigned done;
      if (source == SOURCE_AES) begin
        done = aes.frames_done;
        wait (aes.frames_done != done);
      end else begin
        done = i2s.frames_done;
        wait (i2s.frames_done != done);
      end
    endtask

    // ------------------------------------------------------------------
    // reporting

    task fail(string message);
      failures++;
      $display("%0.1f ns ERROR %s", $realtime, message);
      if (!keep_going) begin
        $display("BENCH FAIL");
        $error("%s", message);
        $finish;
      end
    endtask

    task note(string message);
      $display("%0.1f ns %s", $realtime, message);
    endtask

    task check_components();
      if (bus.vif.protocol_error) begin
        bus.vif.protocol_error = 0;
        fail({"AHB: ", bus.vif.protocol_message});
      end
      if (sink.violations > 0) begin
        sink.violations = 0;
        fail({"modulator port: ", sink.first_violation});
      end
    endtask

    task wait_ns(real ns);
      #(ns);
      check_components();
    endtask

    function real output_frame_ns();
      return CYCLES_PER_FRAME * (family_now == F44 ? PLL44_PERIOD : PLL48_PERIOD);
    endfunction

    task wait_frames(real frames);
      wait_ns(frames * output_frame_ns());
    endtask

    // ------------------------------------------------------------------
    // bus access

    task bus_write(logic [13:0] address, logic [31:0] data);
      bit resp;
      bus.write(address, data, resp);
      check_components();
      if (resp)
        fail($sformatf("write of %h to %h ended in ERROR", data, address));
    endtask

    task bus_read(logic [13:0] address, output logic [31:0] data);
      bit resp;
      bus.read(address, data, resp);
      check_components();
      if (resp)
        fail($sformatf("read of %h ended in ERROR", address));
    endtask

    task expect_read(logic [13:0] address, logic [31:0] value, logic [31:0] mask, string what);
      logic [31:0] data;
      bus_read(address, data);
      if ((data & mask) !== (value & mask))
        fail($sformatf("%s: %h reads %h, expected %h under mask %h", what, address, data, value, mask));
    endtask

    // An access that must end in ERROR; at_once asks for no more than the two
    // error cycles, else the 64-cycle limit of every dsp-side wait applies.
    task expect_error(bit write, logic [13:0] address, logic [31:0] data, bit at_once, string what);
      bit resp;
      logic [31:0] unused;
      if (write)
        bus.write(address, data, resp);
      else
        bus.read(address, unused, resp);
      check_components();
      if (!resp)
        fail($sformatf("%s: access to %h answered OKAY, expected ERROR", what, address));
      if (at_once && bus.last_waits > 3)
        fail($sformatf("%s: ERROR came after %0d wait cycles, expected at once", what, bus.last_waits));
      if (bus.last_waits > 70)
        fail($sformatf("%s: ERROR came after %0d wait cycles, beyond the 64-cycle limit", what, bus.last_waits));
    endtask

    task expect_timeout(bit write, logic [13:0] address, logic [31:0] data, string what);
      bit resp;
      logic [31:0] unused;
      if (write)
        bus.write(address, data, resp);
      else
        bus.read(address, unused, resp);
      check_components();
      if (!resp)
        fail($sformatf("%s: access to %h answered OKAY with dsp_clk stopped", what, address));
      if (bus.last_waits < 63 || bus.last_waits > 70)
        fail($sformatf("%s: timeout ERROR after %0d wait cycles, expected 64", what, bus.last_waits));
    endtask

    task read_status(output logic [31:0] status);
      bus_read(REG_STATUS, status);
    endtask

    task wait_bus_status(int position, bit value, real limit_ns, string what);
      logic [31:0] data;
      realtime start;
      start = $realtime;
      forever begin
        bus_read(REG_BUS_STATUS, data);
        if (data[position] == value)
          break;
        if ($realtime - start > limit_ns)
          fail($sformatf("%s: BUS_STATUS bit %0d still %0d after %0.0f ns", what, position, !value, limit_ns));
        wait_ns(200.0);
      end
    endtask

    task wait_branch(int family, real limit_ns);
      logic [31:0] data;
      realtime start;
      start = $realtime;
      forever begin
        bus_read(REG_BUS_STATUS, data);
        if (int'(data[4:3]) == family + 1)
          break;
        if ($realtime - start > limit_ns)
          fail($sformatf("dsp clock mux shows branch %0d, expected %0d", data[4:3], family + 1));
        wait_ns(100.0);
      end
      family_now = family;
      sink.family = family;
    endtask

    task wait_source(int source, real limit_ns);
      logic [31:0] status;
      realtime start;
      start = $realtime;
      forever begin
        read_status(status);
        if (!status[ST_SWITCHING] && status[ST_SOURCE] == source[0])
          break;
        if ($realtime - start > limit_ns)
          fail($sformatf("STATUS %h: input still on source %0d (switching %0d), expected %0d",
                         status, status[ST_SOURCE], status[ST_SWITCHING], source));
        wait_ns(100.0);
      end
    endtask

    // lock and, unless muted by intent, an audible output
    task wait_lock(real limit_us, bit need_unmuted = 1);
      logic [31:0] status, count, ratio_now, nco;
      realtime start;
      start = $realtime;
      forever begin
        read_status(status);
        if (status[ST_LOCKED] && (!need_unmuted || !status[ST_MUTED]))
          break;
        if ($realtime - start > limit_us * 1000.0) begin
          bus_read(REG_FRAME_COUNT, count);
          bus_read(REG_RATIO_NOW, ratio_now);
          bus_read(REG_NCO_LOAD, nco);
          fail($sformatf("no lock after %0.0f us, STATUS %h, FRAME_COUNT %0d, RATIO_NOW %h, NCO_LOAD %h",
                         limit_us, status, count, ratio_now, nco));
        end
        wait_ns(2000.0);
      end
      note($sformatf("locked after %0.1f us, RATIO_NOW follows", ($realtime - start) / 1000.0));
    endtask

    task clear_events();
      bus_write(REG_IRQ_STATUS, EV_ALL);
    endtask

    task read_events(output logic [31:0] events);
      bus_read(REG_IRQ_STATUS, events);
    endtask

    // ------------------------------------------------------------------
    // bring-up

    task load_coefficients();
      for (int n = 0; n < 2048; n++)
        bus_write(REG_COEF + 14'(4 * n), coef_words[n]);
    endtask

    task check_coefficients(int first, int count);
      for (int n = first; n < first + count; n++)
        expect_read(REG_COEF + 14'(4 * n), coef_words[n], 32'hFFFF_FFFF, "coefficient table");
    endtask

    task power_up();
      asrc_tb_pins::dsp_rst_n = 0;
      asrc_tb_pins::in_rst_n = 0;
      asrc_tb_pins::hresetn = 0;
      wait_ns(400.0);
      bus.cycle();
      asrc_tb_pins::hresetn = 1;
      #(37.3);
      asrc_tb_pins::in_rst_n = 1;
      #(51.7);
      asrc_tb_pins::dsp_rst_n = 1;
      wait_bus_status(BS_DSP_RESET, 0, 2000.0, "power-up");
      wait_bus_status(BS_IN_RESET, 0, 2000.0, "power-up");
      wait_branch(F48, 2000.0);
      sink.checking = 1;
    endtask

    task set_family(int family);
      bus_write(REG_CLOCK_CTRL, family);
      sink.checking = 0;
      wait_branch(family, 4000.0);
      sink.checking = 1;
    endtask

    task set_source(int source);
      bus_write(REG_INPUT_CTRL, source);
      wait_source(source, 4000.0);
    endtask

    task start_tones(int source, real rate_hz, real level, real base);
      if (source == SOURCE_AES) begin
        aes.left_justified = 1;
        aes.period_ns = bclk_period(rate_hz);
        set_tones(aes, level, base, 0.015);
        aes.running = 1;
        start_frames(aes, 0);
      end else begin
        i2s.period_ns = bclk_period(rate_hz);
        set_tones(i2s, level, base, 0.015);
        i2s.running = 1;
        start_frames(i2s, 0);
      end
    endtask

    // family, source, table and port; the loop runs on its own
    task bring_up(int family, int source);
      power_up();
      if (family != F48)
        set_family(family);
      set_source(source);
      load_coefficients();
      bus_write(REG_DSP_CTRL, PORT_EN | TABLE_VALID);
    endtask

    // ------------------------------------------------------------------
    // output checks

    function real input_bclk_ns(int source);
      return source == SOURCE_AES ? aes.period_ns : i2s.period_ns;
    endfunction

    // A correct conversion of a tone is a tone: each output channel must
    // satisfy y[m+1] + y[m-1] = 2 cos(w) y[m] to within the conversion error,
    // with the amplitude and the frequency that the source sent.
    task check_tones(int source, int first, int count, string what, bit spaced = 1);
      real ratio_frames, tolerance, residual, worst, power, amplitude, angle;
      real level, cycles, y0, y1, y2;
      longint spacing;
      if (first < 1 || first + count > sink.frame_count)
        fail($sformatf("%s: frames %0d to %0d not received (%0d in all)", what, first, first + count - 1,
                       sink.frame_count));
      ratio_frames = (CYCLES_PER_FRAME * (family_now == F44 ? PLL44_PERIOD : PLL48_PERIOD))
                     / (64.0 * input_bclk_ns(source));
      tolerance = 1.0 / 2048.0;
      for (int c = 0; c < CHANNELS; c++) begin
        level = source == SOURCE_AES ? aes.amplitude[c] : i2s.amplitude[c];
        cycles = source == SOURCE_AES ? aes.cycles_per_frame[c] : i2s.cycles_per_frame[c];
        if (level <= 0.0 || cycles <= 0.0)
          fail($sformatf("%s: no tone was sent on channel %0d", what, c));
        angle = 2.0 * 3.14159265358979 * cycles * ratio_frames;
        worst = 0.0;
        power = 0.0;
        for (int m = first; m < first + count - 2; m++) begin
          y0 = real'(sink.frames[m][c]) / FULL_SCALE;
          y1 = real'(sink.frames[m + 1][c]) / FULL_SCALE;
          y2 = real'(sink.frames[m + 2][c]) / FULL_SCALE;
          residual = y2 + y0 - 2.0 * $cos(angle) * y1;
          if (residual < 0.0)
            residual = -residual;
          if (residual > worst)
            worst = residual;
          power += y1 * y1 - y0 * y2;
        end
        power = power / (count - 2);
        amplitude = power > 0.0 ? $sqrt(power) / $sin(angle) : 0.0;
        if (worst > tolerance)
          fail($sformatf("%s: channel %0d departs from a %0.4f cycle/frame tone by %0.6f of full scale",
                         what, c, cycles * ratio_frames, worst));
        if (amplitude < 0.95 * level || amplitude > 1.05 * level)
          fail($sformatf("%s: channel %0d tone amplitude %0.4f, sent %0.4f", what, c, amplitude, level));
      end
      if (spaced)
        for (int m = first; m < first + count - 1; m++) begin
          spacing = sink.frame_cycle[m + 1] - sink.frame_cycle[m];
          if (spacing < CYCLES_PER_FRAME - 27 || spacing > CYCLES_PER_FRAME + 27)
            fail($sformatf("%s: output frames %0d and %0d are %0d cycles apart", what, m, m + 1, spacing));
        end
    endtask

    // frames received from now on, after the ones still in flight
    task tone_window(int source, int frames, string what);
      int first;
      wait_frames(3);
      first = sink.frame_count;
      wait_frames(frames + 1);
      check_tones(source, first, frames, what);
    endtask

    task check_muted_frames(int first, int count, string what);
      for (int m = first; m < first + count; m++)
        for (int c = 0; c < CHANNELS; c++)
          if (sink.frames[m][c] != 0)
            fail($sformatf("%s: frame %0d channel %0d is %06h, expected muted", what, m, c,
                           sink.frames[m][c]));
    endtask

    // transfers a cycle against the stated rate of eight a frame
    task check_rate(longint cycles, longint transfers, string what);
      real expected_transfers;
      expected_transfers = 8.0 * real'(cycles) / CYCLES_PER_FRAME;
      if (real'(transfers) < expected_transfers - 9.0 || real'(transfers) > expected_transfers + 9.0)
        fail($sformatf("%s: %0d channel-samples in %0d cycles, expected %0.1f", what, transfers, cycles,
                       expected_transfers));
    endtask

    // PERF against the fixed schedule of a channel-sample: 16 MAC cycles and
    // a latency of exactly 27 with four lanes, 32 and at most 45 with two
    task check_perf(logic [31:0] perf, string what);
      if (perf[7:0] == 16) begin
        if (perf[15:8] != 27)
          fail($sformatf("%s: PERF shows a latency of %0d cycles with four lanes, expected 27", what, perf[15:8]));
      end else if (perf[7:0] == 32) begin
        if (perf[15:8] == 0 || perf[15:8] > 45)
          fail($sformatf("%s: PERF shows a latency of %0d cycles with two lanes, limit 45", what, perf[15:8]));
      end else
        fail($sformatf("%s: PERF shows %0d MAC cycles a channel-sample, expected 16 or 32", what, perf[7:0]));
    endtask

    task expect_events(logic [31:0] required, logic [31:0] forbidden, string what);
      logic [31:0] events;
      read_events(events);
      if ((events & required) != required)
        fail($sformatf("%s: IRQ_STATUS %h lacks %h", what, events, required));
      if ((events & forbidden) != 0)
        fail($sformatf("%s: IRQ_STATUS %h shows %h", what, events, events & forbidden));
    endtask

    // frames the block has counted against the frames sent; 0 or 1 (the
    // source's idle slot taken as a frame) are both fair readings of the
    // interface
    task frame_offset(int source, output int offset);
      frame_lead(source, offset);
      if (offset < 0 || offset > 1)
        fail($sformatf("FRAME_COUNT leads the frames sent by %0d", offset));
    endtask

    // FRAME_COUNT minus the frames sent, a quarter frame after one was sent
    task frame_lead(int source, output int lead);
      logic [31:0] count;
      int unsigned sent;
      real frame_ns;
      frame_ns = 64.0 * input_bclk_ns(source);
      wait_frame_written(source);
      #(frame_ns / 4.0);
      sent = source == SOURCE_AES ? aes.frames_done : i2s.frames_done;
      bus_read(REG_FRAME_COUNT, count);
      lead = int'((count[9:0] - sent + 10'd512) & 10'h3FF) - 512;
      note($sformatf("FRAME_COUNT %0d after %0d frames sent", count[9:0], sent));
    endtask

    // ------------------------------------------------------------------
    // workload: sustained conversion of eight channels with the loop locked
    // to a 48 kHz source 20 ppm fast with jitter on its bit-clock edges (DR-3). The
    // ratio bound holds from 2 ms after lock; the mute and back-pressure
    // cases, which leave the loop alone, use that time. The slip cases end
    // the run.

    task test_workload();
      logic [31:0] perf, status, count0, count1, ratio_now;
      longint cycles0, transfers0;
      int first;
      real expected_ratio, nominal_ratio, error_ppm, sum_ppm;
      realtime locked_at;
      i2s.jitter_ns = 5.0;
      start_tones(SOURCE_I2S, 48000.0 * (1.0 + 20.0e-6), 0.5, 0.05);
      power_up();
      set_source(SOURCE_I2S);
      load_coefficients();

      // locked but without TABLE_VALID: zeros with mod_valid
      sink.zero_expected = 1;
      bus_write(REG_IRQ_ENABLE, EV_LOCK_GAINED);
      bus_write(REG_DSP_CTRL, PORT_EN);
      wait_lock(3000.0, 0);
      locked_at = $realtime;
      wait_ns(200.0);
      if (h.irq !== 1'b1)
        fail("irq is low with LOCK_GAINED pending and enabled");
      expect_events(EV_LOCK_GAINED, EV_ALL & ~EV_LOCK_GAINED, "lock");
      clear_events();
      wait_ns(100.0);
      if (h.irq !== 1'b0)
        fail("irq stays high after LOCK_GAINED was cleared");
      wait_frames(4);
      read_status(status);
      if (status[4:0] != 5'b00011)
        fail($sformatf("STATUS %h with lock and no table, expected locked and muted", status));
      if (sink.transfers < 32)
        fail("no muted output with mod_valid while locked without a table");
      sink.zero_expected = 0;
      bus_write(REG_DSP_CTRL, PORT_EN | TABLE_VALID);
      wait_frames(2);

      // throughput: eight channel-samples every 432 cycles, and the frame
      // count follows the source at a quarter input frame an output frame
      $display("FIGURE steady_start_ns %0d", longint'($realtime));
      first = sink.frame_count;
      cycles0 = sink.cycles;
      transfers0 = sink.transfers;
      bus_read(REG_FRAME_COUNT, count0);
      wait_frames(120);
      bus_read(REG_FRAME_COUNT, count1);
      bus_read(REG_PERF, perf);
      $display("FIGURE steady_end_ns %0d", longint'($realtime));
      $display("FIGURE channel_sample_cycles %0d", perf[7:0]);
      $display("FIGURE phase_to_output_cycles %0d", perf[15:8]);
      check_perf(perf, "workload");
      check_rate(sink.cycles - cycles0, sink.transfers - transfers0, "workload");
      check_tones(SOURCE_I2S, first, sink.frame_count - first - 1, "workload");
      if (((count1[9:0] - count0[9:0]) & 10'h3FF) < 28 || ((count1[9:0] - count0[9:0]) & 10'h3FF) > 32)
        fail($sformatf("FRAME_COUNT moved by %0d in 120 output frames, expected 30",
                       (count1[9:0] - count0[9:0]) & 10'h3FF));
      read_status(status);
      if (status[4:0] != 5'b00001)
        fail($sformatf("STATUS %h, expected locked and audible on I2S", status));

      // TABLE_VALID cleared while locked mutes whole frames
      bus_write(REG_DSP_CTRL, PORT_EN);
      wait_frames(2);
      first = sink.frame_count;
      wait_frames(6);
      check_muted_frames(first, sink.frame_count - first, "table cleared while locked");
      read_status(status);
      if (status[4:0] != 5'b00011)
        fail($sformatf("STATUS %h after TABLE_VALID was cleared, expected locked and muted", status));
      bus_write(REG_DSP_CTRL, PORT_EN | TABLE_VALID);
      tone_window(SOURCE_I2S, 8, "audible again");
      expect_events(0, EV_ALL, "locked");

      backpressure();

      // RATIO_NOW from 2 ms after lock
      if ($realtime - locked_at < 2.0e6)
        wait_ns(2.0e6 - ($realtime - locked_at));
      expected_ratio = ratio_of(i2s.period_ns, PLL48_PERIOD);
      nominal_ratio = ratio_of(bclk_period(48000.0), PLL48_PERIOD);
      first = sink.frame_count + 1;
      sum_ppm = 0.0;
      for (int n = 0; n < 8; n++) begin
        wait_frames(4);
        bus_read(REG_RATIO_NOW, ratio_now);
        error_ppm = (real'(ratio_now) - expected_ratio) / expected_ratio * 1.0e6;
        sum_ppm += error_ppm;
        if (error_ppm > 100.0 || error_ppm < -100.0)
          fail($sformatf("RATIO_NOW %0d is %0.1f ppm from %0.1f", ratio_now, error_ppm, expected_ratio));
      end
      note($sformatf("RATIO_NOW %0.2f ppm from the rate on average, %0.2f ppm above nominal",
                     sum_ppm / 8.0, (expected_ratio * (1.0 + sum_ppm / 8.0e6) - nominal_ratio)
                     / nominal_ratio * 1.0e6));
      check_tones(SOURCE_I2S, first, sink.frame_count - first - 1, "tracking");
      read_status(status);
      if (status[4:0] != 5'b00001)
        fail($sformatf("STATUS %h, expected locked and audible on I2S", status));
      expect_events(0, EV_ALL, "steady state");

      slip_cases();
    endtask

    // ------------------------------------------------------------------
    // bit-exact cases against the reference model

    task run_case(int family, int rate_hz, logic [31:0] ratio, int nf, int f0_min, int f0_max,
                            int k_frames, string input_path, string expected_path, string what);
      int offset, target, f0, f0_model, first, skipped, k0, received, compared;
      logic [31:0] nco;
      bit found;

      $readmemh(input_path, case_input);
      $readmemh(expected_path, expected);
      for (int n = 0; n < 8 * nf; n++)
        i2s.table_samples[n] = case_input[n];
      i2s.table_frames = nf;
      i2s.kind = 1;
      i2s.running = 1;

      // The output depends on the samples and the phase, not on when the
      // frames came, so the frames before the coefficient load is done are
      // sent at 192 kHz to save time. Those in the history at the NCO load
      // and all after it come at the case's rate.
      i2s.period_ns = bclk_period(192000.0);
      power_up();
      if (family != F48)
        set_family(family);
      set_source(SOURCE_I2S);
      start_frames(i2s, 0);

      load_coefficients();
      bus_write(REG_RATIO, ratio);
      frame_offset(SOURCE_I2S, offset);

      // enter manual mode so that the NCO loads in the middle of the case's range
      target = (f0_min + f0_max) / 2 - 1;
      while (int'(i2s.frames_done) + offset < target - 40)
        wait_frame_written(SOURCE_I2S);
      i2s.period_ns = bclk_period(real'(rate_hz));
      while (int'(i2s.frames_done) + offset < target)
        wait_frame_written(SOURCE_I2S);
      #(64.0 * i2s.period_ns / 4.0);
      bus_write(REG_DSP_CTRL, MANUAL);
      wait_frames(2);
      bus_read(REG_NCO_LOAD, nco);
      if (nco[24:0] != 0)
        fail($sformatf("%s: NCO_LOAD %h is not a whole sample", what, nco));
      f0 = -1;
      for (int f = f0_min + offset; f <= f0_max + offset; f++)
        if (nco == 32'((4 * f - 32) << 25))
          f0 = f;
      if (f0 < 0)
        fail($sformatf("%s: NCO_LOAD %h matches no frame count in %0d to %0d", what, nco, f0_min + offset,
                       f0_max + offset));
      f0_model = f0 - offset;
      note($sformatf("%s: NCO loaded at frame count %0d, case frame %0d", what, f0, f0_model));

      first = sink.frame_count;
      bus_write(REG_DSP_CTRL, MANUAL | TABLE_VALID | PORT_EN);
      wait_frames(k_frames);

      // first audible frame, found among the model's frames for that load
      skipped = 0;
      while (first + skipped < sink.frame_count) begin
        found = 0;
        for (int c = 0; c < CHANNELS; c++)
          if (sink.frames[first + skipped][c] != 0)
            found = 1;
        if (found)
          break;
        skipped++;
      end
      k0 = -1;
      for (int k = 0; k < k_frames && k0 < 0; k++) begin
        found = 1;
        for (int c = 0; c < CHANNELS; c++)
          if (sink.frames[first + skipped][c] != expected[((f0_model - f0_min) * k_frames + k) * 8 + c])
            found = 0;
        if (found)
          k0 = k;
      end
      if (k0 < 0) begin
        for (int c = 0; c < CHANNELS; c++)
          note($sformatf("channel %0d: received %06h, model k=0..2 %06h %06h %06h", c,
                         sink.frames[first + skipped][c],
                         expected[((f0_model - f0_min) * k_frames) * 8 + c],
                         expected[((f0_model - f0_min) * k_frames + 1) * 8 + c],
                         expected[((f0_model - f0_min) * k_frames + 2) * 8 + c]));
        fail($sformatf("%s: first audible frame (after %0d muted) is none of the model's %0d frames",
                       what, skipped, k_frames));
      end
      received = sink.frame_count - first - skipped;
      compared = 0;
      for (int k = k0; k < k_frames && k - k0 < received; k++) begin
        for (int c = 0; c < CHANNELS; c++)
          if (sink.frames[first + skipped + k - k0][c] != expected[((f0_model - f0_min) * k_frames + k) * 8 + c])
            fail($sformatf("%s: output frame k=%0d channel %0d is %06h, model %06h", what, k, c,
                           sink.frames[first + skipped + k - k0][c],
                           expected[((f0_model - f0_min) * k_frames + k) * 8 + c]));
        compared++;
      end
      note($sformatf("%s: %0d frames match the model from k=%0d", what, compared, k0));
      if (compared < k_frames - 16)
        fail($sformatf("%s: only %0d frames compared", what, compared));
    endtask

    task test_bitexact();
      import bitexact_case::*;
      run_case(FAMILY, INPUT_RATE_HZ, RATIO, NF, F0_MIN, F0_MAX, K, "tests/cases/bitexact_input.hex",
               "tests/cases/bitexact_expected.hex", "bit-exact case");
    endtask

    task test_fullscale();
      import fullscale_case::*;
      run_case(FAMILY, INPUT_RATE_HZ, RATIO, NF, F0_MIN, F0_MAX, K, "tests/cases/fullscale_input.hex",
               "tests/cases/fullscale_expected.hex", "full-scale case");
    endtask

    // ------------------------------------------------------------------
    // resets: each alone in mid-traffic, both orders, first-cycle accesses

  
    // write and read in the first hclk cycle after a reset port rises
    task release_with_access(int which, logic [13:0] waddress, logic [31:0] wdata,
                                       logic [13:0] raddress, output bit wresp, output logic [31:0] rdata,
                                       output bit rresp);
      bus.cycle();
      case (which)
        0: asrc_tb_pins::hresetn = 1;
        1: asrc_tb_pins::in_rst_n = 1;
        default: asrc_tb_pins::dsp_rst_n = 1;
      endcase
      bus.write_read(waddress, wdata, raddress, wresp, rdata, rresp, 1);
      check_components();
    endtask

    task release_with_reads(int which, logic [13:0] first, logic [13:0] second,
                                      output logic [31:0] first_data, output bit first_resp,
                                      output logic [31:0] second_data, output bit second_resp);
      bus.cycle();
      case (which)
        0: asrc_tb_pins::hresetn = 1;
        1: asrc_tb_pins::in_rst_n = 1;
        default: asrc_tb_pins::dsp_rst_n = 1;
      endcase
      bus.read_read(first, second, first_data, first_resp, second_data, second_resp, 1);
      check_components();
    endtask

    // An access that ended in ERROR must have had no effect, one that was
    // answered OKAY must have taken effect.
    task check_taken(logic [13:0] address, logic [31:0] written, bit resp, logic [31:0] previous,
                               logic [31:0] mask, string what);
      logic [31:0] data;
      int waits;
      waits = bus.write_waits;
      bus_read(address, data);
      if (!resp && (data & mask) != (written & mask))
        fail($sformatf("%s: write of %h answered OKAY but %h reads %h", what, written, address, data));
      if (resp && (data & mask) != (previous & mask))
        fail($sformatf("%s: write of %h ended in ERROR yet %h reads %h", what, written, address, data));
      note($sformatf("%s: first-cycle write answered %s after %0d wait cycles", what, resp ? "ERROR" : "OKAY",
                     waits));
    endtask

    task relock_after_reset(string what);
      sink.silent_expected = 0;
      resync_sink();
      sink.zero_expected = 0;
      sink.ready_mode = 0;
      wait_lock(3000.0);
      tone_window(SOURCE_AES, 24, what);
    endtask

    task test_resets();
      logic [31:0] data, data2, previous;
      bit wresp, rresp, resp2;
      int first, last;
      i2s.running = 1;
      i2s.period_ns = bclk_period(48000.0);
      set_tones(i2s, 0.25, 0.11, 0.013);
      start_frames(i2s, 0);
      start_tones(SOURCE_AES, 192000.0, 0.5, 0.05);
      bring_up(F44, SOURCE_AES);
      h.pll48_run = 0;
      bus_read(REG_LOOP_CTRL, loop_ctrl_default);
      wait_lock(3000.0);
      tone_window(SOURCE_AES, 16, "resets start");

      // hresetn alone, twice: audio must run on untouched
      first = sink.frame_count;
      bus_write(REG_IRQ_ENABLE, EV_SLIP);
      bus.cycle();
      asrc_tb_pins::hresetn = 0;
      repeat (5) bus.cycle();
      release_with_access(0, REG_IRQ_ENABLE, EV_LOCK_LOST | EV_SLIP | EV_OUT_OVERRUN, REG_IRQ_ENABLE,
                          wresp, data, rresp);
      if (wresp || rresp)
        fail($sformatf("first cycle after hresetn: write answered %0d, read %0d", wresp, rresp));
      expect_read(REG_IRQ_ENABLE, 32'h16, EV_ALL, "IRQ_ENABLE written in the first cycle after hresetn");
      if (data[5:0] != 6'h16)
        fail($sformatf("IRQ_ENABLE read right behind its write returns %h, not the value written", data));
      expect_read(REG_IRQ_STATUS, 0, EV_ALL, "IRQ_STATUS after hresetn");
      bus.cycle();
      asrc_tb_pins::hresetn = 0;
      repeat (3) bus.cycle();
      release_with_reads(0, REG_ID, REG_IRQ_ENABLE, data, rresp, data2, resp2);
      if (rresp || data != ID_VALUE || resp2 || data2[5:0] != 0)
        fail($sformatf("first cycle after hresetn: ID %h (%0d), IRQ_ENABLE %h (%0d)", data, rresp, data2, resp2));
      bus.cycle();
      asrc_tb_pins::hresetn = 0;
      repeat (4) bus.cycle();
      release_with_access(0, REG_RATIO, 32'h1234_5678, REG_RATIO, wresp, data, rresp);
      if (wresp || rresp || data != 32'h1234_5678)
        fail($sformatf("first cycle after hresetn: dsp-side write %0d, read %0d gives %h", wresp, rresp, data));
      expect_read(REG_CLOCK_CTRL, F44, 32'h1, "family kept through hresetn");
      expect_read(REG_INPUT_CTRL, SOURCE_AES, 32'h1, "source kept through hresetn");
      expect_read(REG_DSP_CTRL, PORT_EN | TABLE_VALID, 32'h7, "DSP_CTRL kept through hresetn");
      expect_read(REG_STATUS, 32'h9, 32'h1F, "STATUS through hresetn");
      wait_frames(6);
      last = sink.frame_count;
      check_tones(SOURCE_AES, first, last - first, "output through hresetn");
      expect_events(0, EV_LOCK_LOST | EV_SLIP, "hresetn");

      // in_rst_n alone
      set_tones(aes, 0.35, 0.054, 0.015);
      #(1234.5);
      asrc_tb_pins::in_rst_n = 0;
      wait_ns(3000.0);
      wait_bus_status(BS_IN_RESET, 1, 1000.0, "in_rst_n");
      expect_error(0, REG_INPUT_CTRL, 0, 0, "INPUT_CTRL during in_rst_n");
      expect_error(1, REG_INPUT_CTRL, SOURCE_AES, 0, "INPUT_CTRL write during in_rst_n");
      expect_read(REG_DSP_CTRL, PORT_EN | TABLE_VALID, 32'h7, "DSP_CTRL during in_rst_n");
      release_with_access(1, REG_INPUT_CTRL, SOURCE_AES, REG_INPUT_CTRL, wresp, data, rresp);
      wait_bus_status(BS_IN_RESET, 0, 2000.0, "in_rst_n release");
      check_taken(REG_INPUT_CTRL, SOURCE_AES, wresp, SOURCE_I2S, 32'h1, "INPUT_CTRL after in_rst_n");
      bus_write(REG_INPUT_CTRL, SOURCE_AES);
      wait_source(SOURCE_AES, 4000.0);
      expect_read(REG_DSP_CTRL, PORT_EN | TABLE_VALID, 32'h7, "DSP_CTRL kept through in_rst_n");
      relock_after_reset("output after in_rst_n");

      // dsp_rst_n alone: the port stays silent until family and PORT_EN are set again.
      // The mux leaves reset on pll48, which therefore runs from here on.
      h.pll48_run = 1;
      bus_write(REG_IRQ_ENABLE, EV_LOCK_LOST | EV_SLIP | EV_OUT_OVERRUN);
      set_tones(aes, 0.5, 0.058, 0.015);
      #(777.7);
      asrc_tb_pins::dsp_rst_n = 0;
      sink.silent_expected = 1;
      sink.ready_mode = 1;
      wait_ns(2000.0);
      wait_bus_status(BS_DSP_RESET, 1, 1000.0, "dsp_rst_n");
      expect_error(0, REG_DSP_CTRL, 0, 0, "DSP_CTRL during dsp_rst_n");
      expect_error(1, REG_DSP_CTRL, PORT_EN, 0, "DSP_CTRL write during dsp_rst_n");
      expect_error(1, REG_CLOCK_CTRL, F44, 1, "CLOCK_CTRL write during dsp_rst_n");
      expect_error(0, REG_INPUT_CTRL, 0, 0, "INPUT_CTRL during dsp_rst_n");
      expect_read(REG_IRQ_ENABLE, EV_LOCK_LOST | EV_SLIP | EV_OUT_OVERRUN, EV_ALL, "IRQ_ENABLE during dsp_rst_n");
      release_with_access(2, REG_CLOCK_CTRL, F44, REG_CLOCK_CTRL, wresp, data, rresp);
      wait_bus_status(BS_DSP_RESET, 0, 2000.0, "dsp_rst_n release");
      check_taken(REG_CLOCK_CTRL, F44, wresp, F48, 32'h1, "CLOCK_CTRL after dsp_rst_n");
      expect_read(REG_DSP_CTRL, 0, 32'h7, "DSP_CTRL after dsp_rst_n");
      expect_read(REG_RATIO, 0, 32'hFFFF_FFFF, "RATIO after dsp_rst_n");
      expect_read(REG_LOOP_CTRL, LOOP_CTRL_RESET, 32'hF_FFFF, "LOOP_CTRL after dsp_rst_n");
      expect_read(REG_INPUT_CTRL, SOURCE_AES, 32'h1, "INPUT_CTRL kept through dsp_rst_n");
      set_family(F44);
      wait_frames(3);
      expect_read(REG_DSP_CTRL, 0, 32'h1, "PORT_EN after dsp_rst_n and a family write");
      check_coefficients(0, 4);
      check_coefficients(2044, 4);
      first = sink.frame_count;
      sink.silent_expected = 0;
      resync_sink();
      sink.zero_expected = 1;
      sink.ready_mode = 0;
      bus_write(REG_DSP_CTRL, PORT_EN);
      wait_frames(5);
      if (sink.frame_count - first < 3)
        fail("port silent after PORT_EN was set again");
      sink.zero_expected = 0;
      bus_write(REG_DSP_CTRL, PORT_EN | TABLE_VALID);
      relock_after_reset("output after dsp_rst_n");

      // both, in_rst_n released ten input frames before dsp_rst_n
      set_tones(aes, 0.35, 0.062, 0.015);
      #(311.1);
      asrc_tb_pins::dsp_rst_n = 0;
      asrc_tb_pins::in_rst_n = 0;
      sink.silent_expected = 1;
      wait_ns(1500.0);
      release_with_reads(1, REG_INPUT_CTRL, REG_BUS_STATUS, data, rresp, data2, resp2);
      if (!rresp || resp2 || !data2[BS_DSP_RESET])
        fail($sformatf("first cycle after in_rst_n with dsp_rst_n held: INPUT_CTRL %0d, BUS_STATUS %h (%0d)",
                       rresp, data2, resp2));
      wait_ns(10.0 * 64.0 * aes.period_ns);
      release_with_reads(2, REG_DSP_CTRL, REG_CLOCK_CTRL, data, rresp, data2, resp2);
      if (!rresp && data[2:0] != 0)
        fail($sformatf("DSP_CTRL reads %h in the first cycle after dsp_rst_n", data));
      if (!resp2 && data2[0] != 0)
        fail($sformatf("CLOCK_CTRL reads %h in the first cycle after dsp_rst_n", data2));
      wait_bus_status(BS_DSP_RESET, 0, 2000.0, "dsp_rst_n release");
      set_family(F44);
      set_source(SOURCE_AES);
      sink.silent_expected = 0;
      resync_sink();
      bus_write(REG_DSP_CTRL, PORT_EN | TABLE_VALID);
      relock_after_reset("output after in_rst_n then dsp_rst_n");

      // both, dsp_rst_n released first
      set_tones(aes, 0.5, 0.066, 0.015);
      #(523.9);
      asrc_tb_pins::in_rst_n = 0;
      #(97.0);
      asrc_tb_pins::dsp_rst_n = 0;
      sink.silent_expected = 1;
      wait_ns(2500.0);
      release_with_access(2, REG_DSP_CTRL, TABLE_VALID, REG_DSP_CTRL, wresp, data, rresp);
      wait_bus_status(BS_DSP_RESET, 0, 2000.0, "dsp_rst_n release");
      check_taken(REG_DSP_CTRL, TABLE_VALID, wresp, 0, 32'h7, "DSP_CTRL after dsp_rst_n");
      expect_error(0, REG_INPUT_CTRL, 0, 0, "INPUT_CTRL while in_rst_n holds");
      wait_ns(3.7 * 64.0 * aes.period_ns);
      release_with_access(1, REG_INPUT_CTRL, SOURCE_AES, REG_INPUT_CTRL, wresp, data, rresp);
      wait_bus_status(BS_IN_RESET, 0, 2000.0, "in_rst_n release");
      check_taken(REG_INPUT_CTRL, SOURCE_AES, wresp, SOURCE_I2S, 32'h1, "INPUT_CTRL after in_rst_n");
      set_family(F44);
      set_source(SOURCE_AES);
      sink.silent_expected = 0;
      resync_sink();
      bus_write(REG_DSP_CTRL, PORT_EN | TABLE_VALID);
      relock_after_reset("output after dsp_rst_n then in_rst_n");
    endtask

    // ------------------------------------------------------------------
    // switches of family and source under traffic

    task test_switches();
      bit resp, resp2, resp3;
      longint cycles0, transfers0;
      int first;
      aes.left_justified = 1;
      aes.running = 1;
      aes.period_ns = bclk_period(176400.0);
      set_tones(aes, 0.3, 0.07, 0.012);
      start_frames(aes, 0);
      start_tones(SOURCE_I2S, 192000.0, 0.5, 0.05);
      h.pll44_run = 0;
      bring_up(F48, SOURCE_I2S);
      wait_lock(3000.0);
      tone_window(SOURCE_I2S, 12, "I2S in F48");
      dead_source_select();

      // source switch with a second write while the bit-clock mux switches:
      // the loop restarts and the port keeps running
      first = sink.frame_count;
      bus.write(REG_INPUT_CTRL, SOURCE_AES, resp, 0);
      bus.write(REG_INPUT_CTRL, SOURCE_I2S, resp2, 0);
      bus.write(REG_INPUT_CTRL, SOURCE_AES, resp3, 0);
      check_components();
      if (resp || resp2 || resp3)
        fail("INPUT_CTRL writes during a switch ended in ERROR");
      wait_ns(2000.0);
      wait_source(SOURCE_AES, 3000.0);
      wait_lock(3000.0);
      if (sink.frame_count - first < 10)
        fail("output stopped during the source switch");
      tone_window(SOURCE_AES, 12, "AES in F48");

      // family switch with a second write while the dsp clock mux switches:
      // PORT_EN clears and the port stays silent until it is set again
      h.pll44_run = 1;
      wait_ns(1000.0);
      sink.checking = 0;
      bus.write(REG_CLOCK_CTRL, F44, resp, 0);
      bus.write(REG_CLOCK_CTRL, F48, resp2, 0);
      bus.write(REG_CLOCK_CTRL, F44, resp3, 0);
      check_components();
      if (resp || resp2 || resp3)
        fail("CLOCK_CTRL writes during a switch ended in ERROR");
      wait_ns(2000.0);
      wait_branch(F44, 4000.0);
      h.pll48_run = 0;
      sink.silent_expected = 1;
      sink.ready_mode = 1;
      resync_sink();
      sink.checking = 1;
      wait_frames(3);
      expect_read(REG_CLOCK_CTRL, F44, 32'h1, "family after three writes");
      expect_read(REG_DSP_CTRL, TABLE_VALID, 32'h7, "DSP_CTRL after a family change");
      sink.silent_expected = 0;
      resync_sink();
      sink.ready_mode = 0;
      bus_write(REG_DSP_CTRL, PORT_EN | TABLE_VALID);
      wait_lock(3000.0);
      wait_frames(3);
      cycles0 = sink.cycles;
      transfers0 = sink.transfers;
      first = sink.frame_count;
      wait_frames(16);
      check_rate(sink.cycles - cycles0, sink.transfers - transfers0, "F44 output rate");
      check_tones(SOURCE_AES, first, 14, "AES in F44");

      // family and source together, back to F48 from I2S
      h.pll48_run = 1;
      wait_ns(1000.0);
      bus_write(REG_INPUT_CTRL, SOURCE_I2S);
      bus_write(REG_CLOCK_CTRL, F48);
      sink.checking = 0;
      wait_branch(F48, 4000.0);
      resync_sink();
      sink.silent_expected = 1;
      sink.checking = 1;
      wait_source(SOURCE_I2S, 3000.0);
      wait_frames(2);
      sink.silent_expected = 0;
      resync_sink();
      bus_write(REG_DSP_CTRL, PORT_EN | TABLE_VALID);
      wait_lock(3000.0);
      tone_window(SOURCE_I2S, 12, "I2S in F48 again");
      expect_events(0, EV_OUT_OVERRUN | EV_FIFO_OVERRUN | EV_TIMEOUT, "switches");
    endtask

    // AES is selected while its bit clock is stopped, then I2S again. The
    // bit-clock mux gives the dead clock up after its 64-cycle window, so the
    // second write is followed and I2S frames are counted again.
    task dead_source_select();
      logic [31:0] count0, count1;
      aes.running = 0;
      wait_ns(2000.0);
      bus_write(REG_INPUT_CTRL, SOURCE_AES);
      wait_ns(3000.0);
      bus_write(REG_INPUT_CTRL, SOURCE_I2S);
      wait_source(SOURCE_I2S, 3000.0);
      bus_read(REG_FRAME_COUNT, count0);
      wait_ns(4.0 * 64.0 * i2s.period_ns);
      bus_read(REG_FRAME_COUNT, count1);
      if (((count1[9:0] - count0[9:0]) & 10'h3FF) < 2)
        fail($sformatf("FRAME_COUNT stays at %0d after I2S was selected again behind a dead AES clock",
                       count1[9:0]));
      aes.running = 1;
    endtask

    // ------------------------------------------------------------------
    // channel mapping of both sources, across source switches and in_rst_n

    function real source_position(int source);
      if (source == SOURCE_AES)
        return real'(aes.frame) - real'(aes.epoch_start) + real'(aes.position) / 64.0;
      return real'(i2s.frame) - real'(i2s.epoch_start) + real'(i2s.position) / 64.0;
    endfunction

    function real wrapped(real value, real period);
      real turns;
      turns = value / period;
      turns = turns >= 0.0 ? real'($rtoi(turns + 0.5)) : real'($rtoi(turns - 0.5));
      return value - turns * period;
    endfunction

    // worst departure of an output channel from the recurrence of a tone
    function real tone_departure(int first, int count, int channel, real angle);
      real worst, residual, y0, y1, y2;
      worst = 0.0;
      for (int m = first; m < first + count - 2; m++) begin
        y0 = real'(sink.frames[m][channel]) / FULL_SCALE;
        y1 = real'(sink.frames[m + 1][channel]) / FULL_SCALE;
        y2 = real'(sink.frames[m + 2][channel]) / FULL_SCALE;
        residual = y2 + y0 - 2.0 * $cos(angle) * y1;
        if (residual < 0.0)
          residual = -residual;
        if (residual > worst)
          worst = residual;
      end
      return worst;
    endfunction

    // Every output channel must carry the tone of its own input channel, and
    // all eight must show one input instant, since a frame's channel-samples
    // come from one input frame and share one NCO phase. position is the
    // source's progress in frames when output frame first arrived.
    task check_channel_map(int source, int first, int count, real position, string what);
      real ratio_frames, angle, departure, best_departure, pi;
      real cycles [CHANNELS];
      real phase [CHANNELS];
      real delay [CHANNELS];
      real ss, cc, sc, ys, yc, s, c, y, a, b, determinant;
      real cost, best_cost, instant, error;
      int best;
      pi = 3.14159265358979;
      ratio_frames = output_frame_ns() / (64.0 * input_bclk_ns(source));
      for (int channel = 0; channel < CHANNELS; channel++) begin
        cycles[channel] = source == SOURCE_AES ? aes.cycles_per_frame[channel] : i2s.cycles_per_frame[channel];
        phase[channel] = source == SOURCE_AES ? aes.start_phase[channel] : i2s.start_phase[channel];
      end

      // which input tone each output channel carries
      for (int channel = 0; channel < CHANNELS; channel++) begin
        best = -1;
        best_departure = 0.0;
        for (int input_channel = 0; input_channel < CHANNELS; input_channel++) begin
          angle = 2.0 * pi * cycles[input_channel] * ratio_frames;
          departure = tone_departure(first, count, channel, angle);
          if (best < 0 || departure < best_departure) begin
            best = input_channel;
            best_departure = departure;
          end
        end
        if (best != channel)
          fail($sformatf("%s: output channel %0d carries the tone of input channel %0d", what, channel, best));
      end

      // input instant of output frame first, per channel, modulo its tone period
      for (int channel = 0; channel < CHANNELS; channel++) begin
        angle = 2.0 * pi * cycles[channel] * ratio_frames;
        ss = 0.0;
        cc = 0.0;
        sc = 0.0;
        ys = 0.0;
        yc = 0.0;
        for (int k = 0; k < count; k++) begin
          s = $sin(angle * k);
          c = $cos(angle * k);
          y = real'(sink.frames[first + k][channel]) / FULL_SCALE;
          ss += s * s;
          cc += c * c;
          sc += s * c;
          ys += y * s;
          yc += y * c;
        end
        determinant = ss * cc - sc * sc;
        a = (ys * cc - yc * sc) / determinant;
        b = (yc * ss - ys * sc) / determinant;
        delay[channel] = ($atan2(b, a) - phase[channel]) / (2.0 * pi * cycles[channel]);
      end

      // The eight tones of a source come back into step only after 200 frames
      // or more, so the instant is searched for over the 100 frames before
      // the source's position.
      best_cost = -1.0;
      instant = 0.0;
      for (int step = 0; step <= 20400; step++) begin
        cost = 0.0;
        for (int channel = 0; channel < CHANNELS; channel++) begin
          error = wrapped(position - 100.0 + 0.005 * step - delay[channel], 1.0 / cycles[channel]);
          cost += error * error;
        end
        if (best_cost < 0.0 || cost < best_cost) begin
          best_cost = cost;
          instant = position - 100.0 + 0.005 * step;
        end
      end
      note($sformatf("%s: output frame %0d holds input frame %0.2f, %0.2f frames behind the source", what,
                     first, instant, position - instant));
      for (int channel = 0; channel < CHANNELS; channel++) begin
        error = wrapped(instant - delay[channel], 1.0 / cycles[channel]);
        if (error > 0.05 || error < -0.05)
          fail($sformatf("%s: output channel %0d is %0.3f input frames away from the instant of the frame",
                         what, channel, error));
      end
    endtask

    // FRAME_COUNT steps once an input frame, after the frame's second slot
    task check_frame_edge(int source, string what);
      logic [31:0] first_slot, second_slot, next_frame;
      realtime frame_end;
      real frame_ns;
      frame_ns = 64.0 * input_bclk_ns(source);
      wait_frame_written(source);
      frame_end = $realtime;
      #(frame_ns / 4.0);
      bus_read(REG_FRAME_COUNT, first_slot);
      if ($realtime < frame_end + 0.75 * frame_ns)
        #(frame_end + 0.75 * frame_ns - $realtime);
      bus_read(REG_FRAME_COUNT, second_slot);
      wait_frame_written(source);
      #(frame_ns / 4.0);
      bus_read(REG_FRAME_COUNT, next_frame);
      if (second_slot[9:0] != first_slot[9:0])
        fail($sformatf("%s: FRAME_COUNT steps from %0d to %0d between the two slots of a frame", what,
                       first_slot[9:0], second_slot[9:0]));
      if (next_frame[9:0] != 10'(second_slot[9:0] + 1))
        fail($sformatf("%s: FRAME_COUNT steps from %0d to %0d across the end of a frame", what, second_slot[9:0],
                       next_frame[9:0]));
    endtask

    // The write reaches the bit-clock mux 77 to 103 ns after it starts, and
    // the old branch closes at the next falling edge of its bit clock. Started
    // 32 ns into bit n - 1 of the old source, the write arrives inside bit n
    // at 192 kHz, so bit n is the last one that input capture samples.
    task switch_after_bit(int old_source, int last_bit, output int unsigned sent);
      int trigger;
      trigger = (last_bit + 63) % 64;
      if (old_source == SOURCE_AES) begin
        wait (aes.position != trigger);
        wait (aes.position == trigger);
      end else begin
        wait (i2s.position != trigger);
        wait (i2s.position == trigger);
      end
      #(32.0);
      sent = old_source == SOURCE_AES ? i2s.frames_done : aes.frames_done;
      bus_write(REG_INPUT_CTRL, old_source == SOURCE_AES ? SOURCE_I2S : SOURCE_AES);
    endtask

    // A frame is written only once a whole frame of the new source has been
    // seen, so FRAME_COUNT steps first at the second lrclk fall of the new
    // source after the switch. sent is its frame count at the switch.
    task check_first_frames(int source, int unsigned sent, string what);
      logic [31:0] at_switch, first_fall, second_fall;
      real frame_ns;
      frame_ns = 64.0 * input_bclk_ns(source);
      bus_read(REG_FRAME_COUNT, at_switch);
      if ((source == SOURCE_AES ? aes.frames_done : i2s.frames_done) != sent)
        fail($sformatf("%s: the new source's lrclk fell before FRAME_COUNT was read", what));
      wait_frame_written(source);
      #(frame_ns / 4.0);
      bus_read(REG_FRAME_COUNT, first_fall);
      wait_frame_written(source);
      #(frame_ns / 4.0);
      bus_read(REG_FRAME_COUNT, second_fall);
      if (first_fall[9:0] != at_switch[9:0])
        fail($sformatf("%s: FRAME_COUNT steps from %0d to %0d at the first lrclk fall of the new source", what,
                       at_switch[9:0], first_fall[9:0]));
      if (second_fall[9:0] != 10'(at_switch[9:0] + 1))
        fail($sformatf("%s: FRAME_COUNT steps from %0d to %0d by the second lrclk fall of the new source", what,
                       at_switch[9:0], second_fall[9:0]));
    endtask

    // The restarted loop sets R from the time of 8 new frames, so RATIO_NOW
    // right after the load is 4 fin/fout unless a frame came off the new
    // source's frame grid. load is NCO_LOAD before the switch.
    task check_measured_ratio(int source, logic [31:0] load, string what);
      logic [31:0] data, ratio_now;
      realtime start;
      real expected, error;
      start = $realtime;
      forever begin
        bus_read(REG_NCO_LOAD, data);
        if (data != load)
          break;
        if ($realtime - start > 40.0 * 64.0 * input_bclk_ns(source))
          fail($sformatf("%s: no NCO load within 40 input frames of the switch", what));
        wait_ns(500.0);
      end
      bus_read(REG_RATIO_NOW, ratio_now);
      expected = ratio_of(input_bclk_ns(source), family_now == F44 ? PLL44_PERIOD : PLL48_PERIOD);
      error = (real'(ratio_now) - expected) / expected;
      note($sformatf("%s: RATIO_NOW %h after the load, %0.4f%% from 4 fin/fout", what, ratio_now, 100.0 * error));
      if (error > 0.01 || error < -0.01)
        fail($sformatf("%s: RATIO_NOW %h after the load is %0.2f%% from 4 fin/fout (%h)", what, ratio_now,
                       100.0 * error, 32'(longint'(expected))));
    endtask

    // a distinct constant level on every channel
    function void set_levels(virtual audio_source_if source, real base, real step);
      for (int c = 0; c < CHANNELS; c++) begin
        source.amplitude[c] = base + step * c;
        source.cycles_per_frame[c] = 0.0;
        source.start_phase[c] = 3.14159265358979 / 2.0;
      end
      source.epoch_start = source.frame;
      source.kind = 2;
    endfunction

    // Every output frame holds the new source's levels on all eight channels
    // or on none, and the last four hold them on all. The levels lie above the
    // old source's tones, so no tone sample comes near one, and the filters
    // bring a level to within 1/1024 of full scale from the first frame.
    task check_whole_frames(int source, int first, int count, string what);
      real level [CHANNELS];
      real error;
      bit near [CHANNELS];
      int matching;
      for (int c = 0; c < CHANNELS; c++)
        level[c] = FULL_SCALE * (source == SOURCE_AES ? aes.amplitude[c] : i2s.amplitude[c]);
      for (int m = first; m < first + count; m++) begin
        matching = 0;
        for (int c = 0; c < CHANNELS; c++) begin
          error = real'(sink.frames[m][c]) - level[c];
          near[c] = error <= FULL_SCALE / 1024.0 && error >= -FULL_SCALE / 1024.0;
          if (near[c])
            matching++;
        end
        if (matching > 0 && matching < CHANNELS)
          for (int c = 0; c < CHANNELS; c++)
            if (!near[c])
              fail($sformatf("%s: output frame %0d channel %0d is %06h in a frame of the new source, sent %06h", what,
                             m - first, c, sink.frames[m][c], 24'($rtoi(level[c]))));
        if (m >= first + count - 4 && matching < CHANNELS)
          fail($sformatf("%s: output frame %0d holds the new source's level on %0d channels", what, m - first,
                         matching));
      end
    endtask

    task mapping_window(int source, int frames, string what);
      int first;
      real position;
      realtime start;
      wait_frames(3);
      start = $realtime;
      first = sink.frame_count;
      position = source_position(source);
      check_frame_edge(source, what);
      if ($realtime - start < (frames + 1) * output_frame_ns())
        wait_ns((frames + 1) * output_frame_ns() - ($realtime - start));
      check_channel_map(source, first, frames, position, what);
      check_tones(source, first, frames, what);
    endtask

    // Both sources run at 192 kHz with tones of their own, AES3 with lrclk
    // high for channel 2L. The source goes from I2S to AES3, through
    // in_rst_n, and back to I2S, each time with the loop restarted. Then it
    // goes to AES3 in manual mode and back to I2S under the loop. The
    // switches are timed to the old source's bit, so that they stop it right
    // after its lrclk fall or in its second slot.
    task test_aes_polarity();
      logic [31:0] data, load;
      bit wresp, rresp;
      int unsigned sent;
      int first;

      // AES3 runs 28 bits behind I2S, so that a switch which stops either
      // source in its second slot finds the other inside its first
      start_tones(SOURCE_I2S, 192000.0, 0.4, 0.05);
      wait (i2s.streaming && i2s.position == 24);
      start_tones(SOURCE_AES, 192000.0, 0.3, 0.0575);
      bring_up(F48, SOURCE_I2S);
      wait_lock(3000.0);
      mapping_window(SOURCE_I2S, 12, "I2S");

      // I2S to AES3, with bit 0 of I2S the last one captured
      bus_read(REG_NCO_LOAD, load);
      switch_after_bit(SOURCE_I2S, 0, sent);
      wait_source(SOURCE_AES, 3000.0);
      check_first_frames(SOURCE_AES, sent, "AES3 after I2S");
      check_measured_ratio(SOURCE_AES, load, "AES3 after I2S");
      wait_lock(3000.0);
      mapping_window(SOURCE_AES, 16, "AES3 after I2S");

      // in_rst_n alone, then a write of INPUT_CTRL and a read of DSP_CTRL in
      // the first hclk cycle after it. INPUT_CTRL may still be in reset then,
      // but DSP_CTRL is not.
      #(1234.5);
      asrc_tb_pins::in_rst_n = 0;
      wait_ns(3000.0);
      wait_bus_status(BS_IN_RESET, 1, 1000.0, "in_rst_n");
      expect_error(0, REG_INPUT_CTRL, 0, 0, "INPUT_CTRL during in_rst_n");
      release_with_access(1, REG_INPUT_CTRL, SOURCE_AES, REG_DSP_CTRL, wresp, data, rresp);
      if (rresp || data[2:0] != (PORT_EN | TABLE_VALID))
        fail($sformatf("DSP_CTRL read in the first cycle after in_rst_n: %h (%0d)", data, rresp));
      wait_bus_status(BS_IN_RESET, 0, 2000.0, "in_rst_n release");
      check_taken(REG_INPUT_CTRL, SOURCE_AES, wresp, SOURCE_I2S, 32'h1, "INPUT_CTRL after in_rst_n");
      if (wresp)
        bus_write(REG_INPUT_CTRL, SOURCE_AES);
      wait_source(SOURCE_AES, 4000.0);
      wait_lock(3000.0);
      mapping_window(SOURCE_AES, 16, "AES3 after in_rst_n");

      // AES3 to I2S, with AES3 last captured in its second slot and I2S
      // first captured inside its first
      switch_after_bit(SOURCE_AES, 41, sent);
      wait_source(SOURCE_I2S, 3000.0);
      check_first_frames(SOURCE_I2S, sent, "I2S after AES3");
      wait_lock(3000.0);
      mapping_window(SOURCE_I2S, 12, "I2S after AES3");

      // I2S to AES3 in the same way, in manual mode, which does not mute
      // across the restart
      set_levels(aes, 0.45, 0.05);
      bus_write(REG_RATIO, 32'h0800_0000);
      bus_write(REG_DSP_CTRL, MANUAL | TABLE_VALID | PORT_EN);
      switch_after_bit(SOURCE_I2S, 41, sent);
      first = sink.frame_count;
      wait_source(SOURCE_AES, 3000.0);
      check_first_frames(SOURCE_AES, sent, "AES3 in manual mode");

      // AES3's first frame reaches the output 37 frames after the switch
      wait_frames(46 + 1 - (sink.frame_count - first));
      check_whole_frames(SOURCE_AES, first, 46, "AES3 in manual mode");

      // back to the loop and to I2S, with bit 0 of AES3 the last one captured
      bus_read(REG_NCO_LOAD, load);
      bus_write(REG_DSP_CTRL, PORT_EN | TABLE_VALID);
      switch_after_bit(SOURCE_AES, 0, sent);
      wait_source(SOURCE_I2S, 3000.0);
      check_first_frames(SOURCE_I2S, sent, "I2S after manual mode");
      check_measured_ratio(SOURCE_I2S, load, "I2S after manual mode");
      expect_events(0, EV_OUT_OVERRUN | EV_FIFO_OVERRUN | EV_TIMEOUT, "source switches");
    endtask

    // ------------------------------------------------------------------
    // stopped clocks: a PLL of the running family, then a bit clock

    // The run starts in F48 from I2S at 192 kHz with AES at 176.4 kHz
    task stopped_cases();
      logic [31:0] data, events;
      realtime written_at;
      real opened_ns;
      bit resp;
      int first, lead_before, lead_after, sent_in_stop;
      int unsigned sent_at_stop;
      bus_write(REG_IRQ_ENABLE, EV_TIMEOUT);
      clear_events();

      // pll48 stops high; a coefficient write times out and stays pending
      sink.checking = 0;
      h.pll48_stop_level = 1;
      h.pll48_run = 0;
      wait_ns(300.0);
      expect_timeout(1, REG_COEF + 14'(4 * 5), 32'h0055_AA33, "COEF write with pll48 stopped");
      expect_events(EV_TIMEOUT, 0, "timeout");
      if (h.irq !== 1'b1)
        fail("irq low with TIMEOUT pending and enabled");
      wait_bus_status(BS_STALE, 1, 100.0, "pending write");
      expect_error(0, REG_STATUS, 0, 1, "STATUS while a write is pending");
      expect_error(0, REG_COEF + 14'(4 * 5), 0, 1, "COEF read while a write is pending");
      expect_error(1, REG_DSP_CTRL, PORT_EN, 1, "DSP_CTRL write while a write is pending");
      expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "bus side while a write is pending");

      // hresetn clears STALE but leaves the request to the dsp side
      bus.cycle();
      asrc_tb_pins::hresetn = 0;
      repeat (3) bus.cycle();
      asrc_tb_pins::hresetn = 1;
      expect_read(REG_BUS_STATUS, 0, 32'h4, "STALE after hresetn");
      expect_read(REG_CLOCK_CTRL, F48, 32'h1, "family kept through hresetn");

      // move to the other PLL; the pending write then completes
      h.pll44_run = 1;
      wait_ns(1000.0);
      bus_write(REG_CLOCK_CTRL, F44);
      wait_branch(F44, 6000.0);
      wait_bus_status(BS_STALE, 0, 4000.0, "pending write after the switch");
      expect_read(REG_COEF + 14'(4 * 5), 32'h0055_AA33, 32'hFFFF_FFFF, "timed-out COEF write");
      expect_read(REG_DSP_CTRL, TABLE_VALID, 32'h7, "DSP_CTRL after the switch");
      bus_write(REG_COEF + 14'(4 * 5), coef_words[5]);
      resync_sink();
      sink.checking = 1;
      bus_write(REG_DSP_CTRL, PORT_EN | TABLE_VALID);
      wait_lock(3000.0);
      tone_window(SOURCE_I2S, 8, "F44 after pll48 stopped");

      // pll44 stops low and runs again; a write refused while stale has no effect
      frame_lead(SOURCE_I2S, lead_before);
      clear_events();
      sink.checking = 0;
      h.pll44_stop_level = 0;
      h.pll44_run = 0;
      sent_at_stop = i2s.frames_done;
      wait_ns(300.0);
      expect_timeout(0, REG_STATUS, 0, "STATUS read with pll44 stopped");
      expect_error(1, REG_COEF + 14'(4 * 9), 32'h00AB_CDEF, 1, "COEF write while stale");
      wait_bus_status(BS_STALE, 1, 100.0, "pending read");

      // four frames fill the FIFO in 21 us at 192 kHz
      wait_ns(30000.0);
      h.pll44_run = 1;
      sent_in_stop = int'(i2s.frames_done - sent_at_stop);
      wait_bus_status(BS_STALE, 0, 4000.0, "pending read after pll44 runs");
      expect_events(EV_TIMEOUT | EV_FIFO_OVERRUN, 0, "pll44 stopped for 30 us");

      // Dropped frames are not counted. At most one of the four slots was in
      // use when dsp_clk stopped, so at least three of the frames sent fitted.
      frame_lead(SOURCE_I2S, lead_after);
      if (lead_before - lead_after < 1 || lead_before - lead_after > sent_in_stop - 3)
        fail($sformatf("FRAME_COUNT fell behind by %0d frames over a FIFO overrun, %0d frames sent while stopped",
                       lead_before - lead_after, sent_in_stop));
      expect_read(REG_COEF + 14'(4 * 9), coef_words[9], 32'hFFFF_FFFF, "COEF write refused while stale");
      expect_read(REG_CLOCK_CTRL, F44, 32'h1, "family after pll44 ran again");
      resync_sink();
      sink.checking = 1;
      wait_lock(3000.0);
      tone_window(SOURCE_I2S, 8, "F44 after pll44 ran again");

      // the I2S bit clock stops high: slip, then the mux leaves the dead clock
      clear_events();
      i2s.stop_level = 1;
      i2s.running = 0;
      wait_frames(30);
      expect_events(EV_SLIP, 0, "stopped bit clock");
      bus_write(REG_INPUT_CTRL, SOURCE_AES);
      wait_source(SOURCE_AES, 3000.0);
      wait_lock(3000.0);
      tone_window(SOURCE_AES, 12, "AES after the I2S clock stopped");

      // pll44, now the running family's PLL, stops high; the mux leaves it for
      // pll48 and the pending write completes there
      h.pll48_run = 1;
      wait_ns(1000.0);
      sink.checking = 0;
      h.pll44_stop_level = 1;
      h.pll44_run = 0;
      wait_ns(300.0);
      expect_timeout(1, REG_COEF + 14'(4 * 7), 32'h00C0_FFEE, "COEF write with pll44 stopped");
      wait_bus_status(BS_STALE, 1, 100.0, "pending write");
      bus_write(REG_CLOCK_CTRL, F48);
      written_at = $realtime;
      do
        bus_read(REG_BUS_STATUS, data);
      while (data[4:3] != 2'd1 && $realtime - written_at < 6000.0);
      opened_ns = $realtime - written_at;
      note($sformatf("pll48 shown active %0.1f ns after the write, away from a stopped pll44", opened_ns));
      if (opened_ns < 64.0 * PLL48_PERIOD)
        fail($sformatf("pll48 opened %0.1f ns after the write, before its 64-cycle window on a stopped pll44",
                       opened_ns));
      if (opened_ns > 72.0 * PLL48_PERIOD + 200.0)
        fail($sformatf("pll48 shown active %0.1f ns after the write, beyond 64 + 8 cycles and the crossings",
                       opened_ns));
      wait_branch(F48, 6000.0);
      wait_bus_status(BS_STALE, 0, 4000.0, "pending write after the switch");
      expect_read(REG_COEF + 14'(4 * 7), 32'h00C0_FFEE, 32'hFFFF_FFFF, "timed-out COEF write");
      expect_read(REG_DSP_CTRL, TABLE_VALID, 32'h7, "PORT_EN after the switch away from a stopped pll44");
      bus_write(REG_COEF + 14'(4 * 7), coef_words[7]);

      // a datapath reset clears a request left by a timeout, which then never
      // takes effect
      h.pll48_stop_level = 0;
      h.pll48_run = 0;
      wait_ns(300.0);
      expect_timeout(1, REG_COEF + 14'(4 * 9), 32'h00BE_EF00, "COEF write with both PLLs stopped");
      wait_bus_status(BS_STALE, 1, 100.0, "pending write");
      asrc_tb_pins::dsp_rst_n = 0;
      wait_ns(1000.0);

      // pll44 stays stopped high through the release, its gate last seen
      // open, so dsp_clk comes from pll48 alone
      h.pll48_run = 1;
      wait_ns(500.0);
      asrc_tb_pins::dsp_rst_n = 1;
      wait_bus_status(BS_DSP_RESET, 0, 2000.0, "dsp_rst_n release");
      expect_read(REG_BUS_STATUS, 0, 32'h4, "STALE after dsp_rst_n");
      wait_branch(F48, 4000.0);
      expect_read(REG_COEF + 14'(4 * 9), coef_words[9], 32'hFFFF_FFFF, "COEF write cleared by dsp_rst_n");

      // pll44 runs again and can be selected
      h.pll44_run = 1;
      wait_ns(1000.0);
      bus_write(REG_CLOCK_CTRL, F44);
      wait_branch(F44, 4000.0);
      expect_read(REG_CLOCK_CTRL, F44, 32'h1, "family after pll44 ran again");
      expect_read(REG_DSP_CTRL, 0, 32'h7, "DSP_CTRL on pll44 after dsp_rst_n");
    endtask

    // ------------------------------------------------------------------
    // backpressure: stalls shorter than a frame lose nothing, a long one overruns

    task backpressure();
      int first;
      bus_write(REG_IRQ_ENABLE, EV_OUT_OVERRUN);

      // short random stalls
      wait_frames(2);
      first = sink.frame_count;
      sink.ready_mode = 1;
      sink.ready_percent = 30;
      wait_frames(24);
      sink.ready_mode = 0;
      wait_frames(1);
      check_tones(SOURCE_I2S, first, sink.frame_count - first - 1, "random stalls", 0);

      // stalls up to nearly a frame, each followed by enough cycles to drain
      first = sink.frame_count;
      sink.stall_min = 100;
      sink.stall_max = 424;
      sink.run_min = 64;
      sink.run_max = 200;
      sink.ready_mode = 2;
      wait_frames(48);
      sink.ready_mode = 0;
      wait_frames(1);
      note($sformatf("longest stall %0d cycles", sink.longest_stall));
      check_tones(SOURCE_I2S, first, sink.frame_count - first - 1, "long stalls", 0);
      expect_events(0, EV_OUT_OVERRUN, "stalls shorter than a frame");
      if (h.irq !== 1'b0)
        fail("irq high with no enabled event");

      // a stall of three frames drops channel-samples
      sink.order_check = 0;
      sink.ready_mode = 3;
      wait_frames(3);
      sink.ready_mode = 0;
      wait_frames(1);
      resync_sink();
      sink.order_check = 1;
      expect_events(EV_OUT_OVERRUN, 0, "stall of three frames");
      if (h.irq !== 1'b1)
        fail("irq low with OUT_OVERRUN pending and enabled");
      bus_write(REG_IRQ_STATUS, EV_OUT_OVERRUN);
      wait_ns(100.0);
      if (h.irq !== 1'b0)
        fail("irq high after OUT_OVERRUN was cleared");
      tone_window(SOURCE_I2S, 8, "after the overrun");
    endtask

    // ------------------------------------------------------------------
    // bus: reset values, table, error responses, timeout

    task test_ahb();
      logic [31:0] data, pattern, perf;
      bit resp2;
      logic [31:0] patterns [4] = '{32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'hFFFF_FFFF, 32'h0};
      logic [13:0] misaligned [4] = '{14'h101, 14'h002, 14'h2003, 14'h00E};
      logic [13:0] unmapped [6] = '{14'h014, 14'h0FC, 14'h124, 14'h1FC, 14'h1000, 14'h1FFC};
      bit good, resp;
      scan_capture();

      // during the datapath and input resets
      asrc_tb_pins::dsp_rst_n = 0;
      asrc_tb_pins::in_rst_n = 0;
      wait_ns(300.0);
      bus.cycle();
      asrc_tb_pins::hresetn = 1;
      expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      expect_read(REG_BUS_STATUS, 32'h3, 32'h1F, "BUS_STATUS in reset");
      expect_read(REG_IRQ_STATUS, 0, EV_ALL, "IRQ_STATUS reset value");
      expect_read(REG_IRQ_ENABLE, 0, EV_ALL, "IRQ_ENABLE reset value");
      expect_error(0, REG_DSP_CTRL, 0, 0, "DSP_CTRL in reset");
      expect_error(1, REG_DSP_CTRL, 32'h7, 0, "DSP_CTRL write in reset");
      expect_error(1, REG_CLOCK_CTRL, F44, 1, "CLOCK_CTRL write in reset");
      expect_error(0, REG_COEF, 0, 0, "COEF in reset");
      expect_error(0, REG_INPUT_CTRL, 0, 0, "INPUT_CTRL in reset");
      bus_write(REG_IRQ_ENABLE, 32'h2A);
      expect_read(REG_IRQ_ENABLE, 32'h2A, EV_ALL, "IRQ_ENABLE in reset");
      asrc_tb_pins::dsp_rst_n = 1;
      wait_bus_status(BS_DSP_RESET, 0, 2000.0, "dsp_rst_n release");
      wait_branch(F48, 2000.0);
      expect_error(0, REG_INPUT_CTRL, 0, 0, "INPUT_CTRL while in_rst_n holds");
      expect_error(1, REG_INPUT_CTRL, 1, 0, "INPUT_CTRL write while in_rst_n holds");
      expect_read(REG_DSP_CTRL, 0, 32'h7, "DSP_CTRL reset value");
      asrc_tb_pins::in_rst_n = 1;
      wait_bus_status(BS_IN_RESET, 0, 2000.0, "in_rst_n release");
      sink.checking = 1;

      // reset values
      expect_read(REG_CLOCK_CTRL, 0, 32'h1, "CLOCK_CTRL reset value");
      expect_read(REG_BUS_STATUS, 32'h08, 32'h1F, "BUS_STATUS after reset");
      expect_read(REG_DSP_CTRL, 0, 32'h7, "DSP_CTRL reset value");
      expect_read(REG_INPUT_CTRL, 0, 32'h1, "INPUT_CTRL reset value");
      expect_read(REG_RATIO, 0, 32'hFFFF_FFFF, "RATIO reset value");
      expect_read(REG_STATUS, 32'h2, 32'h0F, "STATUS with no input");
      expect_read(REG_FRAME_COUNT, 0, 32'h3FF, "FRAME_COUNT with no input");
      bus_read(REG_LOOP_CTRL, loop_ctrl_default);
      if (loop_ctrl_default[19:0] != LOOP_CTRL_RESET[19:0])
        fail($sformatf("LOOP_CTRL reset value %h, expected %h", loop_ctrl_default, LOOP_CTRL_RESET));

      // read and write
      foreach (patterns[i]) begin
        pattern = patterns[i];
        bus_write(REG_RATIO, pattern);
        expect_read(REG_RATIO, pattern, 32'hFFFF_FFFF, "RATIO");
        bus_write(REG_LOOP_CTRL, pattern);
        expect_read(REG_LOOP_CTRL, pattern, 32'hF_FFFF, "LOOP_CTRL");
        bus_write(REG_IRQ_ENABLE, pattern);
        expect_read(REG_IRQ_ENABLE, pattern, EV_ALL, "IRQ_ENABLE");
      end
      bus_write(REG_LOOP_CTRL, loop_ctrl_default);
      bus.write_read(REG_IRQ_ENABLE, 32'h15, REG_IRQ_ENABLE, resp, data, resp2);
      check_components();
      if (resp || resp2 || data[5:0] != 6'h15)
        fail($sformatf("IRQ_ENABLE read right behind its write: %h (%0d, %0d)", data, resp, resp2));
      bus.write_read(REG_RATIO, 32'h0BAD_F00D, REG_RATIO, resp, data, resp2);
      check_components();
      if (resp || resp2 || data != 32'h0BAD_F00D)
        fail($sformatf("RATIO read right behind its write: %h (%0d, %0d)", data, resp, resp2));
      bus_write(REG_IRQ_ENABLE, 0);
      bus_write(REG_RATIO, 0);
      bus_write(REG_DSP_CTRL, TABLE_VALID | MANUAL);
      expect_read(REG_DSP_CTRL, TABLE_VALID | MANUAL, 32'h7, "DSP_CTRL");
      bus_write(REG_DSP_CTRL, 0);
      bus.write(REG_ID, 32'h0, resp);
      check_components();
      expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");

      // error responses, none of which may take effect
      for (int size = 0; size < 8; size++)
        if (size != 2) begin
          bus.transfer(1, REG_DSP_CTRL, 32'h7, 3'(size), data, resp);
          check_components();
          if (!resp)
            fail($sformatf("size %0d write to DSP_CTRL answered OKAY", size));
          bus.transfer(0, REG_ID, 0, 3'(size), data, resp);
          check_components();
          if (!resp)
            fail($sformatf("size %0d read of ID answered OKAY", size));
          bus.transfer(1, REG_IRQ_ENABLE, 32'h3F, 3'(size), data, resp);
          check_components();
          if (!resp)
            fail($sformatf("size %0d write to IRQ_ENABLE answered OKAY", size));
        end
      expect_read(REG_DSP_CTRL, 0, 32'h7, "DSP_CTRL after refused writes");
      expect_read(REG_IRQ_ENABLE, 0, EV_ALL, "IRQ_ENABLE after refused writes");
      foreach (misaligned[i])
        expect_error(1, misaligned[i], 32'h3F, 1, "misaligned address");
      foreach (unmapped[i]) begin
        expect_error(0, unmapped[i], 0, 1, "unmapped read");
        expect_error(1, unmapped[i], 32'h3F, 1, "unmapped write");
      end
      expect_read(REG_IRQ_ENABLE, 0, EV_ALL, "IRQ_ENABLE after misaligned writes");
      bus.idle_probe(2'b00, REG_DSP_CTRL, good);
      if (!good)
        fail("IDLE transfer not answered with a zero-wait OKAY");
      bus.idle_probe(2'b01, REG_DSP_CTRL, good);
      if (!good)
        fail("BUSY transfer not answered with a zero-wait OKAY");
      bus.unselected_write(REG_IRQ_ENABLE, 32'h3F);
      bus.unselected_write(REG_DSP_CTRL, 32'h7);
      bus.withheld_write(REG_IRQ_ENABLE);
      bus.withheld_write(REG_RATIO);
      check_components();
      expect_read(REG_IRQ_ENABLE, 0, EV_ALL, "IRQ_ENABLE after untaken writes");
      expect_read(REG_DSP_CTRL, 0, 32'h7, "DSP_CTRL after untaken writes");
      expect_read(REG_RATIO, 0, 32'hFFFF_FFFF, "RATIO after untaken writes");

      // coefficient table with all 32 bits, loaded and read while the lanes run
      start_tones(SOURCE_I2S, 192000.0, 0.5, 0.05);
      bus_write(REG_DSP_CTRL, PORT_EN | TABLE_VALID);
      for (int n = 0; n < 2048; n++)
        bus_write(REG_COEF + 14'(4 * n), {8'(n * 37 + 5), coef_words[n][23:0] ^ 24'(n * 40503)});
      for (int n = 0; n < 2048; n++)
        expect_read(REG_COEF + 14'(4 * n), {8'(n * 37 + 5), coef_words[n][23:0] ^ 24'(n * 40503)},
                    32'hFFFF_FFFF, "coefficient read-back");

      // events and the interrupt line
      bus_write(REG_IRQ_ENABLE, 0);
      wait_lock(3000.0);
      wait_frames(2);
      expect_events(EV_LOCK_GAINED, 0, "lock");
      if (h.irq !== 1'b0)
        fail("irq high with every event disabled");
      bus_write(REG_IRQ_ENABLE, EV_LOCK_GAINED);
      wait_ns(60.0);
      if (h.irq !== 1'b1)
        fail("irq low with LOCK_GAINED pending and enabled");
      bus_write(REG_IRQ_STATUS, ~EV_LOCK_GAINED);
      expect_events(EV_LOCK_GAINED, 0, "W1C of other bits");
      bus_write(REG_IRQ_STATUS, EV_LOCK_GAINED);
      expect_events(0, EV_LOCK_GAINED, "W1C");
      wait_ns(60.0);
      if (h.irq !== 1'b0)
        fail("irq high after the event was cleared");

      // PERF and the output
      bus_read(REG_PERF, perf);
      check_perf(perf, "table loaded while converting");
      bus_write(REG_PERF, 0);

      // timeout with pll48 stopped low
      bus_write(REG_IRQ_ENABLE, EV_TIMEOUT);
      sink.checking = 0;
      h.pll48_stop_level = 0;
      h.pll48_run = 0;
      wait_ns(200.0);
      expect_timeout(0, REG_STATUS, 0, "STATUS read with dsp_clk stopped");
      expect_read(REG_BUS_STATUS, 32'h4, 32'h4, "STALE after a timeout");
      expect_error(0, REG_RATIO, 0, 1, "RATIO while stale");
      expect_events(EV_TIMEOUT, 0, "timeout");
      if (h.irq !== 1'b1)
        fail("irq low with TIMEOUT pending and enabled");
      h.pll48_run = 1;
      wait_bus_status(BS_STALE, 0, 4000.0, "handshake after dsp_clk runs");
      expect_read(REG_DSP_CTRL, PORT_EN | TABLE_VALID, 32'h7, "DSP_CTRL after the timeout");
      timeout_limit();
      lock_after_load();
    endtask

    // Lock is declared after 64 consecutive new frames with |e| below half a
    // sample. The source drops from 192 kHz to 96 kHz, which makes the loop
    // restart. Its phase is then loaded with the newest frame's target at a
    // frame boundary, and the bench stretches the frame in flight to end one
    // input frame after that load. From then on every error is near zero, so
    // lock must come with the 64th frame after the load.
    task lock_after_load();
      logic [31:0] status;
      int unsigned loaded_frames, locked_frames;
      realtime start, loaded_at;
      real nominal, frame_ns;
      i2s.jitter_ns = 0.0;
      nominal = bclk_period(96000.0);
      frame_ns = 64.0 * nominal;
      i2s.period_ns = nominal;

      // the restart, then the load, seen as RESTARTING rising and clearing
      start = $realtime;
      do begin
        read_status(status);
        if ($realtime - start > 500.0e3)
          fail($sformatf("no restart within 500 us of a drop to 96 kHz, STATUS %h", status));
        if (!status[ST_RESTARTING])
          wait_ns(1000.0);
      end while (!status[ST_RESTARTING]);
      do begin
        read_status(status);
        if ($realtime - start > 1.0e6)
          fail($sformatf("no load within 1000 us of a drop to 96 kHz, STATUS %h", status));
        if (status[ST_RESTARTING])
          wait_ns(100.0);
      end while (status[ST_RESTARTING]);
      loaded_at = $realtime - 200.0;
      loaded_frames = i2s.frames_done;
      i2s.period_ns = (loaded_at + frame_ns - $realtime) / real'(64 - i2s.position);
      if (i2s.period_ns < 81.38 || i2s.period_ns > 488.3)
        fail($sformatf("bit period of %0.1f ns needed to end the frame in flight", i2s.period_ns));
      wait_frame_written(SOURCE_I2S);
      i2s.period_ns = nominal;

      start = $realtime;
      do begin
        read_status(status);
        if ($realtime - start > 2.0e6)
          fail($sformatf("no lock within 2000 us of the load, STATUS %h", status));
        if (!status[ST_LOCKED])
          wait_ns(200.0);
      end while (!status[ST_LOCKED]);
      locked_frames = i2s.frames_done;
      note($sformatf("lock %0d frames after the load", locked_frames - loaded_frames));
      if (locked_frames - loaded_frames < 63 || locked_frames - loaded_frames > 65)
        fail($sformatf("lock declared %0d frames after the load, expected 64", locked_frames - loaded_frames));
    endtask

    // scan_mode with scan_en low: scan_clk clocks the bus side and the
    // datapath, and every reset follows its port at once
    task scan_capture();
      // scan_mode changes only in reset, with scan_clk low
      h.scan_run = 0;
      wait_ns(100.0);
      asrc_tb_pins::scan_mode = 1;
      wait_ns(60.0);
      h.scan_run = 1;
      asrc_tb_pins::hresetn = 1;
      asrc_tb_pins::dsp_rst_n = 1;
      asrc_tb_pins::in_rst_n = 1;
      wait_ns(100.0);

      expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID in scan_mode");
      expect_read(REG_BUS_STATUS, 0, 32'h3, "BUS_STATUS in scan_mode");
      bus_write(REG_IRQ_ENABLE, 32'h15);
      expect_read(REG_IRQ_ENABLE, 32'h15, EV_ALL, "IRQ_ENABLE in scan_mode");
      expect_read(REG_DSP_CTRL, 0, 32'h7, "DSP_CTRL in scan_mode");
      bus_write(REG_RATIO, 32'h5CA1_AB1E);
      expect_read(REG_RATIO, 32'h5CA1_AB1E, 32'hFFFF_FFFF, "RATIO in scan_mode");

      // Manual mode counts as locked. A datapath reset given while scan_clk
      // stands still resets the loop and its events, so no LOCK_LOST follows.
      bus_write(REG_DSP_CTRL, MANUAL);
      expect_read(REG_STATUS, 32'h1, 32'h1, "STATUS in manual mode");
      clear_events();
      h.scan_run = 0;
      wait_ns(100.0);
      asrc_tb_pins::dsp_rst_n = 0;
      wait_ns(100.0);
      asrc_tb_pins::dsp_rst_n = 1;
      wait_ns(100.0);
      h.scan_run = 1;
      repeat (8) @(posedge h.scan_clk);
      expect_events(0, EV_LOCK_LOST, "datapath reset in scan_mode after manual lock");
      expect_read(REG_DSP_CTRL, 0, 32'h7, "DSP_CTRL after a datapath reset in scan_mode");

      asrc_tb_pins::dsp_rst_n = 0;
      asrc_tb_pins::in_rst_n = 0;
      asrc_tb_pins::hresetn = 0;
      wait_ns(200.0);
      h.scan_run = 0;
      wait_ns(100.0);
      asrc_tb_pins::scan_mode = 0;
      wait_ns(60.0);
      h.scan_run = 1;
    endtask

    // pll48 stops and restarts a little later each time, until a read of
    // RATIO times out. A read answered OKAY, even in the last cycle before
    // the limit, leaves neither TIMEOUT nor STALE behind.
    task timeout_limit();
      logic [31:0] data, events, status;
      bit resp, timed_out;
      real restart_ns;
      int answered, waits;
      h.pll48_poll_ns = 1.0;
      bus_write(REG_IRQ_ENABLE, 0);
      bus_write(REG_RATIO, 32'h600D_CAFE);
      restart_ns = 500.0;
      answered = 0;
      timed_out = 0;
      for (int trial = 0; trial < 60 && !timed_out; trial++) begin
        clear_events();
        h.pll48_stop_level = 0;
        h.pll48_run = 0;
        wait_ns(100.0);
        fork
          begin
            #(restart_ns);
            h.pll48_run = 1;
          end
        join_none
        bus.read(REG_RATIO, data, resp);
        waits = bus.last_waits;
        check_components();
        if (!resp) begin
          answered++;
          if (data != 32'h600D_CAFE)
            fail($sformatf("RATIO reads %h after %0d wait cycles", data, waits));
          bus_read(REG_IRQ_STATUS, events);
          bus_read(REG_BUS_STATUS, status);
          if (events[3] || status[BS_STALE])
            fail($sformatf("read answered OKAY after %0d wait cycles, then IRQ_STATUS %h and BUS_STATUS %h",
                           waits, events, status));
          // come close to the limit at once, then in steps of a quarter hclk cycle
          restart_ns += (answered == 1 && waits < 58) ? 20.0 * (60 - waits) : 5.0;
        end else begin
          timed_out = 1;
          if (answered == 0)
            fail("the first read of the timeout sweep already timed out");
          if (waits < 63 || waits > 70)
            fail($sformatf("timeout ERROR after %0d wait cycles, expected 64", waits));
          note($sformatf("timeout limit: OKAY up to %0.0f ns after the stop, ERROR after %0d wait cycles",
                         restart_ns - 5.0, waits));
          expect_events(EV_TIMEOUT, 0, "timeout at the limit");
          wait_bus_status(BS_STALE, 0, 4000.0, "handshake after the timeout at the limit");
        end
        wait_ns(500.0);
      end
      if (!timed_out)
        fail("the timeout sweep never reached the 64-cycle limit");
      h.pll48_poll_ns = 100.0;
    endtask

    // a source that jumps from 48 kHz to 192 kHz, and one that stops
    task slip_cases();
      logic [31:0] status;
      int first;
      real samples;
      // the source jumps from 48 kHz to 192 kHz while locked
      clear_events();
      i2s.period_ns = bclk_period(192000.0);
      wait_slip($realtime, 0.0, 16.0, "rate jump");
      wait_lock(3000.0);
      tone_window(SOURCE_I2S, 12, "after the rate jump");

      // the input stops: the read index reaches the newest sample after 24/R to 28/R frames
      clear_events();
      wait_frame_written(SOURCE_I2S);
      #(64.0 * i2s.period_ns / 2.0);
      i2s.running = 0;
      samples = 4.0 * output_frame_ns() / (64.0 * i2s.period_ns);
      wait_slip(i2s.last_write_time, 24.0 / samples - 1.0, 28.0 / samples + 2.0, "input stop");
      read_status(status);
      if (status[ST_LOCKED] || !status[ST_MUTED])
        fail($sformatf("STATUS %h after the input stopped", status));
      wait_frames(2);
      first = sink.frame_count;
      wait_frames(4);
      check_muted_frames(first, sink.frame_count - first, "input stopped");
    endtask

    // SLIP between the given numbers of output frames from start, polled
    // four times a frame
    task wait_slip(realtime start, real earliest, real latest, string what);
      logic [31:0] events;
      realtime seen;
      seen = 0;
      while (seen == 0) begin
        read_events(events);
        if (events & EV_SLIP)
          seen = $realtime;
        else if ($realtime - start > latest * output_frame_ns())
          fail($sformatf("%s: no SLIP within %0.1f output frames", what, latest));
        else
          wait_ns(output_frame_ns() / 4.0);
      end
      note($sformatf("%s: SLIP after %0.1f output frames", what,
                     (seen - start) / output_frame_ns()));
      if (seen - start < earliest * output_frame_ns())
        fail($sformatf("%s: SLIP before %0.1f output frames", what, earliest));
    endtask

    // ------------------------------------------------------------------
    // manual mode at an exact 48 kHz rate

    // The bit clock is set to 27 dsp_clk periods, so an input frame lasts
    // exactly four output frames and a RATIO of 0x02000000 never drifts.
    task manual_bring_up(real level, real base);
      i2s.period_ns = 27.0 * PLL48_PERIOD;
      set_tones(i2s, level, base, 0.015);
      i2s.running = 1;
      start_frames(i2s, 0);
      power_up();
      set_source(SOURCE_I2S);
      load_coefficients();
      bus_write(REG_RATIO, 32'h0200_0000);
      bus_write(REG_DSP_CTRL, MANUAL | TABLE_VALID | PORT_EN);
    endtask

    // Frame n's four 4x-rate samples depend on x[n-37] to x[n], and a window
    // at the largest distance, 56, reaches 119 samples behind W = 4Fh + 3.
    // A tone that starts with input frame first therefore fills every window
    // once the half-band unit has written frame first + 66. Two frames more
    // are waited for, to cover the half-band unit's lag behind the source.
    task wait_tone_filled(int unsigned since, int unsigned first);
      while (i2s.frames_done - since < first + 68)
        wait_frame_written(SOURCE_I2S);
    endtask

    // ------------------------------------------------------------------
    // history restart: zeros until the history holds 67 new input frames

    // After a restart the output must stay muted until the half-band unit has
    // written input frame 67, since the half-band filters reach 37 frames back
    // and a window up to 30 more. The check stops at 64 frames sent, to leave a
    // margin for the last output frame's latency to the port.
    task check_refill(int unsigned released, int first, string what);
      logic [31:0] status, nco, bad_status;
      int last, nonzero, samples, bad_frame, bad_channel;
      logic [23:0] bad_sample;
      int unsigned bad_status_frames, tone_start;

      // first frame boundary after the restart
      wait_frames(1.5);
      bus_read(REG_NCO_LOAD, nco);
      read_status(status);
      note($sformatf("%s: NCO_LOAD %h, STATUS %h at the first frame boundary", what, nco, status));

      bad_status = 0;
      bad_status_frames = 0;
      if (!status[ST_MUTED]) begin
        bad_status = status;
        bad_status_frames = i2s.frames_done - released;
      end
      while (i2s.frames_done - released < 64) begin
        wait_frames(2);
        read_status(status);
        if (!status[ST_MUTED] && bad_status == 0) begin
          bad_status = status;
          bad_status_frames = i2s.frames_done - released;
        end
      end
      last = sink.frame_count;

      // every channel-sample while the history still holds old slots
      if (last - first < 250)
        fail($sformatf("%s: %0d output frames while 64 input frames came in, expected 256", what, last - first));
      nonzero = 0;
      samples = 0;
      bad_frame = -1;
      for (int m = first; m < last; m++)
        for (int c = 0; c < CHANNELS; c++) begin
          samples++;
          if (sink.frames[m][c] != 0) begin
            nonzero++;
            if (bad_frame < 0) begin
              bad_frame = m - first;
              bad_channel = c;
              bad_sample = sink.frames[m][c];
            end
          end
        end
      if (nonzero > 0)
        fail($sformatf("%s: %0d of %0d channel-samples in the first 64 input frames are not zero, first in output frame %0d channel %0d (%06h), so the window reads history written before the restart",
                       what, nonzero, samples, bad_frame, bad_channel, bad_sample));
      if (bad_status != 0)
        fail($sformatf("%s: STATUS %h after %0d input frames, expected MUTED until input frame 67",
                       what, bad_status, bad_status_frames));
      note($sformatf("%s: %0d output frames muted", what, last - first));

      // a new tone after the silence
      clear_events();
      set_tones(i2s, 0.4, 0.07, 0.015);
      tone_start = i2s.frames_done - released + 1;
      wait_tone_filled(released, tone_start);
      tone_window(SOURCE_I2S, 24, {what, ", new tone"});
      read_status(status);
      if (!status[ST_LOCKED] || status[ST_MUTED])
        fail($sformatf("%s: STATUS %h with the new tone, expected locked and audible", what, status));
      expect_events(0, EV_SLIP | EV_OUT_OVERRUN | EV_FIFO_OVERRUN, what);
    endtask

    task test_history_restart();
      int first;
      int unsigned released;
      manual_bring_up(0.5, 0.05);
      wait_tone_filled(0, 1);
      tone_window(SOURCE_I2S, 40, "manual mode before in_rst_n");

      // in_rst_n with the input falling silent two frames before it
      i2s.kind = 0;
      repeat (2) wait_frame_written(SOURCE_I2S);
      first = sink.frame_count + 1;
      asrc_tb_pins::in_rst_n = 0;
      wait_ns(2500.0);
      asrc_tb_pins::in_rst_n = 1;
      released = i2s.frames_done;
      check_refill(released, first, "in_rst_n in manual mode");

      // dsp_rst_n, then manual mode again at once
      i2s.kind = 0;
      repeat (2) wait_frame_written(SOURCE_I2S);
      sink.silent_expected = 1;
      asrc_tb_pins::dsp_rst_n = 0;
      wait_ns(2000.0);
      asrc_tb_pins::dsp_rst_n = 1;
      released = i2s.frames_done;
      wait_bus_status(BS_DSP_RESET, 0, 2000.0, "dsp_rst_n release");
      wait_branch(F48, 2000.0);
      check_coefficients(0, 4);
      check_coefficients(2044, 4);
      bus_write(REG_RATIO, 32'h0200_0000);
      sink.silent_expected = 0;
      resync_sink();
      first = sink.frame_count;
      bus_write(REG_DSP_CTRL, MANUAL | TABLE_VALID | PORT_EN);
      note($sformatf("manual mode %0d input frames after dsp_rst_n", i2s.frames_done - released));
      check_refill(released, first, "dsp_rst_n, then manual mode");
    endtask

    // ------------------------------------------------------------------
    // stalls that start at the load of a channel-sample

    // mod_ready low at the next length rising edges, then high
    function void hold_ready(int length);
      sink.stall_min = length;
      sink.stall_max = length;
      sink.run_min = 100000;
      sink.run_max = 100000;
      sink.pattern_ready = 1;
      sink.pattern_left = 0;
      sink.ready_mode = 2;
    endfunction

    // The stall begins offset edges after edge E, at which the port register
    // takes channel. Edges are counted from the load of the channel before,
    // 54 cycles earlier, and each edge is looked at 1 ns after it. Three
    // output frames later every channel-sample of those frames must have
    // left, in order, with no OUT_OVERRUN.
    task stall_case(int channel, int offset, int length);
      logic [31:0] events;
      longint transfers0, transfers;
      bit valid_before, loaded;
      string stall, order, problems;
      clear_events();
      sink.longest_stall = 0;

      valid_before = 1;
      forever begin
        @(posedge h.pll48_clk);
        #1;
        if (sink.mod_valid && !valid_before && int'(sink.mod_channel) == (channel + 7) % 8)
          break;
        valid_before = sink.mod_valid;
      end
      transfers0 = sink.transfers;

      loaded = 0;
      for (int cycle = 1; cycle <= 3 * CYCLES_PER_FRAME; cycle++) begin
        @(posedge h.pll48_clk);
        #1;
        if (cycle == 53)
          valid_before = sink.mod_valid;
        if (cycle == 54)
          loaded = sink.mod_valid && !valid_before && int'(sink.mod_channel) == channel;
        if (cycle == 54 + offset)
          hold_ready(length);
      end
      sink.ready_mode = 0;
      transfers = sink.transfers - transfers0;

      if (offset < 0)
        stall = $sformatf("mod_ready low for the %0d edges after E - %0d (channel %0d loaded at E)", length, -offset,
                          channel);
      else if (offset == 0)
        stall = $sformatf("mod_ready low for the %0d edges after E (channel %0d loaded at E)", length, channel);
      else
        stall = $sformatf("mod_ready low for the %0d edges after E + %0d (channel %0d loaded at E)", length, offset,
                          channel);
      order = "";
      if (sink.violations > 0) begin
        order = sink.first_violation;
        sink.violations = 0;
      end
      read_events(events);
      note($sformatf("%s: %0d transfers, longest stall %0d cycles, IRQ_STATUS %h", stall, transfers,
                     sink.longest_stall, events));

      if (!loaded)
        fail($sformatf("%s: channel %0d was not loaded 54 cycles after channel %0d, so the stall missed its phase", stall, channel,
                       (channel + 7) % 8));
      problems = "";
      if (transfers != 3 * CHANNELS)
        problems = {problems, $sformatf(", %0d of %0d channel-samples delivered", transfers, 3 * CHANNELS)};
      if (events & EV_OUT_OVERRUN)
        problems = {problems, ", OUT_OVERRUN raised"};
      if (order != "")
        problems = {problems, ", port rule broken at ", order};
      if (problems != "")
        fail({stall, ":", problems.substr(1, problems.len() - 1)});
    endtask

    task test_stall_phase();
      int first, index;
      manual_bring_up(0.5, 0.05);
      wait_tone_filled(0, 1);
      tone_window(SOURCE_I2S, 8, "manual mode before the stalls");
      first = sink.frame_count;

      // the stall that ends exactly when the eighth channel-sample arrives
      stall_case(3, 0, 431);

      // start phase and length around it
      index = 0;
      for (int offset = -2; offset <= 2; offset++)
        for (int length = 429; length <= 431; length++) begin
          stall_case((5 * index) % CHANNELS, offset, length);
          index++;
        end

      wait_frames(1);
      check_tones(SOURCE_I2S, first, sink.frame_count - first - 1, "stalls from a load edge", 0);
    endtask

    // ------------------------------------------------------------------
    // INPUT_CTRL accesses that meet an in_rst_n fall

    logic [1:0] response_form [$];

    // hreadyout and hresp at each falling edge of a data phase that begins at
    // this rising edge; returns at the falling edge before the one that ends it
    task watch_response(output logic [31:0] rdata);
      response_form.delete();
      do begin
        @(negedge bus.vif.hclk);
        response_form.push_back({bus.vif.hreadyout, bus.vif.hresp});
      end while (bus.vif.hreadyout !== 1'b1 && response_form.size() <= bus.hang_limit);
      rdata = bus.vif.hrdata;
    endtask

    function string form_text();
      string text;
      text = "";
      foreach (response_form[i])
        text = {text, $sformatf(" %b", response_form[i])};
      return text.substr(1, text.len() - 1);
    endfunction

    // wait cycles with OKAY, then either one cycle of ERROR with hreadyout
    // low and one with both high, or OKAY with hreadyout high
    function bit form_is(bit error);
      int last;
      last = response_form.size() - 1;
      if (error) begin
        if (last < 1 || response_form[last] !== 2'b11 || response_form[last - 1] !== 2'b01)
          return 0;
        last--;
      end else if (response_form[last] !== 2'b10)
        return 0;
      for (int i = 0; i < last; i++)
        if (response_form[i] !== 2'b00)
          return 0;
      return 1;
    endfunction

    // The request rises one hclk cycle after the address phase, and the dsp
    // side answers three dsp_clk cycles after the first edge that samples it,
    // 56.2 to 68.2 ns after the address phase in F48. An in_rst_n fall 2.5
    // cycles after the address phase therefore always comes before the
    // answer and one 3.5 cycles after it always comes after. The bench moves
    // the pins at falling edges of hclk only, so the dsp_clk phase is set
    // instead by the hclk edge the case starts from: the first dsp_clk edge
    // after the request comes delay_ns after it.
    task input_reset_access(bit write, int fall_edge, real delay_ns);
      logic [31:0] rdata;
      realtime start, fell, raised;
      real first_edge, delay, seen;
      int lead;
      bit error;
      string what, answer;

      // INPUT_CTRL 1 before a read, 0 before a write, with the switch done
      if (write)
        wait_source(SOURCE_I2S, 4000.0);
      else
        set_source(SOURCE_AES);
      wait_ns(500.0);

      // address phase three cycles after an edge that gives the wanted phase
      bus.cycle();
      start = $realtime;
      @(posedge h.pll48_clk);
      first_edge = $realtime - start;
      lead = 0;
      do begin
        lead++;
        delay = first_edge - (lead + 4) * HCLK_PERIOD;
        delay -= PLL48_PERIOD * $floor(delay / PLL48_PERIOD);
      end while (delay < delay_ns - 0.4 || delay > delay_ns + 0.4);
      repeat (lead) bus.cycle();

      // the pin falls at the falling edge after rising edge fall_edge,
      // counted from the address phase
      fork
        begin
          repeat (fall_edge + 3) bus.cycle();
          asrc_tb_pins::in_rst_n = 0;
          fell = $realtime + HCLK_PERIOD / 2.0;
        end
        begin
          repeat (2) bus.cycle();
          bus.drive_address(write, REG_INPUT_CTRL, 3'b010, 2'b10);
          bus.cycle();
          bus.drive_idle();
          asrc_tb_pins::hwdata = write ? SOURCE_AES : 0;
          watch_response(rdata);
          asrc_tb_pins::hwdata = 0;
        end
        begin
          repeat (4) bus.cycle();
          raised = $realtime;
          @(posedge h.pll48_clk);
          seen = $realtime - raised;
        end
      join
      check_components();

      if (write)
        what = "INPUT_CTRL write";
      else
        what = "INPUT_CTRL read";
      if (fall_edge < 0)
        what = $sformatf("%s, in_rst_n %0.1f cycles before the address phase", what, -fall_edge - 0.5);
      else
        what = $sformatf("%s, in_rst_n %0.1f cycles after the address phase", what, fall_edge + 0.5);
      what = $sformatf("%s, dsp_clk edge %0.1f ns after the request", what, delay);
      if (response_form[$] === 2'b11)
        answer = "ERROR";
      else if (write)
        answer = "OKAY";
      else
        answer = $sformatf("OKAY with %h", rdata);
      if (seen < delay - 0.01 || seen > delay + 0.01)
        fail($sformatf("%s: the first dsp_clk edge came %0.3f ns after the request, so the case missed its phase",
                       what, seen));
      error = fall_edge < 3;
      note($sformatf("%s: %s after %0d wait cycles (%s)", what, answer, response_form.size() - 1, form_text()));
      if (!form_is(error))
        fail($sformatf("%s: %s after %0d wait cycles (hreadyout hresp %s), expected %s", what, answer,
                       response_form.size() - 1, form_text(),
                       error ? "a two-cycle ERROR (01 11)" : "OKAY (10)"));
      if (!error && !write && rdata[0] !== 1'b1)
        fail($sformatf("%s: read answered before the reset returns %h, expected AES3 selected", what, rdata));

      // in_rst_n held 2.5 us, then INPUT_CTRL at its reset value
      wait_ns(2500.0 - ($realtime - fell));
      asrc_tb_pins::in_rst_n = 1;
      wait_bus_status(BS_IN_RESET, 0, 2000.0, {what, ", release"});
      expect_read(REG_INPUT_CTRL, 0, 32'h1, {what, ", after the release"});
    endtask

    // in_rst_n from 2.5 hclk cycles before the address phase to 3.5 after it,
    // each at eleven dsp_clk phases 1 ns apart
    task test_input_reset_access();
      start_tones(SOURCE_I2S, 192000.0, 0.4, 0.05);
      start_tones(SOURCE_AES, 192000.0, 0.3, 0.0575);
      power_up();
      expect_read(REG_INPUT_CTRL, 0, 32'h1, "INPUT_CTRL reset value");
      for (int fall_edge = -3; fall_edge <= 3; fall_edge++)
        for (int delay = 1; delay <= 11; delay++) begin
          input_reset_access(1, fall_edge, delay);
          input_reset_access(0, fall_edge, delay);
        end
    endtask

    task run(string name);
      // pll44 rests in the runs that stay in F48
      if (name != "resets" && name != "switches")
        h.pll44_run = 0;
      h.scan_run = name == "ahb";
      case (name)
        "workload": test_workload();
        "bitexact": test_bitexact();
        "fullscale": test_fullscale();
        "resets": test_resets();
        "switches": begin
          test_switches();
          stopped_cases();
        end
        "ahb": test_ahb();
        "aes_polarity": test_aes_polarity();
        "history_restart": test_history_restart();
        "stall_phase": test_stall_phase();
        "input_reset_access": test_input_reset_access();
        default: fail($sformatf("unknown test %s", name));
      endcase
      check_components();
    endtask
  endclass

endpackage
