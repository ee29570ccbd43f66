// Switching testbench of the dsp clock mux and the bit-clock mux
`timescale 1ns/1ps
`default_nettype none

// Clock source that can change its period, stretch one phase and stop at a level
module bench_clock #(
  parameter real PERIOD = 10.0,
  parameter real START = 0.0
) (
  output logic clk
);

  real half_period = PERIOD / 2.0;
  real stretch = 0.0;
  bit running = 1'b1;
  logic stop_level = 1'b0;

  initial begin
    clk = 1'b0;
    #(START);
    forever begin
      #(half_period + stretch);
      stretch = 0.0;
      if (running || clk !== stop_level) begin
        clk = ~clk;
      end
    end
  end

  function automatic real period();
    return 2.0 * half_period;
  endfunction

endmodule

// Pulse widths at a mux output, and the rising edges of the output and its sources
module clock_monitor #(
  parameter string NAME = "mux",
  parameter string NAME_A = "source a",
  parameter string NAME_B = "source b"
) (
  input wire logic out,
  input wire logic source_a,
  input wire logic source_b,
  input wire logic source_scan
);

  localparam int CATEGORIES = 5;
  localparam int REPORTED = 100;

  real pulse_limit = 6.028;
  real path_min = 0.25;
  real path_max = 0.35;
  int seed = 1;
  bit armed = 1'b0;
  int category = 0;
  int violations = 0;
  int ambiguous = 0;
  int pulses = 0;
  string step = "start";

  realtime last_edge = 0.0;
  bit have_edge = 1'b0;
  real narrowest_high[CATEGORIES];
  real narrowest_low[CATEGORIES];
  realtime narrowest_high_at[CATEGORIES];
  realtime narrowest_low_at[CATEGORIES];

  realtime out_rises[$];
  realtime a_rises[$];
  realtime b_rises[$];
  realtime scan_rises[$];

  initial begin
    for (int i = 0; i < CATEGORIES; i++) begin
      narrowest_high[i] = 1.0e9;
      narrowest_low[i] = 1.0e9;
      narrowest_high_at[i] = 0.0;
      narrowest_low_at[i] = 0.0;
    end
  end

  function automatic void violation(string what);
    violations++;
    if (violations <= REPORTED) begin
      $display("%s VIOLATION seed %0d at %0.3f ns: %s (%s)", NAME, seed, $realtime, what, step);
    end
  endfunction

  // Source rises and output edges
  always @(posedge source_a) a_rises.push_back($realtime);
  always @(posedge source_b) b_rises.push_back($realtime);
  always @(posedge source_scan) scan_rises.push_back($realtime);

  always @(out) begin
    if (armed) begin
      check_edge();
    end
  end

  function automatic void check_edge();
    real width;
    if (out !== 1'b0 && out !== 1'b1) begin
      violation($sformatf("output is %b", out));
      have_edge = 1'b0;
      return;
    end
    if (have_edge) begin
      width = $realtime - last_edge;
      pulses++;
      if (out) begin
        if (width < narrowest_low[category]) begin
          narrowest_low[category] = width;
          narrowest_low_at[category] = $realtime;
        end
        if (width < pulse_limit - 0.0005) begin
          violation($sformatf("low pulse of %0.3f ns ending at %0.3f ns", width, $realtime));
        end
      end else begin
        if (width < narrowest_high[category]) begin
          narrowest_high[category] = width;
          narrowest_high_at[category] = $realtime;
        end
        if (width < pulse_limit - 0.0005) begin
          violation($sformatf("high pulse of %0.3f ns ending at %0.3f ns", width, $realtime));
        end
      end
    end
    last_edge = $realtime;
    have_edge = 1'b1;
    if (out) begin
      out_rises.push_back($realtime);
    end
  endfunction

  function automatic void restart();
    out_rises.delete();
    a_rises.delete();
    b_rises.delete();
    scan_rises.delete();
  endfunction

  // Source of an output rise: bit 0 source_a, bit 1 source_b, bit 2 source_scan
  function automatic bit from_source(int which, realtime t);
    realtime rise;
    int count;
    count = which == 0 ? a_rises.size() : which == 1 ? b_rises.size() : scan_rises.size();
    for (int i = count - 1; i >= 0; i--) begin
      rise = which == 0 ? a_rises[i] : which == 1 ? b_rises[i] : scan_rises[i];
      if (t - rise > path_max) return 1'b0;
      if (t - rise >= path_min) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic int source_of(realtime t);
    int mask;
    mask = 0;
    for (int which = 0; which < 3; which++) begin
      if (from_source(which, t)) mask |= 1 << which;
    end
    return mask;
  endfunction

  function automatic string source_name(int mask);
    string names[$];
    string joined;
    if (mask & 1) names.push_back(NAME_A);
    if (mask & 2) names.push_back(NAME_B);
    if (mask & 4) names.push_back("scan_clk");
    if (names.size() == 0) return "no source";
    joined = names[0];
    for (int i = 1; i < names.size(); i++) joined = {joined, " or ", names[i]};
    return joined;
  endfunction

  function automatic int rises_only_from(realtime from, realtime upto, int sources);
    int count;
    int mask;
    count = 0;
    foreach (out_rises[i]) begin
      if (out_rises[i] > from && out_rises[i] <= upto) begin
        mask = source_of(out_rises[i]);
        if (mask != 0 && (mask & ~sources) == 0) count++;
      end
    end
    return count;
  endfunction

  function automatic int rises_between(realtime from, realtime upto);
    int count;
    count = 0;
    foreach (out_rises[i]) begin
      if (out_rises[i] > from && out_rises[i] <= upto) count++;
    end
    return count;
  endfunction

  // First output rise in (from, upto] from which every rise comes from the
  // target sources. Rises before it must come from the earlier sources. A
  // negative result means that the target never took over.
  function automatic realtime settle_time(realtime from, realtime upto, int earlier, int target, string what);
    realtime times[$];
    int masks[$];
    int first;
    foreach (out_rises[i]) begin
      if (out_rises[i] > from && out_rises[i] <= upto) begin
        times.push_back(out_rises[i]);
        masks.push_back(source_of(out_rises[i]));
        if ($countones(masks[masks.size() - 1]) > 1) ambiguous++;
      end
    end
    first = times.size();
    for (int i = times.size() - 1; i >= 0; i--) begin
      if (!(masks[i] & target)) break;
      first = i;
    end
    for (int i = 0; i < first; i++) begin
      if (!(masks[i] & earlier)) begin
        violation($sformatf("%s: output rise at %0.3f ns from %s before the output settled", what, times[i],
                            source_name(masks[i])));
      end
    end
    if (first == times.size()) begin
      violation($sformatf("%s: %s never reached the output between %0.3f and %0.3f ns", what,
                          source_name(target), from, upto));
      return -1.0;
    end
    return times[first];
  endfunction

