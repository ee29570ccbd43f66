diff --git a/design.json b/design.json
index fee560a..b483d47 100644
--- a/design.json
+++ b/design.json
@@ -94,7 +94,7 @@
     "data": [
       "tests/cases"
     ],
-    "seconds": 34,
+    "seconds": 40,
     "timescale": "1ns/1ps",
     "plusargs": [
       "+test=workload",
@@ -102,7 +102,8 @@
       "+test=fullscale",
       "+test=resets",
       "+test=switches",
-      "+test=ahb"
+      "+test=ahb",
+      "+test=aes_polarity"
     ]
   },
   "spec": "doc/specification.rst",
diff --git a/rtl/input_capture.sv b/rtl/input_capture.sv
index 9eb2e72..12f07f1 100644
--- a/rtl/input_capture.sv
+++ b/rtl/input_capture.sv
@@ -1,9 +1,10 @@
 // Deserializer for the four serial audio lines of the selected source.
 // Each lrclk slot carries one 24-bit sample MSB first, starting at the first
 // bit clock after the lrclk change for AES3 and one bit clock later for I2S.
-// A frame is handed to the FIFO on the edge where lrclk is first seen low
-// again, straight from the shift registers, and only once a whole frame has
-// been seen since reset or since the source changed.
+// The AES3 receiver's lrclk is taken inverted, since it is high for channel A.
+// A frame is handed to the FIFO on the edge where the sampled lrclk is first
+// seen low again, straight from the shift registers, and only once a whole
+// frame has been seen since reset or since the source changed.
 `default_nettype none
 
 module input_capture (
@@ -26,6 +27,7 @@ module input_capture (
   logic framed;
   logic [23:0] shift [8];
 
+  logic source_kept;
   logic slot_start;
   logic [5:0] position_now;
   logic [5:0] bit_index;
@@ -37,17 +39,18 @@ module input_capture (
       lrclk_sample <= 1'b0;
       data_sample <= '0;
     end else begin
-      lrclk_sample <= aes ? aes_lrclk : i2s_lrclk;
+      lrclk_sample <= aes ? ~aes_lrclk : i2s_lrclk;
       data_sample <= aes ? aes_sd : i2s_sd;
     end
   end
 
   // Bit position within the slot
+  assign source_kept = aes == aes_last;
   assign slot_start = lrclk_sample != lrclk_last;
   assign position_now = slot_start ? 6'd0 : ((position == 6'd63) ? 6'd63 : position + 6'd1);
   assign bit_index = aes ? position_now : position_now - 6'd1;
   assign in_sample = (aes || position_now != 6'd0) && (bit_index < 6'd24);
-  assign frame_write = slot_start && !lrclk_sample && framed;
+  assign frame_write = slot_start && !lrclk_sample && framed && source_kept;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -56,7 +59,10 @@ module input_capture (
       position <= 6'd63;
       framed <= 1'b0;
     end else begin
-      lrclk_last <= lrclk_sample;
+      // A source change clears the last level, as reset does, so that the new
+      // source's first level can only look like a rising lrclk. The first edge
+      // of the new bit clock writes no frame of the old source either.
+      lrclk_last <= source_kept ? lrclk_sample : 1'b0;
       aes_last <= aes;
       position <= position_now;
 
diff --git a/tb/asrc_test.sv b/tb/asrc_test.sv
index 949f6fd..49c53f2 100644
--- a/tb/asrc_test.sv
+++ b/tb/asrc_test.sv
@@ -381,6 +381,8 @@ package asrc_test_pkg;
       for (int c = 0; c < CHANNELS; c++) begin
         level = source == SOURCE_AES ? aes.amplitude[c] : i2s.amplitude[c];
         cycles = source == SOURCE_AES ? aes.cycles_per_frame[c] : i2s.cycles_per_frame[c];
+        if (level <= 0.0 || cycles <= 0.0)
+          fail($sformatf("%s: no tone was sent on channel %0d", what, c));
         angle = 2.0 * 3.14159265358979 * cycles * ratio_frames;
         worst = 0.0;
         power = 0.0;
@@ -1028,6 +1030,353 @@ package asrc_test_pkg;
       aes.running = 1;
     endtask
 
+    // ------------------------------------------------------------------
+    // channel mapping of both sources, across source switches and in_rst_n
+
+    function real source_position(int source);
+      if (source == SOURCE_AES)
+        return real'(aes.frame) - real'(aes.epoch_start) + real'(aes.position) / 64.0;
+      return real'(i2s.frame) - real'(i2s.epoch_start) + real'(i2s.position) / 64.0;
+    endfunction
+
+    function real wrapped(real value, real period);
+      real turns;
+      turns = value / period;
+      turns = turns >= 0.0 ? real'($rtoi(turns + 0.5)) : real'($rtoi(turns - 0.5));
+      return value - turns * period;
+    endfunction
+
+    // worst departure of an output channel from the recurrence of a tone
+    function real tone_departure(int first, int count, int channel, real angle);
+      real worst, residual, y0, y1, y2;
+      worst = 0.0;
+      for (int m = first; m < first + count - 2; m++) begin
+        y0 = real'(sink.frames[m][channel]) / FULL_SCALE;
+        y1 = real'(sink.frames[m + 1][channel]) / FULL_SCALE;
+        y2 = real'(sink.frames[m + 2][channel]) / FULL_SCALE;
+        residual = y2 + y0 - 2.0 * $cos(angle) * y1;
+        if (residual < 0.0)
+          residual = -residual;
+        if (residual > worst)
+          worst = residual;
+      end
+      return worst;
+    endfunction
+
+    // Every output channel must carry the tone of its own input channel, and
+    // all eight must show one input instant, since a frame's channel-samples
+    // come from one input frame and share one NCO phase. position is the
+    // source's progress in frames when output frame first arrived.
+    task check_channel_map(int source, int first, int count, real position, string what);
+      real ratio_frames, angle, departure, best_departure, pi;
+      real cycles [CHANNELS];
+      real phase [CHANNELS];
+      real delay [CHANNELS];
+      real ss, cc, sc, ys, yc, s, c, y, a, b, determinant;
+      real cost, best_cost, instant, error;
+      int best;
+      pi = 3.14159265358979;
+      ratio_frames = output_frame_ns() / (64.0 * input_bclk_ns(source));
+      for (int channel = 0; channel < CHANNELS; channel++) begin
+        cycles[channel] = source == SOURCE_AES ? aes.cycles_per_frame[channel] : i2s.cycles_per_frame[channel];
+        phase[channel] = source == SOURCE_AES ? aes.start_phase[channel] : i2s.start_phase[channel];
+      end
+
+      // which input tone each output channel carries
+      for (int channel = 0; channel < CHANNELS; channel++) begin
+        best = -1;
+        best_departure = 0.0;
+        for (int input_channel = 0; input_channel < CHANNELS; input_channel++) begin
+          angle = 2.0 * pi * cycles[input_channel] * ratio_frames;
+          departure = tone_departure(first, count, channel, angle);
+          if (best < 0 || departure < best_departure) begin
+            best = input_channel;
+            best_departure = departure;
+          end
+        end
+        if (best != channel)
+          fail($sformatf("%s: output channel %0d carries the tone of input channel %0d", what, channel, best));
+      end
+
+      // input instant of output frame first, per channel, modulo its tone period
+      for (int channel = 0; channel < CHANNELS; channel++) begin
+        angle = 2.0 * pi * cycles[channel] * ratio_frames;
+        ss = 0.0;
+        cc = 0.0;
+        sc = 0.0;
+        ys = 0.0;
+        yc = 0.0;
+        for (int k = 0; k < count; k++) begin
+          s = $sin(angle * k);
+          c = $cos(angle * k);
+          y = real'(sink.frames[first + k][channel]) / FULL_SCALE;
+          ss += s * s;
+          cc += c * c;
+          sc += s * c;
+          ys += y * s;
+          yc += y * c;
+        end
+        determinant = ss * cc - sc * sc;
+        a = (ys * cc - yc * sc) / determinant;
+        b = (yc * ss - ys * sc) / determinant;
+        delay[channel] = ($atan2(b, a) - phase[channel]) / (2.0 * pi * cycles[channel]);
+      end
+
+      // The eight tones of a source come back into step only after 200 frames
+      // or more, so the instant is searched for over the 100 frames before
+      // the source's position.
+      best_cost = -1.0;
+      instant = 0.0;
+      for (int step = 0; step <= 20400; step++) begin
+        cost = 0.0;
+        for (int channel = 0; channel < CHANNELS; channel++) begin
+          error = wrapped(position - 100.0 + 0.005 * step - delay[channel], 1.0 / cycles[channel]);
+          cost += error * error;
+        end
+        if (best_cost < 0.0 || cost < best_cost) begin
+          best_cost = cost;
+          instant = position - 100.0 + 0.005 * step;
+        end
+      end
+      note($sformatf("%s: output frame %0d holds input frame %0.2f, %0.2f frames behind the source", what,
+                     first, instant, position - instant));
+      for (int channel = 0; channel < CHANNELS; channel++) begin
+        error = wrapped(instant - delay[channel], 1.0 / cycles[channel]);
+        if (error > 0.05 || error < -0.05)
+          fail($sformatf("%s: output channel %0d is %0.3f input frames away from the instant of the frame",
+                         what, channel, error));
+      end
+    endtask
+
+    // FRAME_COUNT steps once an input frame, after the frame's second slot
+    task check_frame_edge(int source, string what);
+      logic [31:0] first_slot, second_slot, next_frame;
+      realtime frame_end;
+      real frame_ns;
+      frame_ns = 64.0 * input_bclk_ns(source);
+      wait_frame_written(source);
+      frame_end = $realtime;
+      #(frame_ns / 4.0);
+      bus_read(REG_FRAME_COUNT, first_slot);
+      if ($realtime < frame_end + 0.75 * frame_ns)
+        #(frame_end + 0.75 * frame_ns - $realtime);
+      bus_read(REG_FRAME_COUNT, second_slot);
+      wait_frame_written(source);
+      #(frame_ns / 4.0);
+      bus_read(REG_FRAME_COUNT, next_frame);
+      if (second_slot[9:0] != first_slot[9:0])
+        fail($sformatf("%s: FRAME_COUNT steps from %0d to %0d between the two slots of a frame", what,
+                       first_slot[9:0], second_slot[9:0]));
+      if (next_frame[9:0] != 10'(second_slot[9:0] + 1))
+        fail($sformatf("%s: FRAME_COUNT steps from %0d to %0d across the end of a frame", what, second_slot[9:0],
+                       next_frame[9:0]));
+    endtask
+
+    // The write reaches the bit-clock mux 77 to 103 ns after it starts, and
+    // the old branch closes at the next falling edge of its bit clock. Started
+    // 32 ns into bit n - 1 of the old source, the write arrives inside bit n
+    // at 192 kHz, so bit n is the last one that input capture samples.
+    task switch_after_bit(int old_source, int last_bit, output int unsigned sent);
+      int trigger;
+      trigger = (last_bit + 63) % 64;
+      if (old_source == SOURCE_AES) begin
+        wait (aes.position != trigger);
+        wait (aes.position == trigger);
+      end else begin
+        wait (i2s.position != trigger);
+        wait (i2s.position == trigger);
+      end
+      #(32.0);
+      sent = old_source == SOURCE_AES ? i2s.frames_done : aes.frames_done;
+      bus_write(REG_INPUT_CTRL, old_source == SOURCE_AES ? SOURCE_I2S : SOURCE_AES);
+    endtask
+
+    // A frame is written only once a whole frame of the new source has been
+    // seen, so FRAME_COUNT steps first at the second lrclk fall of the new
+    // source after the switch. sent is its frame count at the switch.
+    task check_first_frames(int source, int unsigned sent, string what);
+      logic [31:0] at_switch, first_fall, second_fall;
+      real frame_ns;
+      frame_ns = 64.0 * input_bclk_ns(source);
+      bus_read(REG_FRAME_COUNT, at_switch);
+      if ((source == SOURCE_AES ? aes.frames_done : i2s.frames_done) != sent)
+        fail($sformatf("%s: the new source's lrclk fell before FRAME_COUNT was read", what));
+      wait_frame_written(source);
+      #(frame_ns / 4.0);
+      bus_read(REG_FRAME_COUNT, first_fall);
+      wait_frame_written(source);
+      #(frame_ns / 4.0);
+      bus_read(REG_FRAME_COUNT, second_fall);
+      if (first_fall[9:0] != at_switch[9:0])
+        fail($sformatf("%s: FRAME_COUNT steps from %0d to %0d at the first lrclk fall of the new source", what,
+                       at_switch[9:0], first_fall[9:0]));
+      if (second_fall[9:0] != 10'(at_switch[9:0] + 1))
+        fail($sformatf("%s: FRAME_COUNT steps from %0d to %0d by the second lrclk fall of the new source", what,
+                       at_switch[9:0], second_fall[9:0]));
+    endtask
+
+    // The restarted loop sets R from the time of 8 new frames, so RATIO_NOW
+    // right after the load is 4 fin/fout unless a frame came off the new
+    // source's frame grid. load is NCO_LOAD before the switch.
+    task check_measured_ratio(int source, logic [31:0] load, string what);
+      logic [31:0] data, ratio_now;
+      realtime start;
+      real expected, error;
+      start = $realtime;
+      forever begin
+        bus_read(REG_NCO_LOAD, data);
+        if (data != load)
+          break;
+        if ($realtime - start > 40.0 * 64.0 * input_bclk_ns(source))
+          fail($sformatf("%s: no NCO load within 40 input frames of the switch", what));
+        wait_ns(500.0);
+      end
+      bus_read(REG_RATIO_NOW, ratio_now);
+      expected = ratio_of(input_bclk_ns(source), family_now == F44 ? PLL44_PERIOD : PLL48_PERIOD);
+      error = (real'(ratio_now) - expected) / expected;
+      note($sformatf("%s: RATIO_NOW %h after the load, %0.4f%% from 4 fin/fout", what, ratio_now, 100.0 * error));
+      if (error > 0.01 || error < -0.01)
+        fail($sformatf("%s: RATIO_NOW %h after the load is %0.2f%% from 4 fin/fout (%h)", what, ratio_now,
+                       100.0 * error, 32'(longint'(expected))));
+    endtask
+
+    // a distinct constant level on every channel
+    function void set_levels(virtual audio_source_if source, real base, real step);
+      for (int c = 0; c < CHANNELS; c++) begin
+        source.amplitude[c] = base + step * c;
+        source.cycles_per_frame[c] = 0.0;
+        source.start_phase[c] = 3.14159265358979 / 2.0;
+      end
+      source.epoch_start = source.frame;
+      source.kind = 2;
+    endfunction
+
+    // Every output frame holds the new source's levels on all eight channels
+    // or on none, and the last four hold them on all. The levels lie above the
+    // old source's tones, so no tone sample comes near one, and the filters
+    // bring a level to within 1/1024 of full scale from the first frame.
+    task check_whole_frames(int source, int first, int count, string what);
+      real level [CHANNELS];
+      real error;
+      bit near [CHANNELS];
+      int matching;
+      for (int c = 0; c < CHANNELS; c++)
+        level[c] = FULL_SCALE * (source == SOURCE_AES ? aes.amplitude[c] : i2s.amplitude[c]);
+      for (int m = first; m < first + count; m++) begin
+        matching = 0;
+        for (int c = 0; c < CHANNELS; c++) begin
+          error = real'(sink.frames[m][c]) - level[c];
+          near[c] = error <= FULL_SCALE / 1024.0 && error >= -FULL_SCALE / 1024.0;
+          if (near[c])
+            matching++;
+        end
+        if (matching > 0 && matching < CHANNELS)
+          for (int c = 0; c < CHANNELS; c++)
+            if (!near[c])
+              fail($sformatf("%s: output frame %0d channel %0d is %06h in a frame of the new source, sent %06h", what,
+                             m - first, c, sink.frames[m][c], 24'($rtoi(level[c]))));
+        if (m >= first + count - 4 && matching < CHANNELS)
+          fail($sformatf("%s: output frame %0d holds the new source's level on %0d channels", what, m - first,
+                         matching));
+      end
+    endtask
+
+    task mapping_window(int source, int frames, string what);
+      int first;
+      real position;
+      realtime start;
+      wait_frames(3);
+      start = $realtime;
+      first = sink.frame_count;
+      position = source_position(source);
+      check_frame_edge(source, what);
+      if ($realtime - start < (frames + 1) * output_frame_ns())
+        wait_ns((frames + 1) * output_frame_ns() - ($realtime - start));
+      check_channel_map(source, first, frames, position, what);
+      check_tones(source, first, frames, what);
+    endtask
+
+    // Both sources run at 192 kHz with tones of their own, AES3 with lrclk
+    // high for channel 2L. The source goes from I2S to AES3, through
+    // in_rst_n, and back to I2S, each time with the loop restarted. Then it
+    // goes to AES3 in manual mode and back to I2S under the loop. The
+    // switches are timed to the old source's bit, so that they stop it right
+    // after its lrclk fall or in its second slot.
+    task test_aes_polarity();
+      logic [31:0] data, load;
+      bit wresp, rresp;
+      int unsigned sent;
+      int first;
+
+      // AES3 runs 28 bits behind I2S, so that a switch which stops either
+      // source in its second slot finds the other inside its first
+      start_tones(SOURCE_I2S, 192000.0, 0.4, 0.05);
+      wait (i2s.streaming && i2s.position == 24);
+      start_tones(SOURCE_AES, 192000.0, 0.3, 0.0575);
+      bring_up(F48, SOURCE_I2S);
+      wait_lock(3000.0);
+      mapping_window(SOURCE_I2S, 12, "I2S");
+
+      // I2S to AES3, with bit 0 of I2S the last one captured
+      bus_read(REG_NCO_LOAD, load);
+      switch_after_bit(SOURCE_I2S, 0, sent);
+      wait_source(SOURCE_AES, 3000.0);
+      check_first_frames(SOURCE_AES, sent, "AES3 after I2S");
+      check_measured_ratio(SOURCE_AES, load, "AES3 after I2S");
+      wait_lock(3000.0);
+      mapping_window(SOURCE_AES, 16, "AES3 after I2S");
+
+      // in_rst_n alone, then a write of INPUT_CTRL and a read of DSP_CTRL in
+      // the first hclk cycle after it. INPUT_CTRL may still be in reset then,
+      // but DSP_CTRL is not.
+      #(1234.5);
+      asrc_tb_pins::in_rst_n = 0;
+      wait_ns(3000.0);
+      wait_bus_status(BS_IN_RESET, 1, 1000.0, "in_rst_n");
+      expect_error(0, REG_INPUT_CTRL, 0, 0, "INPUT_CTRL during in_rst_n");
+      release_with_access(1, REG_INPUT_CTRL, SOURCE_AES, REG_DSP_CTRL, wresp, data, rresp);
+      if (rresp || data[2:0] != (PORT_EN | TABLE_VALID))
+        fail($sformatf("DSP_CTRL read in the first cycle after in_rst_n: %h (%0d)", data, rresp));
+      wait_bus_status(BS_IN_RESET, 0, 2000.0, "in_rst_n release");
+      check_taken(REG_INPUT_CTRL, SOURCE_AES, wresp, SOURCE_I2S, 32'h1, "INPUT_CTRL after in_rst_n");
+      if (wresp)
+        bus_write(REG_INPUT_CTRL, SOURCE_AES);
+      wait_source(SOURCE_AES, 4000.0);
+      wait_lock(3000.0);
+      mapping_window(SOURCE_AES, 16, "AES3 after in_rst_n");
+
+      // AES3 to I2S, with AES3 last captured in its second slot and I2S
+      // first captured inside its first
+      switch_after_bit(SOURCE_AES, 41, sent);
+      wait_source(SOURCE_I2S, 3000.0);
+      check_first_frames(SOURCE_I2S, sent, "I2S after AES3");
+      wait_lock(3000.0);
+      mapping_window(SOURCE_I2S, 12, "I2S after AES3");
+
+      // I2S to AES3 in the same way, in manual mode, which does not mute
+      // across the restart
+      set_levels(aes, 0.45, 0.05);
+      bus_write(REG_RATIO, 32'h0800_0000);
+      bus_write(REG_DSP_CTRL, MANUAL | TABLE_VALID | PORT_EN);
+      switch_after_bit(SOURCE_I2S, 41, sent);
+      first = sink.frame_count;
+      wait_source(SOURCE_AES, 3000.0);
+      check_first_frames(SOURCE_AES, sent, "AES3 in manual mode");
+
+      // AES3's first frame reaches the output 37 frames after the switch
+      wait_frames(46 + 1 - (sink.frame_count - first));
+      check_whole_frames(SOURCE_AES, first, 46, "AES3 in manual mode");
+
+      // back to the loop and to I2S, with bit 0 of AES3 the last one captured
+      bus_read(REG_NCO_LOAD, load);
+      bus_write(REG_DSP_CTRL, PORT_EN | TABLE_VALID);
+      switch_after_bit(SOURCE_AES, 0, sent);
+      wait_source(SOURCE_I2S, 3000.0);
+      check_first_frames(SOURCE_I2S, sent, "I2S after manual mode");
+      check_measured_ratio(SOURCE_I2S, load, "I2S after manual mode");
+      expect_events(0, EV_OUT_OVERRUN | EV_FIFO_OVERRUN | EV_TIMEOUT, "source switches");
+    endtask
+
     // ------------------------------------------------------------------
     // stopped clocks: a PLL of the running family, then a bit clock
 
@@ -1612,6 +1961,7 @@ package asrc_test_pkg;
         fail($sformatf("%s: SLIP before %0.1f output frames", what, earliest));
     endtask
 
+
     task run(string name);
       // pll44 rests in the runs that stay in F48
       if (name != "resets" && name != "switches")
@@ -1627,6 +1977,7 @@ package asrc_test_pkg;
           stopped_cases();
         end
         "ahb": test_ahb();
+        "aes_polarity": test_aes_polarity();
         default: fail($sformatf("unknown test %s", name));
       endcase
       check_components();
diff --git a/tb/audio_source.sv b/tb/audio_source.sv
index 07be001..11a1fdc 100644
--- a/tb/audio_source.sv
+++ b/tb/audio_source.sv
@@ -18,9 +18,11 @@ interface audio_source_if;
   int kind = 0;
   logic [23:0] table_samples [0:4095];
   int table_frames = 0;
-  real amplitude [CHANNELS];
-  real cycles_per_frame [CHANNELS];
-  real start_phase [CHANNELS];
+  // Initialized here, not in the initial block below, which could run after
+  // the test has set them at time zero.
+  real amplitude [CHANNELS] = '{default: 0.0};
+  real cycles_per_frame [CHANNELS] = '{default: 0.0};
+  real start_phase [CHANNELS] = '{default: 0.0};
   int unsigned epoch_start = 0;
 
   // progress, read by the test
@@ -31,7 +33,7 @@ interface audio_source_if;
   int unsigned start_frame = 0;
   realtime last_write_time = 0.0;
 
-  logic signed [23:0] current [CHANNELS];
+  logic signed [23:0] current [CHANNELS] = '{default: '0};
   real next_edge = 0.0;
   int position = 0;
 
@@ -84,12 +86,6 @@ interface audio_source_if;
     bclk = 0;
     lrclk = 1;
     sd = '0;
-    for (int c = 0; c < CHANNELS; c++) begin
-      amplitude[c] = 0.0;
-      cycles_per_frame[c] = 0.0;
-      start_phase[c] = 0.0;
-      current[c] = '0;
-    end
     forever begin
       if (!running) begin
         if (bclk != stop_level) begin
@@ -124,10 +120,13 @@ interface audio_source_if;
         if (position == 0)
           for (int c = 0; c < CHANNELS; c++)
             current[c] = sample_of(c, frame);
-        lrclk = position >= 32;
+        // The AES3 receiver is left-justified and drives lrclk high for
+        // channel 2L, the slot that I2S sends with lrclk low.
+        lrclk = left_justified ? position < 32 : position >= 32;
         sd = bits_at(position);
       end else begin
-        lrclk = 1;
+        // idle at the level of the second slot
+        lrclk = !left_justified;
         sd = '0;
       end
     end