endmodule

// Text padded on the right to a column width
function automatic string padded(string text, int width);
  string result;
  result = text;
  while (result.len() < width) result = {result, " "};
  return result;
endfunction

// Completion figures of one kind of step
class figure_table;
  string labels[$];
  int count[string];
  real total[string];
  real worst[string];
  real slack[string];

  function void note(string label, real cycles, real limit);
    if (!count.exists(label)) begin
      labels.push_back(label);
      count[label] = 0;
      total[label] = 0.0;
      worst[label] = 0.0;
      slack[label] = 1.0e9;
    end
    count[label]++;
    total[label] += cycles;
    if (cycles > worst[label]) worst[label] = cycles;
    if (limit > 0.0 && limit - cycles < slack[label]) slack[label] = limit - cycles;
  endfunction

  function void print();
    labels.sort();
    $display("    %s %6s %8s %8s %8s", padded("step", 44), "count", "mean", "worst", "slack");
    foreach (labels[i]) begin
      if (slack[labels[i]] < 1.0e8) begin
        $display("    %s %6d %8.2f %8.2f %8.2f", padded(labels[i], 44), count[labels[i]],
                 total[labels[i]] / count[labels[i]], worst[labels[i]], slack[labels[i]]);
      end else begin
        $display("    %s %6d %8.2f %8.2f %8s", padded(labels[i], 44), count[labels[i]],
                 total[labels[i]] / count[labels[i]], worst[labels[i]], "-");
      end
    end
  endfunction

  function int total_count(string prefix);
    int sum;
    sum = 0;
    foreach (labels[i]) begin
      if (labels[i].substr(0, prefix.len() - 1) == prefix) sum += count[labels[i]];
    end
    return sum;
  endfunction
endclass

// Repeatable random numbers, the same in every simulator
class bench_random;
  int unsigned state;

  function new(int unsigned seed);
    state = seed * 32'h9e3779b9 + 32'h7f4a7c15;
    if (state == 0) state = 1;
    repeat (8) void'(next());
  endfunction

  function int unsigned next();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function real uniform(real low, real high);
    return low + (high - low) * (real'(next()) / 4294967296.0);
  endfunction

  function int below(int n);
    return int'(next() % n);
  endfunction
endclass

module clock_mux_tb;

  localparam real PLL48_PERIOD = 12.056;
  localparam real PLL44_PERIOD = 13.122;
  localparam real SCAN_PERIOD = 40.0;
  localparam int SWITCH_CYCLES = 8;
  localparam int STOP_WINDOW = 64;

  localparam int SWITCH = 0;
  localparam int STOPPED = 1;
  localparam int REVERSAL = 2;
  localparam int RESET = 3;
  localparam int SCAN = 4;

  localparam int RATES = 7;
  localparam real SLOWEST_BIT = 1.0e9 / (64.0 * 32000.0);
  localparam real FASTEST_BIT = 1.0e9 / (64.0 * 192000.0);

  int seed = 1;
  int switches = 200;
  real pulse_limit = 6.028;
  real path_min = 0.25;
  real path_max = 0.35;
  bit scan_in_reset = 1'b0;

  // Clocks
  logic pll48_clk;
  logic pll44_clk;
  logic scan_clk;
  logic dsp_clk;
  logic i2s_bclk;
  logic aes_bclk;

  bench_clock #(.PERIOD(PLL48_PERIOD), .START(0.0)) u_pll48 (.clk(pll48_clk));
  bench_clock #(.PERIOD(PLL44_PERIOD), .START(1.913)) u_pll44 (.clk(pll44_clk));
  bench_clock #(.PERIOD(SCAN_PERIOD), .START(7.1)) u_scan (.clk(scan_clk));
  bench_clock #(.PERIOD(PLL48_PERIOD), .START(3.3)) u_dsp (.clk(dsp_clk));
  bench_clock #(.PERIOD(FASTEST_BIT), .START(11.0)) u_i2s (.clk(i2s_bclk));
  bench_clock #(.PERIOD(FASTEST_BIT), .START(37.0)) u_aes (.clk(aes_bclk));

  // The two muxes are stepped independently, so each has its own scan_mode
  logic dsp_rst_n = 1'b0;
  logic dsp_select = 1'b0;
  logic dsp_scan_mode = 1'b0;
  logic dsp_mux_clk;

  logic bit_rst_n = 1'b0;
  logic bit_select = 1'b0;
  logic bit_scan_mode = 1'b0;
  logic bit_mux_clk;

  dsp_clock_mux u_dsp_mux (
    .pll48_clk     (pll48_clk),
    .pll44_clk     (pll44_clk),
    .scan_clk      (scan_clk),
    .scan_mode     (dsp_scan_mode),
    .rst_n         (dsp_rst_n),
    .select        (dsp_select),
    .clk_out       (dsp_mux_clk),
    .pll48_on      (),
    .pll44_on      (),
    .pll48_blocked (),
    .pll44_blocked ()
  );

  bclk_mux u_bit_mux (
    .clk         (dsp_clk),
    .rst_n       (bit_rst_n),
    .i2s_bclk    (i2s_bclk),
    .aes_bclk    (aes_bclk),
    .scan_clk    (scan_clk),
    .scan_mode   (bit_scan_mode),
    .select      (bit_select),
    .clk_out     (bit_mux_clk),
    .aes_enabled (),
    .active      (),
    .switching   ()
  );

  clock_monitor #(.NAME("dsp clock mux"), .NAME_A("pll48_clk"), .NAME_B("pll44_clk")) u_dsp_monitor (
    .out         (dsp_mux_clk),
    .source_a    (pll48_clk),
    .source_b    (pll44_clk),
    .source_scan (scan_clk)
  );

  clock_monitor #(.NAME("bit-clock mux"), .NAME_A("i2s_bclk"), .NAME_B("aes_bclk")) u_bit_monitor (
    .out         (bit_mux_clk),
    .source_a    (i2s_bclk),
    .source_b    (aes_bclk),
    .source_scan (scan_clk)
  );

  figure_table dsp_figures = new();
  figure_table bit_figures = new();
  int dsp_steps[5] = '{0, 0, 0, 0, 0};
  int bit_steps[5] = '{0, 0, 0, 0, 0};
  int bench_errors = 0;
  int slow_to_fast;
  int fast_to_slow;

  function automatic void bench_error(string what);
    bench_errors++;
    $display("BENCH ERROR seed %0d at %0.3f ns: %s", seed, $realtime, what);
  endfunction

  function automatic real pll_period(bit family44);
    return family44 ? PLL44_PERIOD : PLL48_PERIOD;
  endfunction

  function automatic string pll_name(bit family44);
    if (family44) return "pll44";
    return "pll48";
  endfunction

  function automatic string bit_name(bit aes);
    if (aes) return "aes";
    return "i2s";
  endfunction

  function automatic string level_name(bit level);
    if (level) return "high";
    return "low";
  endfunction

  function automatic string after_switch(bit away);
    if (away) return " after a switch";
    return "";
  endfunction

  function automatic string kind_name(int kind);
    if (kind == 1) return "old stopped high";
    if (kind == 2) return "old stopped low";
    return "old running";
  endfunction

  function automatic int mask_of(bit second);
    return second ? 2 : 1;
  endfunction

  function automatic void check_cycles(string mux, string label, realtime from, realtime settled, real period,
                                       real limit, figure_table figures);
    real cycles;
    if (settled < 0.0) return;
    cycles = (settled - from) / period;
    figures.note(label, cycles, limit);
    if (limit > 0.0 && cycles > limit + 1.0e-6) begin
      bench_error($sformatf("%s, %s: switch at %0.3f ns completed after %0.2f cycles, limit %0.2f", mux, label,
                            from, cycles, limit));
    end
  endfunction

  // dsp clock mux steps

  task automatic dsp_switch(bench_random rng, inout bit current, input int kind);
    bit target;
    real old_period;
    real new_period;
    real limit;
    realtime t_select;
    realtime settled;
    string label;

    target = ~current;
    old_period = pll_period(current);
    new_period = pll_period(target);
    u_dsp_monitor.restart();
    u_dsp_monitor.category = kind == 0 ? SWITCH : STOPPED;
    if (rng.below(2)) u_pll48.stretch = rng.uniform(0.0, PLL48_PERIOD);
    if (rng.below(2)) u_pll44.stretch = rng.uniform(0.0, PLL44_PERIOD);
    #(rng.uniform(0.0, 6.0 * old_period));

    // Old PLL stopped high or low ahead of the switch
    if (kind != 0) begin
      if (current) begin
        u_pll44.stop_level = kind == 1;
        u_pll44.running = 1'b0;
        wait (pll44_clk === (kind == 1));
      end else begin
        u_pll48.stop_level = kind == 1;
        u_pll48.running = 1'b0;
        wait (pll48_clk === (kind == 1));
      end
      #(rng.uniform(0.0, 8.0 * old_period));
    end

    #(rng.uniform(0.0, new_period));
    t_select = $realtime;
    dsp_select = target;
    u_dsp_monitor.step = $sformatf("switch from %s selected at %0.3f ns", pll_name(current), t_select);
`ifdef EARLY_AND_CUT
    if (kind == 0) begin
      if (current) force u_dsp_mux.allow_pll44 = 1'b0;
      else force u_dsp_mux.allow_pll48 = 1'b0;
    end
`endif
    limit = kind == 0 ? SWITCH_CYCLES : STOP_WINDOW + SWITCH_CYCLES;
    #((limit + 6.0) * new_period + rng.uniform(0.0, 6.0 * new_period));

    // The stopped PLL comes back while the new one is selected
    if (kind != 0) begin
      u_pll48.running = 1'b1;
      u_pll44.running = 1'b1;
      #(rng.uniform(0.0, 4.0 * new_period) + 16.0 * new_period);
    end
`ifdef EARLY_AND_CUT
    release u_dsp_mux.allow_pll48;
    release u_dsp_mux.allow_pll44;
`endif

    label = $sformatf("%s to %s, %s", pll_name(current), pll_name(target), kind_name(kind));
    settled = u_dsp_monitor.settle_time(t_select, $realtime, mask_of(current), mask_of(target), label);
    check_cycles("dsp clock mux", label, t_select, settled, new_period, limit, dsp_figures);
    current = target;
    dsp_steps[kind == 0 ? SWITCH : STOPPED]++;
  endtask

  task automatic dsp_reversal(bench_random rng, inout bit current);
    int toggles;
    realtime t_last;
    realtime settled;

    u_dsp_monitor.restart();
    u_dsp_monitor.category = REVERSAL;
    toggles = 2 + rng.below(3);
    repeat (toggles) begin
      #(rng.uniform(0.3, 6.0) * PLL44_PERIOD);
      dsp_select = ~dsp_select;
      u_dsp_monitor.step = $sformatf("reversal at %0.3f ns", $realtime);
    end
    t_last = $realtime;
    current = dsp_select;
    #(3.0 * (SWITCH_CYCLES + 6) * pll_period(current));
    settled = u_dsp_monitor.settle_time(t_last, $realtime, 3, mask_of(current), "reversal");
    check_cycles("dsp clock mux", "last select of a reversal burst", t_last, settled,
                 pll_period(current), -1.0, dsp_figures);
    dsp_steps[REVERSAL]++;
  endtask

  task automatic dsp_reset(bench_random rng, inout bit current);
    realtime t_assert;
    realtime t_release;
    realtime settled;
    int stray;

    u_dsp_monitor.restart();
    u_dsp_monitor.category = RESET;
    #(rng.uniform(0.0, 10.0 * pll_period(current)));

    // CLOCK_CTRL.FAMILY is cleared with the reset
    t_assert = $realtime;
    dsp_rst_n = 1'b0;
    dsp_select = 1'b0;
    u_dsp_monitor.step = $sformatf("reset asserted at %0.3f ns", t_assert);
    if (rng.below(2)) #(rng.uniform(0.2, 1.5) * PLL48_PERIOD);
    else #(rng.uniform(2.0, 40.0) * PLL48_PERIOD);
    t_release = $realtime;
    dsp_rst_n = 1'b1;
    u_dsp_monitor.step = $sformatf("reset released at %0.3f ns", t_release);
    current = 1'b0;
    #(40.0 * PLL48_PERIOD + rng.uniform(0.0, 4.0 * PLL48_PERIOD));

    stray = u_dsp_monitor.rises_between(t_assert + path_max, t_release);
    if (stray > 0) begin
      bench_error($sformatf("dsp clock mux: %0d output rises in reset from %0.3f to %0.3f ns", stray, t_assert,
                            t_release));
    end
    settled = u_dsp_monitor.settle_time(t_release, $realtime, 0, mask_of(1'b0), "reset release");
    check_cycles("dsp clock mux", "reset release to pll48", t_release, settled, PLL48_PERIOD, -1.0, dsp_figures);
    dsp_steps[RESET]++;
  endtask

  // The selected PLL stops, the mux may switch away from it, and then a reset
  // comes while it is still stopped
  task automatic dsp_stopped_reset(bench_random rng, inout bit current);
    bit stopped;
    bit level;
    bit away;
    realtime t_assert;
    realtime t_release;
    realtime t_restart;
    realtime settled;
    string label;

    u_dsp_monitor.restart();
    u_dsp_monitor.category = RESET;
    stopped = current;
    level = rng.below(2);
    away = rng.below(2);
    #(rng.uniform(0.0, 6.0 * pll_period(current)));
    if (stopped) begin
      u_pll44.stop_level = level;
      u_pll44.running = 1'b0;
      wait (pll44_clk === level);
    end else begin
      u_pll48.stop_level = level;
      u_pll48.running = 1'b0;
      wait (pll48_clk === level);
    end
    u_dsp_monitor.step = $sformatf("%s stopped %s at %0.3f ns", pll_name(stopped), level_name(level),
                                   $realtime);
    #(rng.uniform(0.0, 8.0) * pll_period(stopped));
    if (away) begin
      dsp_select = ~current;
      current = ~current;
      #((STOP_WINDOW + SWITCH_CYCLES + 6) * pll_period(current));
    end

    #(rng.uniform(0.0, 4.0) * PLL44_PERIOD);
    t_assert = $realtime;
    dsp_rst_n = 1'b0;
    dsp_select = 1'b0;
    u_dsp_monitor.step = $sformatf("reset asserted at %0.3f ns with %s stopped", t_assert, pll_name(stopped));
    #(rng.uniform(0.2, 20.0) * PLL48_PERIOD);
    t_release = $realtime;
    dsp_rst_n = 1'b1;
    u_dsp_monitor.step = $sformatf("reset released at %0.3f ns with %s stopped", t_release, pll_name(stopped));
    current = 1'b0;
    #((STOP_WINDOW + 2 * SWITCH_CYCLES) * PLL48_PERIOD);

    t_restart = $realtime;
    u_pll48.running = 1'b1;
    u_pll44.running = 1'b1;
    u_dsp_monitor.step = $sformatf("%s restarted at %0.3f ns", pll_name(stopped), t_restart);
    #(30.0 * PLL48_PERIOD);

    label = $sformatf("reset with %s stopped %s%s", pll_name(stopped), level_name(level),
                      after_switch(away));
    settled = u_dsp_monitor.settle_time(t_release, $realtime, 0, mask_of(1'b0), label);
    if (stopped == 0) begin
      check_cycles("dsp clock mux", "restart of a stopped pll48 after reset", t_restart, settled, PLL48_PERIOD,
                   -1.0, dsp_figures);
    end else begin
      check_cycles("dsp clock mux", "reset release to pll48, pll44 stopped", t_release, settled, PLL48_PERIOD,
                   -1.0, dsp_figures);
      if (settled >= 0.0 && settled > t_restart) begin
        bench_error($sformatf({"dsp clock mux, %s: reset released at %0.3f ns, pll48 reached the output only ",
                               "after pll44 restarted at %0.3f ns"}, label, t_release, t_restart));
      end
    end
    dsp_steps[RESET]++;
  endtask

  task automatic dsp_scan(bench_random rng, inout bit current);
    bit previous;
    realtime t_enter;
    realtime t_leave;
    realtime settled;
    int stray;

    u_dsp_monitor.restart();
    u_dsp_monitor.category = SCAN;
    u_scan.stretch = rng.uniform(0.0, SCAN_PERIOD);
    previous = current;
    #(rng.uniform(0.0, 10.0 * pll_period(current)));

    // With +scan_in_reset, scan_mode changes only in reset and while scan_clk is low
    if (scan_in_reset) begin
      dsp_rst_n = 1'b0;
      dsp_select = 1'b0;
      current = 1'b0;
      #(rng.uniform(2.0, 4.0) * PLL44_PERIOD);
      @(negedge scan_clk);
      #(rng.uniform(0.5, 0.45 * SCAN_PERIOD));
    end
    t_enter = $realtime;
    dsp_scan_mode = 1'b1;
    u_dsp_monitor.step = $sformatf("scan_mode entered at %0.3f ns", t_enter);
    if (scan_in_reset) begin
      #(rng.uniform(1.0, 3.0) * SCAN_PERIOD);
      dsp_rst_n = 1'b1;
    end
    #(rng.uniform(4.0, 16.0) * SCAN_PERIOD);
    if (scan_in_reset) begin
      dsp_rst_n = 1'b0;
      #(rng.uniform(2.0, 4.0) * PLL44_PERIOD);
      @(negedge scan_clk);
      #(rng.uniform(0.5, 0.45 * SCAN_PERIOD));
    end
    t_leave = $realtime;
    dsp_scan_mode = 1'b0;
    u_dsp_monitor.step = $sformatf("scan_mode left at %0.3f ns", t_leave);
    if (scan_in_reset) begin
      #(rng.uniform(2.0, 4.0) * PLL44_PERIOD);
      dsp_rst_n = 1'b1;
    end
    #(30.0 * pll_period(current) + rng.uniform(0.0, 4.0 * pll_period(current)));

    stray = u_dsp_monitor.rises_only_from(t_enter + path_max, t_leave, 3);
    if (stray > 0) bench_error($sformatf("dsp clock mux: %0d functional rises in scan_mode", stray));
    stray = u_dsp_monitor.rises_only_from(t_leave + path_max, $realtime, 4);
    if (stray > 0) bench_error($sformatf("dsp clock mux: %0d scan_clk rises after scan_mode", stray));
    settled = u_dsp_monitor.settle_time(t_enter, t_leave, mask_of(previous), 4, "scan entry");
    check_cycles("dsp clock mux", "scan entry to scan_clk", t_enter, settled, SCAN_PERIOD, -1.0, dsp_figures);
    settled = u_dsp_monitor.settle_time(t_leave, $realtime, 4, mask_of(current), "scan exit");
    check_cycles("dsp clock mux", $sformatf("scan exit to %s", pll_name(current)), t_leave, settled,
                 pll_period(current), -1.0, dsp_figures);
    dsp_steps[SCAN]++;
  endtask

  task automatic run_dsp_mux();
    bench_random rng;
    bit current;
    int timed;
    int pick;

    rng = new(2 * seed + 1);
    current = 1'b0;
    timed = 0;
    #(rng.uniform(50.0, 80.0));
    dsp_rst_n = 1'b1;
    #(40.0 * PLL48_PERIOD);
    u_dsp_monitor.armed = 1'b1;

    while (timed < switches) begin
      pick = rng.below(100);
      if (pick < 5) dsp_reset(rng, current);
      else if (pick < 8) dsp_stopped_reset(rng, current);
      else if (pick < 12) dsp_scan(rng, current);
      else if (pick < 16) dsp_reversal(rng, current);
      else begin
        pick = rng.below(100);
        dsp_switch(rng, current, pick < 80 ? 0 : pick < 90 ? 1 : 2);
        timed++;
      end
    end
    u_dsp_monitor.armed = 1'b0;
  endtask

  // Bit-clock mux steps

  function automatic real bit_period_at(int rate);
    case (rate)
      0: return 1.0e9 / (64.0 * 32000.0);
      1: return 1.0e9 / (64.0 * 44100.0);
      2: return 1.0e9 / (64.0 * 48000.0);
      3: return 1.0e9 / (64.0 * 88200.0);
      4: return 1.0e9 / (64.0 * 96000.0);
      5: return 1.0e9 / (64.0 * 176400.0);
      default: return 1.0e9 / (64.0 * 192000.0);
    endcase
  endfunction

  function automatic real bit_period_of(bit aes);
    return aes ? u_aes.period() : u_i2s.period();
  endfunction

  function automatic string bit_pair(real old_period, real new_period);
    if (old_period > SLOWEST_BIT - 0.01 && new_period < FASTEST_BIT + 0.01) return "2.048 to 12.288 MHz";
    if (old_period < FASTEST_BIT + 0.01 && new_period > SLOWEST_BIT - 0.01) return "12.288 to 2.048 MHz";
    return "other rates";
  endfunction

  task automatic bit_switch(bench_random rng, inout bit current, input int kind);
    bit target;
    bit family44;
    real old_period;
    real new_period;
    real dsp_period;
    real limit_time;
    realtime t_select;
    realtime settled;
    string label;

    target = ~current;
    old_period = bit_period_of(current);

    // Rate of the new clock, often the far end of the range from the old one
    if (rng.below(100) < 45 && old_period > SLOWEST_BIT - 0.01) new_period = FASTEST_BIT;
    else if (rng.below(100) < 45 && old_period < FASTEST_BIT + 0.01) new_period = SLOWEST_BIT;
    else new_period = bit_period_at(rng.below(RATES));
    if (target) u_aes.half_period = new_period / 2.0;
    else u_i2s.half_period = new_period / 2.0;

    family44 = rng.below(2);
    dsp_period = pll_period(family44);
    u_dsp.half_period = dsp_period / 2.0;

    u_bit_monitor.restart();
    u_bit_monitor.category = kind == 0 ? SWITCH : STOPPED;
    if (rng.below(2)) u_i2s.stretch = rng.uniform(0.0, u_i2s.period());
    if (rng.below(2)) u_aes.stretch = rng.uniform(0.0, u_aes.period());
    #(rng.uniform(0.0, 3.0 * old_period) + 2.0 * new_period);

    if (kind != 0) begin
      if (current) begin
        u_aes.stop_level = kind == 1;
        u_aes.running = 1'b0;
        wait (aes_bclk === (kind == 1));
      end else begin
        u_i2s.stop_level = kind == 1;
        u_i2s.running = 1'b0;
        wait (i2s_bclk === (kind == 1));
      end
      #(rng.uniform(0.0, 4.0 * old_period));
    end

    // INPUT_CTRL.SOURCE is a dsp_clk flop
    repeat (1 + rng.below(8)) @(posedge dsp_clk);
    t_select = $realtime;
    bit_select <= target;
    u_bit_monitor.step = $sformatf("switch from %s selected at %0.3f ns", bit_name(current), t_select);
`ifdef EARLY_AND_CUT
    if (kind == 0) begin
      if (current) force u_bit_mux.allow_aes = 1'b0;
      else force u_bit_mux.allow_i2s = 1'b0;
    end
`endif
    limit_time = SWITCH_CYCLES * new_period + (kind == 0 ? 0.0 : STOP_WINDOW * dsp_period);
    #(limit_time + 6.0 * new_period + rng.uniform(0.0, 4.0 * new_period));

    if (kind != 0) begin
      u_i2s.running = 1'b1;
      u_aes.running = 1'b1;
      #(rng.uniform(0.0, 2.0 * old_period) + 8.0 * new_period + 100.0 * dsp_period);
    end
`ifdef EARLY_AND_CUT
    release u_bit_mux.allow_i2s;
    release u_bit_mux.allow_aes;
`endif

    if (kind != 0) label = kind_name(kind);
    else if (family44) label = $sformatf("%s, F44", bit_pair(old_period, new_period));
    else label = $sformatf("%s, F48", bit_pair(old_period, new_period));
    label = $sformatf("%s to %s, %s", bit_name(current), bit_name(target), label);
    settled = u_bit_monitor.settle_time(t_select, $realtime, mask_of(current), mask_of(target), label);
    check_cycles("bit-clock mux", label, t_select, settled, new_period, limit_time / new_period, bit_figures);
    current = target;
    bit_steps[kind == 0 ? SWITCH : STOPPED]++;
  endtask

  task automatic bit_reversal(bench_random rng, inout bit current);
    int toggles;
    realtime t_last;
    realtime settled;
    real slow;

    u_bit_monitor.restart();
    u_bit_monitor.category = REVERSAL;
    toggles = 2 + rng.below(3);
    repeat (toggles) begin
      repeat (1 + rng.below(40)) @(posedge dsp_clk);
      bit_select <= ~bit_select;
      u_bit_monitor.step = $sformatf("reversal at %0.3f ns", $realtime);
    end
    @(posedge dsp_clk);
    t_last = $realtime;
    current = bit_select;
    slow = u_i2s.period() > u_aes.period() ? u_i2s.period() : u_aes.period();
    #(3.0 * (SWITCH_CYCLES + 6) * slow + 200.0 * PLL44_PERIOD);
    settled = u_bit_monitor.settle_time(t_last, $realtime, 3, mask_of(current), "reversal");
    check_cycles("bit-clock mux", "last select of a reversal burst", t_last, settled,
                 bit_period_of(current), -1.0, bit_figures);
    bit_steps[REVERSAL]++;
  endtask

  task automatic bit_reset(bench_random rng, inout bit current);
    bit short;
    realtime t_assert;
    realtime t_release;
    realtime settled;
    int stray;

    u_bit_monitor.restart();
    u_bit_monitor.category = RESET;
    short = rng.below(2);
    #(rng.uniform(0.0, 3.0 * bit_period_of(current)));

    // Half of the resets are short and start while the selected clock is high,
    // so that they end before its gate latch has closed
    if (short) begin
      if (current) @(posedge aes_bclk);
      else @(posedge i2s_bclk);
      #(rng.uniform(0.0, 0.45 * bit_period_of(current)));
    end

    // INPUT_CTRL.SOURCE is cleared with the reset, which is released on dsp_clk
    t_assert = $realtime;
    bit_rst_n = 1'b0;
    bit_select = 1'b0;
    u_bit_monitor.step = $sformatf("reset asserted at %0.3f ns", t_assert);
    if (short) repeat (2 + rng.below(3)) @(posedge dsp_clk);
    else #(rng.uniform(0.2, 30.0) * PLL48_PERIOD);
    @(posedge dsp_clk);
    t_release = $realtime;
    bit_rst_n <= 1'b1;
    u_bit_monitor.step = $sformatf("reset released at %0.3f ns", t_release);
    current = 1'b0;
    #(12.0 * u_i2s.period() + 100.0 * PLL44_PERIOD);

    stray = u_bit_monitor.rises_between(t_assert + path_max, t_release);
    if (stray > 0) begin
      bench_error($sformatf("bit-clock mux: %0d output rises in reset from %0.3f to %0.3f ns", stray, t_assert,
                            t_release));
    end
    settled = u_bit_monitor.settle_time(t_release, $realtime, 0, mask_of(1'b0), "reset release");
    check_cycles("bit-clock mux", "reset release to i2s", t_release, settled, u_i2s.period(), -1.0,
                 bit_figures);
    bit_steps[RESET]++;
  endtask

  // The selected bit clock stops, the mux may switch away from it, and then a
  // reset comes while it is still stopped
  task automatic bit_stopped_reset(bench_random rng, inout bit current);
    bit stopped;
    bit level;
    bit away;
    real dsp_period;
    realtime t_assert;
    realtime t_release;
    realtime t_restart;
    realtime settled;
    string label;

    u_bit_monitor.restart();
    u_bit_monitor.category = RESET;
    stopped = current;
    level = rng.below(2);
    away = rng.below(2);
    dsp_period = u_dsp.period();
    #(rng.uniform(0.0, 3.0 * bit_period_of(current)));
    if (stopped) begin
      u_aes.stop_level = level;
      u_aes.running = 1'b0;
      wait (aes_bclk === level);
    end else begin
      u_i2s.stop_level = level;
      u_i2s.running = 1'b0;
      wait (i2s_bclk === level);
    end
    u_bit_monitor.step = $sformatf("%s stopped %s at %0.3f ns", bit_name(stopped), level_name(level),
                                   $realtime);
    #(rng.uniform(0.0, 4.0) * bit_period_of(stopped));
    if (away) begin
      @(posedge dsp_clk);
      bit_select <= ~current;
      current = ~current;
      #(STOP_WINDOW * dsp_period + (SWITCH_CYCLES + 6) * bit_period_of(current));
    end

    #(rng.uniform(0.0, 2.0) * bit_period_of(current));
    t_assert = $realtime;
    bit_rst_n = 1'b0;
    bit_select = 1'b0;
    u_bit_monitor.step = $sformatf("reset asserted at %0.3f ns with %s stopped", t_assert, bit_name(stopped));
    #(rng.uniform(0.2, 20.0) * PLL48_PERIOD);
    @(posedge dsp_clk);
    t_release = $realtime;
    bit_rst_n <= 1'b1;
    u_bit_monitor.step = $sformatf("reset released at %0.3f ns with %s stopped", t_release, bit_name(stopped));
    current = 1'b0;
    #(2.0 * STOP_WINDOW * dsp_period + 2.0 * SWITCH_CYCLES * u_i2s.period());

    t_restart = $realtime;
    u_i2s.running = 1'b1;
    u_aes.running = 1'b1;
    u_bit_monitor.step = $sformatf("%s restarted at %0.3f ns", bit_name(stopped), t_restart);
    #(12.0 * SLOWEST_BIT + 100.0 * dsp_period);

    label = $sformatf("reset with %s stopped %s%s", bit_name(stopped), level_name(level),
                      after_switch(away));
    settled = u_bit_monitor.settle_time(t_release, $realtime, 0, mask_of(1'b0), label);
    if (stopped == 0) begin
      check_cycles("bit-clock mux", "restart of a stopped i2s after reset", t_restart, settled, u_i2s.period(),
                   -1.0, bit_figures);
    end else begin
      check_cycles("bit-clock mux", "reset release to i2s, aes stopped", t_release, settled, u_i2s.period(), -1.0,
                   bit_figures);
      if (settled >= 0.0 && settled > t_restart) begin
        bench_error($sformatf({"bit-clock mux, %s: reset released at %0.3f ns, i2s reached the output only ",
                               "after aes restarted at %0.3f ns"}, label, t_release, t_restart));
      end
    end
    bit_steps[RESET]++;
  endtask

  task automatic bit_scan(bench_random rng, inout bit current);
    bit previous;
    realtime t_enter;
    realtime t_leave;
    realtime settled;
    int stray;

    u_bit_monitor.restart();
    u_bit_monitor.category = SCAN;
    u_scan.stretch = rng.uniform(0.0, SCAN_PERIOD);
    previous = current;
    #(rng.uniform(0.0, 3.0 * bit_period_of(current)));

    if (scan_in_reset) begin
      bit_rst_n = 1'b0;
      bit_select = 1'b0;
      current = 1'b0;
      #(2.0 * SLOWEST_BIT);
      @(negedge scan_clk);
      #(rng.uniform(0.5, 0.45 * SCAN_PERIOD));
    end
    t_enter = $realtime;
    bit_scan_mode = 1'b1;
    u_bit_monitor.step = $sformatf("scan_mode entered at %0.3f ns", t_enter);
    if (scan_in_reset) begin
      #(rng.uniform(1.0, 3.0) * SCAN_PERIOD);
      @(posedge dsp_clk);
      bit_rst_n <= 1'b1;
    end
    #(rng.uniform(4.0, 16.0) * SCAN_PERIOD);
    if (scan_in_reset) begin
      bit_rst_n = 1'b0;
      #(2.0 * SLOWEST_BIT);
      @(negedge scan_clk);
      #(rng.uniform(0.5, 0.45 * SCAN_PERIOD));
    end
    t_leave = $realtime;
    bit_scan_mode = 1'b0;
    u_bit_monitor.step = $sformatf("scan_mode left at %0.3f ns", t_leave);
    if (scan_in_reset) begin
      #(rng.uniform(2.0, 4.0) * PLL44_PERIOD);
      @(posedge dsp_clk);
      bit_rst_n <= 1'b1;
    end
    #(12.0 * bit_period_of(current) + 100.0 * PLL44_PERIOD);

    stray = u_bit_monitor.rises_only_from(t_enter + path_max, t_leave, 3);
    if (stray > 0) bench_error($sformatf("bit-clock mux: %0d functional rises in scan_mode", stray));
    stray = u_bit_monitor.rises_only_from(t_leave + path_max, $realtime, 4);
    if (stray > 0) bench_error($sformatf("bit-clock mux: %0d scan_clk rises after scan_mode", stray));
    settled = u_bit_monitor.settle_time(t_enter, t_leave, mask_of(previous), 4, "scan entry");
    check_cycles("bit-clock mux", "scan entry to scan_clk", t_enter, settled, SCAN_PERIOD, -1.0, bit_figures);
    settled = u_bit_monitor.settle_time(t_leave, $realtime, 4, mask_of(current), "scan exit");
    check_cycles("bit-clock mux", $sformatf("scan exit to %s", bit_name(current)), t_leave, settled,
                 bit_period_of(current), -1.0, bit_figures);
    bit_steps[SCAN]++;
  endtask

  task automatic run_bit_mux();
    bench_random rng;
    bit current;
    int timed;
    int pick;

    rng = new(2 * seed + 2);
    current = 1'b0;
    timed = 0;
    #(rng.uniform(50.0, 80.0));
    @(posedge dsp_clk);
    bit_rst_n <= 1'b1;
    #(10.0 * FASTEST_BIT + 20.0 * PLL48_PERIOD);
    u_bit_monitor.armed = 1'b1;

    while (timed < switches) begin
      pick = rng.below(100);
      if (pick < 5) bit_reset(rng, current);
      else if (pick < 8) bit_stopped_reset(rng, current);
      else if (pick < 12) bit_scan(rng, current);
      else if (pick < 16) bit_reversal(rng, current);
      else begin
        pick = rng.below(100);
        bit_switch(rng, current, pick < 80 ? 0 : pick < 90 ? 1 : 2);
        timed++;
      end
    end
    u_bit_monitor.armed = 1'b0;
  endtask

  // Summary

  function automatic void summarize(string mux, int steps[5], figure_table figures, int violations,
                                    int ambiguous, int pulses, real high[5], real low[5], realtime high_at[5],
                                    realtime low_at[5]);
    string names[5];
    real narrowest_high;
    real narrowest_low;
    names = '{"switch, old running", "switch, old stopped", "reversals", "reset", "scan_mode"};
    narrowest_high = 1.0e9;
    narrowest_low = 1.0e9;
    $display("");
    $display("%s: %0d switches with the old clock running, %0d with it stopped, %0d reversal bursts,", mux,
             steps[SWITCH], steps[STOPPED], steps[REVERSAL]);
    $display("  %0d resets, %0d scan_mode entries, %0d pulses measured, %0d ambiguous output rises", steps[RESET],
             steps[SCAN], pulses, ambiguous);
    $display("  Narrowest pulses (limit %0.3f ns)", pulse_limit);
    $display("    %s %10s %12s %10s %12s", padded("step", 24), "high (ns)", "at (ns)", "low (ns)", "at (ns)");
    for (int i = 0; i < 5; i++) begin
      if (high[i] < narrowest_high) narrowest_high = high[i];
      if (low[i] < narrowest_low) narrowest_low = low[i];
      if (high[i] < 1.0e8) begin
        $display("    %s %10.3f %12.3f %10.3f %12.3f", padded(names[i], 24), high[i], high_at[i], low[i], low_at[i]);
      end else begin
        $display("    %s %10s %12s %10s %12s", padded(names[i], 24), "-", "-", "-", "-");
      end
    end
    $display("  Completion in cycles of the new clock (slack against the limit)");
    figures.print();
    $display("  %s narrowest high %0.3f ns, narrowest low %0.3f ns, %0d violations", mux, narrowest_high,
             narrowest_low, violations);
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("pulse_limit=%f", pulse_limit));
    void'($value$plusargs("path_min=%f", path_min));
    void'($value$plusargs("path_max=%f", path_max));
    scan_in_reset = $test$plusargs("scan_in_reset");
    u_dsp_monitor.seed = seed;
    u_dsp_monitor.pulse_limit = pulse_limit;
    u_dsp_monitor.path_min = path_min;
    u_dsp_monitor.path_max = path_max;
    u_bit_monitor.seed = seed;
    u_bit_monitor.pulse_limit = pulse_limit;
    u_bit_monitor.path_min = path_min;
    u_bit_monitor.path_max = path_max;
    $display("Clock mux switching: seed %0d, %0d timed switches a mux, pulse limit %0.3f ns, path %0.3f to %0.3f ns",
             seed, switches, pulse_limit, path_min, path_max);
    if (scan_in_reset) $display("scan_mode changes in reset while scan_clk is low");
    else $display("scan_mode changes at random phase");

    fork
      run_dsp_mux();
      run_bit_mux();
    join

    summarize("dsp clock mux", dsp_steps, dsp_figures, u_dsp_monitor.violations, u_dsp_monitor.ambiguous,
              u_dsp_monitor.pulses, u_dsp_monitor.narrowest_high, u_dsp_monitor.narrowest_low,
              u_dsp_monitor.narrowest_high_at, u_dsp_monitor.narrowest_low_at);
    summarize("bit-clock mux", bit_steps, bit_figures, u_bit_monitor.violations, u_bit_monitor.ambiguous,
              u_bit_monitor.pulses, u_bit_monitor.narrowest_high, u_bit_monitor.narrowest_low,
              u_bit_monitor.narrowest_high_at, u_bit_monitor.narrowest_low_at);

    // Coverage that the limits rely on
    if (dsp_figures.total_count("pll48 to pll44, old running") == 0 ||
        dsp_figures.total_count("pll44 to pll48, old running") == 0) begin
      bench_error("dsp clock mux: a direction never ran");
    end
    if (dsp_figures.total_count("pll48 to pll44, old stopped") == 0 ||
        dsp_figures.total_count("pll44 to pll48, old stopped") == 0) begin
      bench_error("dsp clock mux: no stopped-PLL switch in a direction");
    end
    slow_to_fast = bit_figures.total_count("i2s to aes, 2.048 to 12.288") +
                   bit_figures.total_count("aes to i2s, 2.048 to 12.288");
    fast_to_slow = bit_figures.total_count("i2s to aes, 12.288 to 2.048") +
                   bit_figures.total_count("aes to i2s, 12.288 to 2.048");
    if (slow_to_fast == 0 || fast_to_slow == 0) begin
      bench_error("bit-clock mux: a 2.048 MHz and 12.288 MHz pair never ran");
    end
    if (dsp_steps[RESET] == 0 || bit_steps[RESET] == 0 || dsp_steps[SCAN] == 0 || bit_steps[SCAN] == 0) begin
      bench_error("no reset or no scan_mode step ran");
    end
    if (dsp_steps[SWITCH] + dsp_steps[STOPPED] < switches || bit_steps[SWITCH] + bit_steps[STOPPED] < switches) begin
      bench_error("fewer switches than asked for");
    end

    $display("");
    if (bench_errors + u_dsp_monitor.violations + u_bit_monitor.violations == 0) begin
      $display("BENCH PASS seed %0d", seed);
    end else begin
      $error("BENCH FAIL seed %0d: %0d limit or check failures, %0d pulse or edge violations", seed, bench_errors,
             u_dsp_monitor.violations + u_bit_monitor.violations);
    end
    $finish;
  end

endmodule

`default_nettype wire
