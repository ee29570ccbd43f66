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
  bit parked = 1'b0;
  logic stop_level = 1'b0;

  initial begin
    clk = 1'b0;
    #(START);
    forever begin
      #(half_period + stretch);
      stretch = 0.0;
      if (running || clk !== stop_level) begin
        clk = ~clk;
      end else if (parked) begin
        wait (!parked);
        clk = ~clk;
      end
    end
  end

  function automatic real period();
    return 2.0 * half_period;
  endfunction

  // A parked clock stops at its level and restarts with an edge at the
  // moment it is resumed, provided it has rested there for a half period
  function automatic void park(logic level);
    stop_level = level;
    running = 1'b0;
    parked = 1'b1;
  endfunction

  function automatic void resume();
    running = 1'b1;
    parked = 1'b0;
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
  bit report_only = 1'b0;
  int noted = 0;
  real window_high = 1.0e9;
  real window_low = 1.0e9;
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
    if (report_only) begin
      noted++;
      if (noted <= REPORTED) $display("%s NOTE at %0.3f ns: %s (%s)", NAME, $realtime, what, step);
      return;
    end
    violations++;
    if (violations <= REPORTED) begin
      $display("%s VIOLATION seed %0d at %0.3f ns: %s (%s)", NAME, seed, $realtime, what, step);
    end
  endfunction

  // Narrowest pulses since the window was opened
  function automatic void open_window();
    window_high = 1.0e9;
    window_low = 1.0e9;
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
      if (out && width < window_low) window_low = width;
      if (!out && width < window_high) window_high = width;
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

  function automatic int source_rises(int which, realtime from, realtime upto);
    int count;
    count = 0;
    if (which == 0) begin
      foreach (a_rises[i]) if (a_rises[i] > from && a_rises[i] <= upto) count++;
    end else if (which == 1) begin
      foreach (b_rises[i]) if (b_rises[i] > from && b_rises[i] <= upto) count++;
    end else begin
      foreach (scan_rises[i]) if (scan_rises[i] > from && scan_rises[i] <= upto) count++;
    end
    return count;
  endfunction

  // Output rises that may come from the given sources, ambiguous ones included
  function automatic int rises_from(realtime from, realtime upto, int sources);
    int count;
    count = 0;
    foreach (out_rises[i]) begin
      if (out_rises[i] > from && out_rises[i] <= upto && (source_of(out_rises[i]) & sources) != 0) count++;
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
  localparam real RESET_GRACE = 1.0;

  // A netlist's gate enables, and the cut and release bits behind them, have
  // no reset and start unknown in four states. They reach known values only
  // after several cycles of each clock in reset and through the
  // synchronizers, so +hold_first_reset makes the first reset 1 us longer.
  localparam real FIRST_RESET = 1000.0;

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
  real mux_path_min;
  real mux_path_max;
  bit scan_in_reset = 1'b0;
  bit hold_first_reset = 1'b0;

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

  // The two muxes are stepped independently, so each has its own scan_mode.
  // The resets fall at 0.5 ns rather than start low, so that flops on a clock
  // that never runs still see their asynchronous reset.
  logic dsp_rst_n = 1'b1;
  logic dsp_select = 1'b0;
  logic dsp_scan_mode = 1'b0;
  logic dsp_mux_clk;

  logic bit_rst_n = 1'b1;
  logic bit_select = 1'b0;
  logic bit_scan_mode = 1'b0;
  logic bit_mux_clk;

  // Status that the registers report, at the mux ports
  logic dsp_pll48_on;
  logic dsp_pll44_on;
  logic dsp_pll48_blocked;
  logic dsp_pll44_blocked;
  logic bit_aes_enabled;
  logic bit_active;
  logic bit_switching;

  dsp_clock_mux u_dsp_mux (
    .pll48_clk     (pll48_clk),
    .pll44_clk     (pll44_clk),
    .scan_clk      (scan_clk),
    .scan_mode     (dsp_scan_mode),
    .rst_n         (dsp_rst_n),
    .select        (dsp_select),
    .clk_out       (dsp_mux_clk),
    .pll48_on      (dsp_pll48_on),
    .pll44_on      (dsp_pll44_on),
    .pll48_blocked (dsp_pll48_blocked),
    .pll44_blocked (dsp_pll44_blocked)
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
    .aes_enabled (bit_aes_enabled),
    .active      (bit_active),
    .switching   (bit_switching)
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
      if (current) force u_dsp_mux.u_and_pll44.B = 1'b0;
      else force u_dsp_mux.u_and_pll48.B = 1'b0;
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
    release u_dsp_mux.u_and_pll48.B;
    release u_dsp_mux.u_and_pll44.B;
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
    realtime t_check;
    realtime settled;
    real old_period;
    bit old_select;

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
    old_period = pll_period(current);
    old_select = current;
    current = 1'b0;
    #(40.0 * PLL48_PERIOD + rng.uniform(0.0, 4.0 * PLL48_PERIOD));

    check_quiet(1'b0, t_assert, t_release, old_period, "dsp clock mux");
    t_check = t_assert + RESET_GRACE * old_period + path_max;
    if (t_check < t_release) t_check = t_release;
    check_no_old(1'b0, old_select, t_check, "dsp clock mux, reset release");
    settled = u_dsp_monitor.settle_time(t_release, $realtime, mask_of(old_select), mask_of(1'b0), "reset release");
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
    realtime t_check;
    realtime settled;
    real old_period;
    bit old_select;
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
    old_select = current;
    old_period = pll_period(current);
    current = 1'b0;
    #((STOP_WINDOW + 2 * SWITCH_CYCLES) * PLL48_PERIOD);

    t_restart = $realtime;
    u_pll48.running = 1'b1;
    u_pll44.running = 1'b1;
    u_dsp_monitor.step = $sformatf("%s restarted at %0.3f ns", pll_name(stopped), t_restart);
    #(30.0 * PLL48_PERIOD);

    label = $sformatf("reset with %s stopped %s%s", pll_name(stopped), level_name(level),
                      after_switch(away));
    check_quiet(1'b0, t_assert, t_release, old_period, label);
    t_check = t_assert + RESET_GRACE * old_period + path_max;
    if (t_check < t_release) t_check = t_release;
    check_no_old(1'b0, old_select, t_check, label);
    settled = u_dsp_monitor.settle_time(t_release, $realtime, mask_of(old_select), mask_of(1'b0), label);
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

    // With +scan_in_reset, scan_mode changes only 1 us into a reset and while scan_clk is low
    if (scan_in_reset) begin
      dsp_rst_n = 1'b0;
      dsp_select = 1'b0;
      current = 1'b0;
      u_dsp_monitor.step = $sformatf("reset asserted at %0.3f ns ahead of scan_mode", $realtime);
      #(1000.0 + rng.uniform(2.0, 4.0) * PLL44_PERIOD);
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
      u_dsp_monitor.step = $sformatf("reset asserted at %0.3f ns in scan_mode", $realtime);
      #(1000.0 + rng.uniform(2.0, 4.0) * PLL44_PERIOD);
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
    if (hold_first_reset) #(FIRST_RESET);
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
      if (current) force u_bit_mux.u_and_aes.B = 1'b0;
      else force u_bit_mux.u_and_i2s.B = 1'b0;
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
    release u_bit_mux.u_and_i2s.B;
    release u_bit_mux.u_and_aes.B;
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
    realtime t_check;
    realtime settled;
    real old_period;
    bit old_select;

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
    old_period = bit_period_of(current);
    old_select = current;
    current = 1'b0;
    #(12.0 * u_i2s.period() + 100.0 * PLL44_PERIOD);

    check_quiet(1'b1, t_assert, t_release, old_period, "bit-clock mux");
    t_check = t_assert + RESET_GRACE * old_period + path_max;
    if (t_check < t_release) t_check = t_release;
    check_no_old(1'b1, old_select, t_check, "bit-clock mux, reset release");
    settled = u_bit_monitor.settle_time(t_release, $realtime, mask_of(old_select), mask_of(1'b0), "reset release");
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
    realtime t_check;
    realtime settled;
    real old_period;
    bit old_select;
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
    old_select = current;
    old_period = bit_period_of(current);
    current = 1'b0;
    #(2.0 * STOP_WINDOW * dsp_period + 2.0 * SWITCH_CYCLES * u_i2s.period());

    t_restart = $realtime;
    u_i2s.running = 1'b1;
    u_aes.running = 1'b1;
    u_bit_monitor.step = $sformatf("%s restarted at %0.3f ns", bit_name(stopped), t_restart);
    #(12.0 * SLOWEST_BIT + 100.0 * dsp_period);

    label = $sformatf("reset with %s stopped %s%s", bit_name(stopped), level_name(level),
                      after_switch(away));
    check_quiet(1'b1, t_assert, t_release, old_period, label);
    t_check = t_assert + RESET_GRACE * old_period + path_max;
    if (t_check < t_release) t_check = t_release;
    check_no_old(1'b1, old_select, t_check, label);
    settled = u_bit_monitor.settle_time(t_release, $realtime, mask_of(old_select), mask_of(1'b0), label);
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
      u_bit_monitor.step = $sformatf("reset asserted at %0.3f ns ahead of scan_mode", $realtime);
      #(1000.0);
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
      u_bit_monitor.step = $sformatf("reset asserted at %0.3f ns in scan_mode", $realtime);
      #(1000.0);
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
    if (hold_first_reset) #(FIRST_RESET);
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

  // Directed cases, one a run, chosen with +case=NAME

  localparam int OFFSETS = 35;

  string case_name = "";
  int case_trials = 0;

  // Reset offsets before a rising edge of the running clock: close to the
  // edge first, then 23 points across the period, then just after the edge
  function automatic real offset_before(int index, real period);
    case (index)
      0: return 0.001;
      1: return 0.01;
      2: return 0.05;
      3: return 0.1;
      4: return 0.2;
      5: return 0.29;
      6: return 0.31;
      7: return 0.5;
      8: return 1.0;
      32: return -0.001;
      33: return -0.05;
      34: return -0.3;
      default: return period * (index - 8) / 24.0;
    endcase
  endfunction

  // Spread of the other clock's phase from trial to trial
  function automatic real spread(int index);
    real value;
    value = index * 0.6180339887;
    return value - $floor(value);
  endfunction

  function automatic int dsp_rises(realtime from, realtime upto);
    return u_dsp_monitor.rises_between(from, upto);
  endfunction

  function automatic int bit_rises(realtime from, realtime upto);
    return u_bit_monitor.rises_between(from, upto);
  endfunction

  // The output must still carry the target clock at the end of a step
  function automatic void check_running(bit bit_side, int target, real period, string what);
    int rises;
    logic level;
    if (bit_side) begin
      rises = u_bit_monitor.rises_from($realtime - 8.0 * period, $realtime, target);
      level = bit_mux_clk;
    end else begin
      rises = u_dsp_monitor.rises_from($realtime - 8.0 * period, $realtime, target);
      level = dsp_mux_clk;
    end
    if (level !== 1'b0 && level !== 1'b1) begin
      bench_error($sformatf("%s: output is %b at the end", what, level));
    end else if (rises < 6) begin
      bench_error($sformatf("%s: only %0d output rises from the selected clock in its last 8 cycles", what, rises));
    end
  endfunction

  // Every rise of the selected clock in the span must reach the output
  function automatic void check_steady(bit bit_side, bit which, realtime from, realtime upto, string what);
    int sent;
    int passed;
    if (bit_side) begin
      sent = u_bit_monitor.source_rises(which, from, upto - path_max);
      passed = u_bit_monitor.rises_from(from + path_min, upto, mask_of(which));
    end else begin
      sent = u_dsp_monitor.source_rises(which, from, upto - path_max);
      passed = u_dsp_monitor.rises_from(from + path_min, upto, mask_of(which));
    end
    if (passed < sent) begin
      bench_error($sformatf("%s: %0d of %0d rising edges missing at the output between %0.3f and %0.3f ns", what,
                            sent - passed, sent, from, upto));
    end
  endfunction

  // After a reset's grace, no output rise may come from the old clock alone
  function automatic void check_no_old(bit bit_side, bit old, realtime from, string what);
    int stray;
    if (old == 1'b0) return;
    stray = bit_side ? u_bit_monitor.rises_only_from(from, $realtime, mask_of(old)) :
                       u_dsp_monitor.rises_only_from(from, $realtime, mask_of(old));
    if (stray > 0) begin
      bench_error($sformatf("%s: %0d output rises from the old clock after %0.3f ns", what, stray, from));
    end
  endfunction

  // A reset lets the running gate finish, so one rising edge within a
  // period of the assertion is tolerated, and nothing after it
  function automatic void check_quiet(bit bit_side, realtime t_assert, realtime t_release, real period, string what);
    int stray;
    realtime from;
    from = t_assert + RESET_GRACE * period + path_max;
    if (from >= t_release) return;
    stray = bit_side ? bit_rises(from, t_release) : dsp_rises(from, t_release);
    if (stray > 0) begin
      bench_error($sformatf("%s: %0d output rises in reset between %0.3f and %0.3f ns", what, stray, from, t_release));
    end
  endfunction

  // dsp clock mux from a long reset with both PLLs running
  task automatic dsp_fresh();
    realtime t_release;
    realtime settled;
    u_pll48.resume();
    u_pll44.resume();
    u_dsp_monitor.restart();

    // Asserted in the low phase of the selected PLL, clear of its gate's setup
    if (dsp_select) @(negedge pll44_clk);
    else @(negedge pll48_clk);
    #(1.0);
    dsp_rst_n = 1'b0;
    dsp_select = 1'b0;
    u_dsp_monitor.step = "restart of a trial";
    #(40.0 * PLL44_PERIOD);
    t_release = $realtime;
    dsp_rst_n = 1'b1;
    #((STOP_WINDOW + 2 * SWITCH_CYCLES) * PLL48_PERIOD);
    settled = u_dsp_monitor.settle_time(t_release, $realtime, 3, mask_of(1'b0), "restart of a trial");
    check_running(1'b0, mask_of(1'b0), PLL48_PERIOD, "dsp clock mux, restart of a trial");
    u_dsp_monitor.restart();
    u_dsp_monitor.open_window();
  endtask

  // A select change of the dsp clock mux, checked against the switch limit
  task automatic dsp_move(bit target, bit old_stopped, string what);
    realtime t_select;
    realtime settled;
    real limit;
    t_select = $realtime;
    dsp_select = target;
    u_dsp_monitor.step = $sformatf("%s, %s selected at %0.3f ns", what, pll_name(target), t_select);
    limit = old_stopped ? STOP_WINDOW + SWITCH_CYCLES : SWITCH_CYCLES;
    #((limit + 6.0) * pll_period(target));
    settled = u_dsp_monitor.settle_time(t_select, $realtime, mask_of(~target), mask_of(target), what);
    check_cycles("dsp clock mux", $sformatf("%s to %s, %s", pll_name(~target), pll_name(target),
                                            old_stopped ? "old stopped" : "old running"),
                 t_select, settled, pll_period(target), limit, dsp_figures);
  endtask

  // Bit-clock mux from a long reset with all clocks running at the given periods
  task automatic bit_fresh(real i2s_period, real aes_period, real dsp_period);
    realtime t_release;
    realtime settled;
    u_i2s.resume();
    u_aes.resume();
    u_bit_monitor.restart();
    if (bit_select) @(negedge aes_bclk);
    else @(negedge i2s_bclk);
    #(1.0);
    bit_rst_n = 1'b0;
    bit_select = 1'b0;
    u_bit_monitor.step = "restart of a trial";
    u_i2s.half_period = i2s_period / 2.0;
    u_aes.half_period = aes_period / 2.0;
    u_dsp.half_period = dsp_period / 2.0;
    #(2.0 * SLOWEST_BIT);
    repeat (30) @(posedge dsp_clk);
    t_release = $realtime;
    bit_rst_n <= 1'b1;
    #(STOP_WINDOW * dsp_period + (SWITCH_CYCLES + 6) * i2s_period);
    settled = u_bit_monitor.settle_time(t_release, $realtime, 3, mask_of(1'b0), "restart of a trial");
    check_running(1'b1, mask_of(1'b0), i2s_period, "bit-clock mux, restart of a trial");
    u_bit_monitor.restart();
    u_bit_monitor.open_window();
  endtask

  // INPUT_CTRL.SOURCE written on dsp_clk, checked against the switch limit
  task automatic bit_move(bit target, bit old_stopped, string what);
    realtime t_select;
    realtime settled;
    real limit_time;
    real new_period;
    new_period = bit_period_of(target);
    @(posedge dsp_clk);
    t_select = $realtime;
    bit_select <= target;
    u_bit_monitor.step = $sformatf("%s, %s selected at %0.3f ns", what, bit_name(target), t_select);
    limit_time = SWITCH_CYCLES * new_period + (old_stopped ? STOP_WINDOW * u_dsp.period() : 0.0);
    #(limit_time + 6.0 * new_period);
    settled = u_bit_monitor.settle_time(t_select, $realtime, mask_of(~target), mask_of(target), what);
    check_cycles("bit-clock mux", $sformatf("%s to %s, %s", bit_name(~target), bit_name(target),
                                            old_stopped ? "old stopped" : "old running"),
                 t_select, settled, new_period, limit_time / new_period, bit_figures);
  endtask

  function automatic void trial_line(bit bit_side, string what, realtime from, realtime settled, real period);
    real high;
    real low;
    high = bit_side ? u_bit_monitor.window_high : u_dsp_monitor.window_high;
    low = bit_side ? u_bit_monitor.window_low : u_dsp_monitor.window_low;
    case_trials++;
    if (settled >= 0.0) begin
      $display("  %s: narrowest %0.3f / %0.3f ns, selected clock after %0.2f cycles", what, high, low,
               (settled - from) / period);
    end else begin
      $display("  %s: narrowest %0.3f / %0.3f ns, selected clock never settled", what, high, low);
    end
  endfunction

  // A selected bit clock that is silent through a reset of the bit-clock mux
  // and starts long after it, or that runs on at any phase
  task automatic late_source_trial(bit silent, logic level, real aes_period, real start_after, real phase);
    realtime t_assert;
    realtime t_release;
    realtime t_from;
    realtime settled;
    real dsp_period;
    real limit;
    string label;

    dsp_period = PLL48_PERIOD;
    bit_fresh(SLOWEST_BIT, aes_period, dsp_period);
    bit_move(1'b1, 1'b0, "aes selected before the reset");
    if (silent) begin
      u_i2s.park(level);
      wait (i2s_bclk === level);
      #(100.0 * dsp_period);
      label = $sformatf("i2s silent %s, aes at %0.2f ns, i2s starts %0.1f us after the reset", level_name(level),
                        aes_period, (start_after + phase) / 1000.0);
    end else begin
      u_i2s.stretch = phase;
      #(2.0 * SLOWEST_BIT);
      label = $sformatf("i2s running, aes at %0.2f ns, i2s shifted by %0.1f ns", aes_period, phase);
    end

    // in_rst_n alone, INPUT_CTRL.SOURCE cleared with it
    t_assert = $realtime;
    bit_rst_n = 1'b0;
    bit_select = 1'b0;
    u_bit_monitor.step = $sformatf("%s, reset at %0.3f ns", label, t_assert);
    #(1000.0);
    @(posedge dsp_clk);
    t_release = $realtime;
    bit_rst_n <= 1'b1;
    t_from = t_release;
    if (silent) begin
      #(t_assert + start_after + phase - $realtime);
      t_from = $realtime;
      u_i2s.resume();
      u_bit_monitor.step = $sformatf("%s, i2s started at %0.3f ns", label, t_from);
    end
    limit = SWITCH_CYCLES + STOP_WINDOW * dsp_period / SLOWEST_BIT;
    #((limit + 6.0) * SLOWEST_BIT);

    check_quiet(1'b1, t_assert, t_release, aes_period, label);
    settled = u_bit_monitor.settle_time(t_release, $realtime, 0, mask_of(1'b0), label);
    check_cycles("bit-clock mux", silent ? "late i2s start to i2s" : "reset release to i2s", t_from, settled,
                 SLOWEST_BIT, limit, bit_figures);
    if (settled >= 0.0) check_steady(1'b1, 1'b0, settled, $realtime, label);
    check_running(1'b1, mask_of(1'b0), SLOWEST_BIT, label);
    trial_line(1'b1, label, t_from, settled, SLOWEST_BIT);
  endtask

  task automatic case_late_source();
    logic level;
    late_source_trial(1'b1, 1'b0, FASTEST_BIT, 1.0e6, 0.0);
    for (int i = 0; i < 8; i++) begin
      level = i % 2;
      late_source_trial(1'b1, level, i < 4 ? FASTEST_BIT : SLOWEST_BIT, 100.0e3, 37.0 * i);
    end
    for (int i = 0; i < 40; i++) begin
      late_source_trial(1'b0, 1'b0, i < 32 ? FASTEST_BIT : SLOWEST_BIT, 0.0, SLOWEST_BIT * i / 40.0);
    end
  endtask

  // The selected PLL stops, the family moves to the other PLL and back, and
  // the first PLL restarts: dsp_clk must come from it again
  task automatic restart_after_takeover_dsp(logic level, real phase);
    realtime t_stop;
    realtime t_back;
    realtime t_restart;
    realtime settled;
    string label;

    label = $sformatf("pll48 stopped %s, pll44 taken and left, pll48 restarted %0.3f ns into a pll44 cycle",
                      level_name(level), phase);
    dsp_fresh();
    u_pll48.park(level);
    wait (pll48_clk === level);
    t_stop = $realtime;
    u_dsp_monitor.step = $sformatf("%s, stopped at %0.3f ns", label, t_stop);
    #(t_stop + 2000.0 - $realtime);
    dsp_move(1'b1, 1'b1, label);
    #(t_stop + 4000.0 - $realtime);
    t_back = $realtime;
    dsp_select = 1'b0;
    u_dsp_monitor.step = $sformatf("%s, pll48 selected again at %0.3f ns", label, t_back);
    #(t_stop + 10000.0 - $realtime);
    @(posedge pll44_clk);
    #(phase);
    t_restart = $realtime;
    u_pll48.resume();
    u_dsp_monitor.step = $sformatf("%s, pll48 restarted at %0.3f ns", label, t_restart);
    #((STOP_WINDOW + SWITCH_CYCLES + 6) * PLL48_PERIOD);

    if (dsp_rises(t_back + PLL44_PERIOD * (SWITCH_CYCLES + 2), t_restart) > 0) begin
      bench_error($sformatf("%s: output rises after pll44 was left and before pll48 restarted", label));
    end
    settled = u_dsp_monitor.settle_time(t_back, $realtime, mask_of(1'b1), mask_of(1'b0), label);
    check_cycles("dsp clock mux", "pll48 restart after a takeover", t_restart, settled, PLL48_PERIOD,
                 STOP_WINDOW + SWITCH_CYCLES, dsp_figures);
    if (settled >= 0.0) check_steady(1'b0, 1'b0, settled, $realtime, label);
    check_running(1'b0, mask_of(1'b0), PLL48_PERIOD, label);
    trial_line(1'b0, label, t_restart, settled, PLL48_PERIOD);
  endtask

  // The same on the bit-clock mux: a cable pulled, the source moved to AES3
  // and back, the cable plugged in again
  task automatic restart_after_takeover_bit(logic level, real i2s_period, real phase);
    realtime t_stop;
    realtime t_back;
    realtime t_restart;
    realtime settled;
    real limit;
    string label;

    label = $sformatf("i2s at %0.2f ns stopped %s, aes taken and left, i2s restarted %0.3f ns into a dsp_clk cycle",
                      i2s_period, level_name(level), phase);
    bit_fresh(i2s_period, FASTEST_BIT, PLL48_PERIOD);
    u_i2s.park(level);
    wait (i2s_bclk === level);
    t_stop = $realtime;
    u_bit_monitor.step = $sformatf("%s, stopped at %0.3f ns", label, t_stop);
    #(t_stop + 2000.0 - $realtime);
    bit_move(1'b1, 1'b1, label);
    #(t_stop + 4000.0 - $realtime);
    @(posedge dsp_clk);
    t_back = $realtime;
    bit_select <= 1'b0;
    u_bit_monitor.step = $sformatf("%s, i2s selected again at %0.3f ns", label, t_back);
    #(t_stop + 10000.0 - $realtime);
    @(posedge dsp_clk);
    #(phase);
    t_restart = $realtime;
    u_i2s.resume();
    u_bit_monitor.step = $sformatf("%s, i2s restarted at %0.3f ns", label, t_restart);
    limit = SWITCH_CYCLES + STOP_WINDOW * PLL48_PERIOD / i2s_period;
    #((limit + 6.0) * i2s_period);

    if (bit_rises(t_back + FASTEST_BIT * (SWITCH_CYCLES + 2), t_restart) > 0) begin
      bench_error($sformatf("%s: output rises after aes was left and before i2s restarted", label));
    end
    settled = u_bit_monitor.settle_time(t_back, $realtime, mask_of(1'b1), mask_of(1'b0), label);
    check_cycles("bit-clock mux", "i2s restart after a takeover", t_restart, settled, i2s_period, limit,
                 bit_figures);
    if (settled >= 0.0) check_steady(1'b1, 1'b0, settled, $realtime, label);
    check_running(1'b1, mask_of(1'b0), i2s_period, label);
    trial_line(1'b1, label, t_restart, settled, i2s_period);
  endtask

  task automatic case_restart_after_takeover();
    for (int i = 0; i < 6; i++) begin
      restart_after_takeover_dsp(i % 2, PLL44_PERIOD * spread(i + 1));
    end
    for (int i = 0; i < 8; i++) begin
      restart_after_takeover_bit(i % 2, i < 4 ? SLOWEST_BIT : FASTEST_BIT, PLL48_PERIOD * spread(i + 1));
    end
  endtask

  // Reset asserted at a given time before a rising edge of the selected,
  // running clock, then released
  task automatic reset_phase_dsp(bit selected, int index, bit short);
    realtime t_assert;
    realtime t_release;
    realtime t_check;
    realtime settled;
    real period;
    real ahead;
    real hold;
    string label;

    period = pll_period(selected);
    ahead = offset_before(index, period);
    hold = short ? (1.5 + index % 3) * PLL48_PERIOD : 40.0 * PLL48_PERIOD;
    label = $sformatf("%s selected, reset %0.3f ns before its rise for %0.1f ns", pll_name(selected), ahead,
                      hold);
    dsp_fresh();
    if (selected) dsp_move(1'b1, 1'b0, label);
    if (selected) u_pll48.stretch = spread(index) * PLL48_PERIOD;
    else u_pll44.stretch = spread(index) * PLL44_PERIOD;
    #(4.0 * PLL44_PERIOD);
    if (selected) @(posedge pll44_clk);
    else @(posedge pll48_clk);
    #(period - ahead);

    t_assert = $realtime;
    dsp_rst_n = 1'b0;
    dsp_select = 1'b0;
    u_dsp_monitor.step = $sformatf("%s, asserted at %0.3f ns", label, t_assert);
    #(hold);
    t_release = $realtime;
    dsp_rst_n = 1'b1;
    u_dsp_monitor.step = $sformatf("%s, released at %0.3f ns", label, t_release);
    #((STOP_WINDOW + 2 * SWITCH_CYCLES) * PLL48_PERIOD);

    check_quiet(1'b0, t_assert, t_release, period, label);
    t_check = t_assert + RESET_GRACE * period + path_max;
    if (t_check < t_release) t_check = t_release;
    check_no_old(1'b0, selected, t_check, label);
    settled = u_dsp_monitor.settle_time(t_release, $realtime, mask_of(selected), mask_of(1'b0), label);
    check_cycles("dsp clock mux", "reset release to pll48, both running", t_release, settled, PLL48_PERIOD, -1.0,
                 dsp_figures);
    check_running(1'b0, mask_of(1'b0), PLL48_PERIOD, label);
    trial_line(1'b0, label, t_release, settled, PLL48_PERIOD);
  endtask

  task automatic reset_phase_bit(bit selected, real selected_period, int index, bit short);
    realtime t_assert;
    realtime t_release;
    realtime t_check;
    realtime settled;
    real other_period;
    real dsp_period;
    real ahead;
    string label;

    other_period = selected_period > SLOWEST_BIT - 0.01 ? FASTEST_BIT : SLOWEST_BIT;
    dsp_period = pll_period(index % 2);
    ahead = offset_before(index, selected_period);
    label = $sformatf("%s at %0.2f ns selected, %s, reset %0.3f ns before its rise, %s", bit_name(selected),
                      selected_period, index % 2 ? "F44" : "F48", ahead, short ? "short" : "long");
    if (selected) bit_fresh(other_period, selected_period, dsp_period);
    else bit_fresh(selected_period, other_period, dsp_period);
    if (selected) bit_move(1'b1, 1'b0, label);
    if (selected) u_i2s.stretch = spread(index) * other_period;
    else u_aes.stretch = spread(index) * other_period;
    u_dsp.stretch = spread(index + 7) * dsp_period;
    #(2.0 * other_period);
    if (selected) @(posedge aes_bclk);
    else @(posedge i2s_bclk);
    #(selected_period - ahead);

    // Short resets last 2 to 4 dsp_clk cycles and are released on dsp_clk
    t_assert = $realtime;
    bit_rst_n = 1'b0;
    bit_select = 1'b0;
    u_bit_monitor.step = $sformatf("%s, asserted at %0.3f ns", label, t_assert);
    if (short) repeat (2 + index % 3) @(posedge dsp_clk);
    else repeat (30) @(posedge dsp_clk);
    @(posedge dsp_clk);
    t_release = $realtime;
    bit_rst_n <= 1'b1;
    u_bit_monitor.step = $sformatf("%s, released at %0.3f ns", label, t_release);
    #(STOP_WINDOW * dsp_period + (SWITCH_CYCLES + 6) * u_i2s.period());

    check_quiet(1'b1, t_assert, t_release, selected_period, label);
    t_check = t_assert + RESET_GRACE * selected_period + path_max;
    if (t_check < t_release) t_check = t_release;
    check_no_old(1'b1, selected, t_check, label);
    settled = u_bit_monitor.settle_time(t_release, $realtime, mask_of(selected), mask_of(1'b0), label);
    check_cycles("bit-clock mux", "reset release to i2s, both running", t_release, settled, u_i2s.period(), -1.0,
                 bit_figures);
    check_running(1'b1, mask_of(1'b0), u_i2s.period(), label);
    trial_line(1'b1, label, t_release, settled, u_i2s.period());
  endtask

  task automatic case_reset_phase();
    for (int selected = 0; selected < 2; selected++) begin
      for (int index = 0; index < OFFSETS; index++) begin
        reset_phase_dsp(selected, index, 1'b1);
        reset_phase_dsp(selected, index, 1'b0);
      end
    end
    for (int selected = 0; selected < 2; selected++) begin
      for (int index = 0; index < OFFSETS; index++) begin
        reset_phase_bit(selected, SLOWEST_BIT, index, 1'b1);
        reset_phase_bit(selected, SLOWEST_BIT, index, 1'b0);
      end
    end
    for (int index = 0; index < OFFSETS; index++) begin
      reset_phase_bit(1'b0, FASTEST_BIT, index, 1'b1);
    end
  endtask

  // An unselected PLL that is off through a reset and starts much later
  // must leave dsp_clk running from the selected one
  task automatic late_pll_check(realtime t_release, realtime t_start, bit selected, string label);
    realtime settled;
    settled = u_dsp_monitor.settle_time(t_release, $realtime, 0, mask_of(selected), label);
    if (settled > t_start) begin
      bench_error($sformatf("%s: %s reached the output only after %s started at %0.3f ns", label,
                            pll_name(selected), pll_name(~selected), t_start));
    end
    if (settled >= 0.0) check_steady(1'b0, selected, settled, $realtime, label);
    check_running(1'b0, mask_of(selected), pll_period(selected), label);
    trial_line(1'b0, label, t_release, settled, pll_period(selected));
  endtask

  task automatic late_pll_power_up();
    real shift;
    realtime t_release;
    realtime t_start;
    realtime settled;
    string label;

    shift = spread(seed) * PLL48_PERIOD;
    label = $sformatf("power-up with pll44 off, pll44 started at %0.3f ns", 50000.0 + shift);
    u_dsp_monitor.step = label;
    #(10000.0 - $realtime);
    t_release = $realtime;
    dsp_rst_n = 1'b1;
    u_dsp_monitor.step = $sformatf("%s, reset released at %0.3f ns", label, t_release);
    #(2.0 * (STOP_WINDOW + SWITCH_CYCLES) * PLL48_PERIOD);
    settled = u_dsp_monitor.settle_time(t_release, $realtime, 0, mask_of(1'b0), label);
    check_cycles("dsp clock mux", "power-up release to pll48, pll44 off", t_release, settled, PLL48_PERIOD, -1.0,
                 dsp_figures);
    #(50000.0 + shift - $realtime);
    t_start = $realtime;
    u_pll44.resume();
    u_dsp_monitor.step = $sformatf("%s, pll44 started at %0.3f ns", label, t_start);
    #(20000.0);
    late_pll_check(t_release, t_start, 1'b0, label);
  endtask

  // The unselected PLL stops, a reset comes and goes, and the PLL restarts
  // 40 us later at a given phase of the running one. With takeover set, the
  // stopped PLL is the reset's choice and the family moves to the other.
  task automatic late_pll_trial(bit takeover, logic level, bit short, real phase);
    realtime t_assert;
    realtime t_release;
    realtime t_from;
    realtime t_start;
    bit stopped;
    bit selected;
    string label;

    stopped = takeover ? 1'b0 : 1'b1;
    selected = ~stopped;
    label = $sformatf("%s stopped %s across a %s reset%s, restarted %0.3f ns into a %s cycle", pll_name(stopped),
                      level_name(level), short ? "short" : "long", takeover ? ", pll44 taken" : "", phase,
                      pll_name(selected));
    dsp_fresh();
    if (stopped) u_pll44.park(level);
    else u_pll48.park(level);
    wait ((stopped ? pll44_clk : pll48_clk) === level);
    #((1.0 + 7.0 * spread(int'(phase * 100.0))) * PLL44_PERIOD);

    // Clear of the running gate's setup, which the reset_phase case covers
    if (selected) @(negedge pll44_clk);
    else @(negedge pll48_clk);
    #(1.0);
    t_assert = $realtime;
    dsp_rst_n = 1'b0;
    dsp_select = 1'b0;
    u_dsp_monitor.step = $sformatf("%s, asserted at %0.3f ns", label, t_assert);
    #((short ? 1.5 + 2.0 * spread(int'(phase * 10.0)) : 40.0) * PLL48_PERIOD);
    t_release = $realtime;
    dsp_rst_n = 1'b1;
    u_dsp_monitor.step = $sformatf("%s, released at %0.3f ns", label, t_release);
    t_from = t_release;
    if (takeover) begin
      #(200.0);
      t_from = $realtime;
      dsp_move(1'b1, 1'b1, label);
    end
    #(t_release + 40000.0 - $realtime);
    if (stopped) @(posedge pll48_clk);
    else @(posedge pll44_clk);
    #(phase);
    t_start = $realtime;
    if (stopped) u_pll44.resume();
    else u_pll48.resume();
    u_dsp_monitor.step = $sformatf("%s, %s restarted at %0.3f ns", label, pll_name(stopped), t_start);
    #(10000.0);
    check_quiet(1'b0, t_assert, t_release, PLL48_PERIOD, label);
    late_pll_check(t_from, t_start, selected, label);
  endtask

  task automatic case_late_pll();
    for (int i = 0; i < 24; i++) begin
      late_pll_trial(1'b0, i % 2, (i / 2) % 2, PLL48_PERIOD * spread(i + 3));
    end
    for (int i = 0; i < 24; i++) begin
      late_pll_trial(1'b1, i % 2, (i / 2) % 2, PLL44_PERIOD * spread(i + 5));
    end
  endtask

  // scan_mode entered and left 1 us after the resets were asserted, with
  // scan_clk stopped low; the selected clock runs and the reset lands at a
  // given phase of it
  task automatic scan_after_reset_dsp(bit selected, real after_rise);
    realtime t_assert;
    realtime t_enter;
    realtime t_leave;
    realtime t_release;
    realtime settled;
    real period;
    string label;

    period = pll_period(selected);
    label = $sformatf("%s selected, reset %0.3f ns after its rise, scan_mode 1 us later", pll_name(selected),
                      after_rise);
    dsp_fresh();
    if (selected) dsp_move(1'b1, 1'b0, label);
    u_scan.park(1'b0);
    @(posedge pll48_clk);
    if (selected) @(posedge pll44_clk);
    #(after_rise);
    t_assert = $realtime;
    dsp_rst_n = 1'b0;
    dsp_select = 1'b0;
    #(1000.0);
    t_enter = $realtime;
    dsp_scan_mode = 1'b1;
    u_dsp_monitor.step = $sformatf("%s, entered at %0.3f ns", label, t_enter);
    #(100.0);
    u_scan.resume();
    #(2.0 * SCAN_PERIOD);
    dsp_rst_n = 1'b1;
    #(8.0 * SCAN_PERIOD);
    dsp_rst_n = 1'b0;
    u_scan.park(1'b0);
    #(1000.0);
    t_leave = $realtime;
    dsp_scan_mode = 1'b0;
    u_dsp_monitor.step = $sformatf("%s, left at %0.3f ns", label, t_leave);
    #(100.0);
    u_scan.resume();
    #(4.0 * SCAN_PERIOD);
    t_release = $realtime;
    dsp_rst_n = 1'b1;
    #((STOP_WINDOW + 2 * SWITCH_CYCLES) * PLL48_PERIOD);

    check_quiet(1'b0, t_assert, t_enter, period, label);
    if (u_dsp_monitor.rises_only_from(t_enter + path_max, t_leave, 3) > 0) begin
      bench_error($sformatf("%s: functional rises in scan_mode", label));
    end
    if (u_dsp_monitor.rises_only_from(t_leave + path_max, $realtime, 4) > 0) begin
      bench_error($sformatf("%s: scan_clk rises after scan_mode", label));
    end
    settled = u_dsp_monitor.settle_time(t_enter, t_leave, 0, 4, $sformatf("%s, entry", label));
    settled = u_dsp_monitor.settle_time(t_leave, $realtime, 0, mask_of(1'b0), $sformatf("%s, exit", label));
    check_running(1'b0, mask_of(1'b0), PLL48_PERIOD, label);
    trial_line(1'b0, label, t_release, settled, PLL48_PERIOD);
  endtask

  task automatic scan_after_reset_bit(bit selected, real after_rise);
    realtime t_assert;
    realtime t_enter;
    realtime t_leave;
    realtime t_release;
    realtime settled;
    string label;

    label = $sformatf("%s at 2.048 MHz selected, reset %0.3f ns after its rise, scan_mode 1 us later",
                      bit_name(selected), after_rise);
    if (selected) bit_fresh(FASTEST_BIT, SLOWEST_BIT, PLL48_PERIOD);
    else bit_fresh(SLOWEST_BIT, FASTEST_BIT, PLL48_PERIOD);
    if (selected) bit_move(1'b1, 1'b0, label);
    u_scan.park(1'b0);
    if (selected) @(posedge aes_bclk);
    else @(posedge i2s_bclk);
    #(after_rise);
    t_assert = $realtime;
    bit_rst_n = 1'b0;
    bit_select = 1'b0;
    #(1000.0);
    t_enter = $realtime;
    bit_scan_mode = 1'b1;
    u_bit_monitor.step = $sformatf("%s, entered at %0.3f ns", label, t_enter);
    #(100.0);
    u_scan.resume();
    #(2.0 * SCAN_PERIOD);
    @(posedge dsp_clk);
    bit_rst_n <= 1'b1;
    #(8.0 * SCAN_PERIOD);
    bit_rst_n = 1'b0;
    u_scan.park(1'b0);
    #(1000.0);
    t_leave = $realtime;
    bit_scan_mode = 1'b0;
    u_bit_monitor.step = $sformatf("%s, left at %0.3f ns", label, t_leave);
    #(100.0);
    u_scan.resume();
    #(4.0 * SCAN_PERIOD);
    @(posedge dsp_clk);
    t_release = $realtime;
    bit_rst_n <= 1'b1;
    #(STOP_WINDOW * PLL48_PERIOD + (SWITCH_CYCLES + 6) * u_i2s.period());

    check_quiet(1'b1, t_assert, t_enter, SLOWEST_BIT, label);
    if (u_bit_monitor.rises_only_from(t_enter + path_max, t_leave, 3) > 0) begin
      bench_error($sformatf("%s: functional rises in scan_mode", label));
    end
    if (u_bit_monitor.rises_only_from(t_leave + path_max, $realtime, 4) > 0) begin
      bench_error($sformatf("%s: scan_clk rises after scan_mode", label));
    end
    settled = u_bit_monitor.settle_time(t_enter, t_leave, 0, 4, $sformatf("%s, entry", label));
    settled = u_bit_monitor.settle_time(t_leave, $realtime, 0, mask_of(1'b0), $sformatf("%s, exit", label));
    check_running(1'b1, mask_of(1'b0), u_i2s.period(), label);
    trial_line(1'b1, label, t_release, settled, u_i2s.period());
  endtask

  task automatic case_scan_after_reset();
    for (int selected = 0; selected < 2; selected++) begin
      for (int i = 0; i < 8; i++) begin
        scan_after_reset_dsp(selected, i == 0 ? 0.01 : pll_period(selected) * i / 8.0);
      end
    end
    for (int selected = 0; selected < 2; selected++) begin
      for (int i = 0; i < 8; i++) begin
        scan_after_reset_bit(selected, i == 0 ? 0.01 : SLOWEST_BIT * i / 8.0);
      end
    end
  endtask

  // A stopped clock restarted at a given time after the mux has cut its
  // branch, which is when the registers show the other branch active, or
  // 2 us into a reset. These restarts keep the rule and are judged.
  function automatic bit dsp_shows_pll44();
    return dsp_pll44_on === 1'b1 && dsp_pll44_blocked === 1'b0;
  endfunction

  function automatic bit bit_shows_aes();
    return bit_active === 1'b1 && bit_switching === 1'b0;
  endfunction

  task automatic restart_after_cut_dsp(bit in_reset, logic level, real offset);
    realtime t_select;
    realtime t_assert;
    realtime t_release;
    realtime t_restart;
    realtime settled;
    string label;
    int waited;

    label = $sformatf("pll48 stopped %s, restarted %0.1f ns after %s", level_name(level), offset,
                      in_reset ? "2 us of reset" : "pll44 shows active");
    dsp_fresh();
    u_pll48.park(level);
    wait (pll48_clk === level);
    #(PLL48_PERIOD);
    u_dsp_monitor.step = label;
    if (!in_reset) begin
      t_select = $realtime;
      dsp_select = 1'b1;
      waited = 0;
      while (!dsp_shows_pll44() && waited < 20000) begin
        #(0.1);
        waited++;
      end
      if (!dsp_shows_pll44()) bench_error($sformatf("%s: pll44 never showed active", label));
      #(offset);
      t_restart = $realtime;
      u_pll48.resume();
      u_dsp_monitor.step = $sformatf("%s, restarted at %0.3f ns", label, t_restart);
      #(20.0 * PLL44_PERIOD);
      settled = u_dsp_monitor.settle_time(t_select, $realtime, mask_of(1'b0), mask_of(1'b1), label);
      check_cycles("dsp clock mux", "pll48 to pll44, old stopped", t_select, settled, PLL44_PERIOD,
                   STOP_WINDOW + SWITCH_CYCLES, dsp_figures);
      if (settled >= 0.0) check_steady(1'b0, 1'b1, settled, $realtime, label);
      trial_line(1'b0, label, t_select, settled, PLL44_PERIOD);
      dsp_move(1'b0, 1'b0, $sformatf("%s, back to pll48", label));
      check_running(1'b0, mask_of(1'b0), PLL48_PERIOD, label);
    end else begin
      t_assert = $realtime;
      dsp_rst_n = 1'b0;
      dsp_select = 1'b0;
      #(2000.0 + offset);
      t_restart = $realtime;
      u_pll48.resume();
      u_dsp_monitor.step = $sformatf("%s, restarted at %0.3f ns", label, t_restart);
      #(500.0);
      t_release = $realtime;
      dsp_rst_n = 1'b1;
      #(2.0 * (STOP_WINDOW + SWITCH_CYCLES) * PLL48_PERIOD);
      check_quiet(1'b0, t_assert, t_release, PLL48_PERIOD, label);
      settled = u_dsp_monitor.settle_time(t_release, $realtime, 0, mask_of(1'b0), label);
      check_cycles("dsp clock mux", "reset release to pll48, pll48 restarted in reset", t_release, settled,
                   PLL48_PERIOD, -1.0, dsp_figures);
      if (settled >= 0.0) check_steady(1'b0, 1'b0, settled, $realtime, label);
      check_running(1'b0, mask_of(1'b0), PLL48_PERIOD, label);
      trial_line(1'b0, label, t_release, settled, PLL48_PERIOD);
    end
  endtask

  task automatic restart_after_cut_bit(bit in_reset, logic level, real offset);
    realtime t_select;
    realtime t_assert;
    realtime t_release;
    realtime t_restart;
    realtime settled;
    string label;
    int waited;

    label = $sformatf("i2s at 2.048 MHz stopped %s, restarted %0.1f ns after %s", level_name(level), offset,
                      in_reset ? "2 us of reset" : "aes shows active");
    bit_fresh(SLOWEST_BIT, FASTEST_BIT, PLL48_PERIOD);
    u_i2s.park(level);
    wait (i2s_bclk === level);
    #(SLOWEST_BIT);
    u_bit_monitor.step = label;
    if (!in_reset) begin
      @(posedge dsp_clk);
      t_select = $realtime;
      bit_select <= 1'b1;
      #(1.0);
      waited = 0;
      while (!bit_shows_aes() && waited < 50000) begin
        #(0.1);
        waited++;
      end
      if (!bit_shows_aes()) bench_error($sformatf("%s: aes never showed active", label));
      #(offset);
      t_restart = $realtime;
      u_i2s.resume();
      u_bit_monitor.step = $sformatf("%s, restarted at %0.3f ns", label, t_restart);
      #(4.0 * SLOWEST_BIT);
      settled = u_bit_monitor.settle_time(t_select, $realtime, mask_of(1'b0), mask_of(1'b1), label);
      check_cycles("bit-clock mux", "i2s to aes, old stopped", t_select, settled, FASTEST_BIT,
                   SWITCH_CYCLES + STOP_WINDOW * PLL48_PERIOD / FASTEST_BIT, bit_figures);
      if (settled >= 0.0) check_steady(1'b1, 1'b1, settled, $realtime, label);
      trial_line(1'b1, label, t_select, settled, FASTEST_BIT);
      bit_move(1'b0, 1'b0, $sformatf("%s, back to i2s", label));
      check_running(1'b1, mask_of(1'b0), SLOWEST_BIT, label);
    end else begin
      t_assert = $realtime;
      bit_rst_n = 1'b0;
      bit_select = 1'b0;
      #(2000.0 + offset);
      t_restart = $realtime;
      u_i2s.resume();
      u_bit_monitor.step = $sformatf("%s, restarted at %0.3f ns", label, t_restart);
      #(2.0 * SLOWEST_BIT);
      @(posedge dsp_clk);
      t_release = $realtime;
      bit_rst_n <= 1'b1;
      #(STOP_WINDOW * PLL48_PERIOD + (SWITCH_CYCLES + 6) * SLOWEST_BIT);
      check_quiet(1'b1, t_assert, t_release, SLOWEST_BIT, label);
      settled = u_bit_monitor.settle_time(t_release, $realtime, 0, mask_of(1'b0), label);
      check_cycles("bit-clock mux", "reset release to i2s, i2s restarted in reset", t_release, settled,
                   SLOWEST_BIT, -1.0, bit_figures);
      if (settled >= 0.0) check_steady(1'b1, 1'b0, settled, $realtime, label);
      check_running(1'b1, mask_of(1'b0), SLOWEST_BIT, label);
      trial_line(1'b1, label, t_release, settled, SLOWEST_BIT);
    end
  endtask

  task automatic case_restart_after_cut();
    for (int level = 0; level < 2; level++) begin
      for (int step = 0; step <= 40; step++) restart_after_cut_dsp(1'b0, level, 0.5 * step);
      for (int step = 0; step <= 13; step++) restart_after_cut_dsp(1'b1, level, 1.0 * step);
    end
    for (int level = 0; level < 2; level++) begin
      for (int step = 0; step <= 40; step++) restart_after_cut_bit(1'b0, level, 12.5 * step);
      for (int step = 0; step <= 13; step++) restart_after_cut_bit(1'b1, level, 37.0 * step);
    end
  endtask

  // A stopped clock that restarts close to the end of the 64-cycle window.
  // The pulses are reported, not judged.
  task automatic restart_probe_dsp(real offset, output real high, output real low, output int noted);
    realtime t_stop;
    dsp_fresh();
    u_pll48.park(1'b0);
    wait (pll48_clk === 1'b0);
    #(PLL48_PERIOD);
    @(posedge pll44_clk);
    #(3.0);
    u_pll48.resume();
    #(8.25 * PLL48_PERIOD);
    u_pll48.park(1'b0);
    wait (pll48_clk === 1'b0);
    t_stop = $realtime;
    u_dsp_monitor.open_window();
    u_dsp_monitor.noted = 0;
    u_dsp_monitor.step = $sformatf("pll48 stopped low at %0.3f ns, restarted %0.1f ns later", t_stop, offset);
    #(100.0);
    dsp_select = 1'b1;
    #(t_stop + offset - $realtime);
    u_pll48.resume();
    #((STOP_WINDOW + SWITCH_CYCLES + 6) * PLL44_PERIOD);
    high = u_dsp_monitor.window_high;
    low = u_dsp_monitor.window_low;
    noted = u_dsp_monitor.noted;
  endtask

  task automatic restart_probe_bit(real offset, output real high, output real low, output int noted);
    realtime t_stop;
    bit_fresh(SLOWEST_BIT, FASTEST_BIT, PLL48_PERIOD);
    u_i2s.park(1'b0);
    wait (i2s_bclk === 1'b0);
    #(SLOWEST_BIT);
    @(posedge dsp_clk);
    #(3.0);
    u_i2s.resume();
    #(4.25 * SLOWEST_BIT);
    u_i2s.park(1'b0);
    wait (i2s_bclk === 1'b0);
    t_stop = $realtime;
    u_bit_monitor.open_window();
    u_bit_monitor.noted = 0;
    u_bit_monitor.step = $sformatf("i2s stopped low at %0.3f ns, restarted %0.1f ns later", t_stop, offset);
    #(100.0);
    @(posedge dsp_clk);
    bit_select <= 1'b1;
    #(t_stop + offset - $realtime);
    u_i2s.resume();
    #(STOP_WINDOW * PLL48_PERIOD + (SWITCH_CYCLES + 6) * SLOWEST_BIT);
    high = u_bit_monitor.window_high;
    low = u_bit_monitor.window_low;
    noted = u_bit_monitor.noted;
  endtask

  int probe_notes = 0;

  task automatic case_restart_probe();
    real high;
    real low;
    real worst;
    real worst_at;
    real first;
    real last;
    real offset;
    int noted;
    u_dsp_monitor.report_only = 1'b1;
    u_bit_monitor.report_only = 1'b1;

    for (int side = 0; side < 2; side++) begin
      worst = 1.0e9;
      worst_at = 0.0;
      first = -1.0;
      last = -1.0;
      $display("  %s: restart offset (ns after the last fall), narrowest high and low (ns), notes",
               side ? "bit-clock mux, i2s at 2.048 MHz stops, aes selected 0.1 us later" :
                      "dsp clock mux, pll48 stops, pll44 selected 0.1 us later");
      for (int step = 0; step <= 300; step++) begin
        offset = (side ? 650.0 : 750.0) + step;
        if (side) restart_probe_bit(offset, high, low, noted);
        else restart_probe_dsp(offset, high, low, noted);
        probe_notes += noted;
        if (high < pulse_limit - 0.0005 || low < pulse_limit - 0.0005 || noted > 0) begin
          $display("    %7.1f %9.3f %9.3f %4d", offset, high, low, noted);
          if (first < 0.0) first = offset;
          last = offset;
        end
        if (high < worst) begin
          worst = high;
          worst_at = offset;
        end
        if (low < worst) begin
          worst = low;
          worst_at = offset;
        end
        case_trials++;
      end
      if (first < 0.0) begin
        $display("  %s: no pulse under %0.3f ns; narrowest %0.3f ns at offset %0.1f ns",
                 side ? "bit-clock mux" : "dsp clock mux", pulse_limit, worst, worst_at);
      end else begin
        $display("  %s: pulses under %0.3f ns for restarts %0.1f to %0.1f ns after the stop; narrowest %0.3f ns at %0.1f ns",
                 side ? "bit-clock mux" : "dsp clock mux", pulse_limit, first, last, worst, worst_at);
      end
    end

    // Restarted after the output has moved
    restart_probe_dsp(2000.0, high, low, noted);
    probe_notes += noted;
    $display("  dsp clock mux, restart 2 us after the stop: narrowest %0.3f / %0.3f ns, %0d notes", high, low, noted);
    restart_probe_bit(3000.0, high, low, noted);
    probe_notes += noted;
    $display("  bit-clock mux, restart 3 us after the stop: narrowest %0.3f / %0.3f ns, %0d notes", high, low, noted);
  endtask

  // Phases of each mux output with one source running steadily. The
  // switching runs are held to these on netlists whose rise and fall delays
  // differ, where a steady clock already leaves the mux with unequal phases.
  localparam int STEADY_CYCLES = 200;

  task automatic steady_window(bit bit_side, int which, string source, real period);
    realtime from;
    int first_pulse;
    int measured;
    int sent;
    int passed;
    real high;
    real low;
    string mux;

    mux = bit_side ? "bit-clock mux" : "dsp clock mux";
    if (bit_side) begin
      u_bit_monitor.step = $sformatf("steady %s", source);
      u_bit_monitor.open_window();
      first_pulse = u_bit_monitor.pulses;
    end else begin
      u_dsp_monitor.step = $sformatf("steady %s", source);
      u_dsp_monitor.open_window();
      first_pulse = u_dsp_monitor.pulses;
    end
    from = $realtime;
    #(STEADY_CYCLES * period);

    if (bit_side) begin
      measured = u_bit_monitor.pulses - first_pulse;
      high = u_bit_monitor.window_high;
      low = u_bit_monitor.window_low;
      sent = u_bit_monitor.source_rises(which, from, $realtime - path_max);
      passed = u_bit_monitor.rises_from(from + path_min, $realtime, 1 << which);
    end else begin
      measured = u_dsp_monitor.pulses - first_pulse;
      high = u_dsp_monitor.window_high;
      low = u_dsp_monitor.window_low;
      sent = u_dsp_monitor.source_rises(which, from, $realtime - path_max);
      passed = u_dsp_monitor.rises_from(from + path_min, $realtime, 1 << which);
    end
    if (measured < 2 * STEADY_CYCLES - 2 || passed < sent) begin
      bench_error($sformatf("%s, steady %s: %0d pulses, %0d of %0d rising edges at the output", mux, source,
                            measured, passed, sent));
    end
    $display("  %s steady %s: high %0.3f ns, low %0.3f ns, %0d pulses", mux, source, high, low, measured);
    case_trials++;
  endtask

  // scan_mode entered and left 1 us into a reset with scan_clk low, as the
  // specification asks, and the reset released in between
  task automatic steady_scan(bit bit_side);
    if (bit_side) bit_rst_n = 1'b0;
    else dsp_rst_n = 1'b0;
    #(1000.0);
    @(negedge scan_clk);
    #(5.0);
    if (bit_side) bit_scan_mode = 1'b1;
    else dsp_scan_mode = 1'b1;
    #(2.0 * SCAN_PERIOD);
    if (bit_side) begin
      @(posedge dsp_clk);
      bit_rst_n <= 1'b1;
    end else begin
      dsp_rst_n = 1'b1;
    end
    #(10.0 * SCAN_PERIOD);
    steady_window(bit_side, 2, "scan_clk", SCAN_PERIOD);

    if (bit_side) bit_rst_n = 1'b0;
    else dsp_rst_n = 1'b0;
    #(1000.0);
    @(negedge scan_clk);
    #(5.0);
    if (bit_side) bit_scan_mode = 1'b0;
    else dsp_scan_mode = 1'b0;
    #(3.0 * PLL44_PERIOD);
    if (bit_side) begin
      @(posedge dsp_clk);
      bit_rst_n <= 1'b1;
    end else begin
      dsp_rst_n = 1'b1;
    end
  endtask

  task automatic case_steady();
    if (hold_first_reset) #(FIRST_RESET);

    // dsp clock mux
    dsp_fresh();
    steady_window(1'b0, 0, "pll48_clk", PLL48_PERIOD);
    dsp_move(1'b1, 1'b0, "steady pll44_clk");
    #(10.0 * PLL44_PERIOD);
    steady_window(1'b0, 1, "pll44_clk", PLL44_PERIOD);
    steady_scan(1'b0);

    // Bit-clock mux, both bit clocks at 12.288 MHz
    bit_fresh(FASTEST_BIT, FASTEST_BIT, PLL48_PERIOD);
    steady_window(1'b1, 0, "i2s_bclk", FASTEST_BIT);
    bit_move(1'b1, 1'b0, "steady aes_bclk");
    #(10.0 * FASTEST_BIT);
    steady_window(1'b1, 1, "aes_bclk", FASTEST_BIT);
    steady_scan(1'b1);
  endtask

  // Falls of each source since power-up
  bit pll48_fallen = 1'b0;
  bit pll44_fallen = 1'b0;
  bit i2s_fallen = 1'b0;
  bit aes_fallen = 1'b0;

  always @(negedge pll48_clk) if ($realtime > 0.0) pll48_fallen = 1'b1;
  always @(negedge pll44_clk) if ($realtime > 0.0) pll44_fallen = 1'b1;
  always @(negedge i2s_bclk) if ($realtime > 0.0) i2s_fallen = 1'b1;
  always @(negedge aes_bclk) if ($realtime > 0.0) aes_fallen = 1'b1;

  // A gate's enable is unknown from power-up until its clock has fallen in
  // reset, so a monitor is armed only after every running source has fallen
  // once, or after 2 us for a source that is off
  initial begin
    #(200.0);
    for (int i = 0; i < 180 && !(pll48_fallen && pll44_fallen); i++) #(10.0);
    if (case_name != "") u_dsp_monitor.armed = 1'b1;
  end

  initial begin
    #(200.0);
    for (int i = 0; i < 180 && !(i2s_fallen && aes_fallen); i++) #(10.0);
    if (case_name != "") u_bit_monitor.armed = 1'b1;
  end

  task automatic run_case();
    case (case_name)
      "late_source": case_late_source();
      "restart_after_takeover": case_restart_after_takeover();
      "reset_phase": case_reset_phase();
      "power_up": late_pll_power_up();
      "late_pll": case_late_pll();
      "scan_after_reset": case_scan_after_reset();
      "restart_after_cut": case_restart_after_cut();
      "restart_probe": case_restart_probe();
      "steady": case_steady();
      default: bench_error($sformatf("no case named %s", case_name));
    endcase
    u_dsp_monitor.armed = 1'b0;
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

  function automatic void case_summary(string mux, figure_table figures, int violations, int pulses, real high[5],
                                       real low[5]);
    real narrowest_high;
    real narrowest_low;
    narrowest_high = 1.0e9;
    narrowest_low = 1.0e9;
    for (int i = 0; i < 5; i++) begin
      if (high[i] < narrowest_high) narrowest_high = high[i];
      if (low[i] < narrowest_low) narrowest_low = low[i];
    end
    $display("");
    $display("%s: %0d pulses measured", mux, pulses);
    if (figures.labels.size() > 0) begin
      $display("  Completion in cycles of the new clock (slack against the limit)");
      figures.print();
    end
    if (pulses > 0) begin
      $display("  %s narrowest high %0.3f ns, narrowest low %0.3f ns, %0d violations", mux, narrowest_high,
               narrowest_low, violations);
    end
  endfunction

  initial begin
    #(0.5);
    dsp_rst_n = 1'b0;
    bit_rst_n = 1'b0;
  end

  initial begin
    void'($value$plusargs("case=%s", case_name));
    if (case_name == "power_up") u_pll44.park(1'b0);
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("switches=%d", switches));
    void'($value$plusargs("pulse_limit=%f", pulse_limit));
    void'($value$plusargs("path_min=%f", path_min));
    void'($value$plusargs("path_max=%f", path_max));
    scan_in_reset = $test$plusargs("scan_in_reset");
    hold_first_reset = $test$plusargs("hold_first_reset");
    u_dsp_monitor.seed = seed;
    u_dsp_monitor.pulse_limit = pulse_limit;
    u_dsp_monitor.path_min = path_min;
    u_dsp_monitor.path_max = path_max;
    u_bit_monitor.seed = seed;
    u_bit_monitor.pulse_limit = pulse_limit;
    u_bit_monitor.path_min = path_min;
    u_bit_monitor.path_max = path_max;

    // Windows of each mux, where they differ from the common one
    if ($value$plusargs("dsp_path_min=%f", mux_path_min)) u_dsp_monitor.path_min = mux_path_min;
    if ($value$plusargs("dsp_path_max=%f", mux_path_max)) u_dsp_monitor.path_max = mux_path_max;
    if ($value$plusargs("bit_path_min=%f", mux_path_min)) u_bit_monitor.path_min = mux_path_min;
    if ($value$plusargs("bit_path_max=%f", mux_path_max)) u_bit_monitor.path_max = mux_path_max;

    if (case_name != "") begin
      $display("Clock mux switching: case %s, pulse limit %0.3f ns, path %0.3f to %0.3f ns", case_name, pulse_limit,
               path_min, path_max);
      run_case();
      case_summary("dsp clock mux", dsp_figures, u_dsp_monitor.violations, u_dsp_monitor.pulses,
                   u_dsp_monitor.narrowest_high, u_dsp_monitor.narrowest_low);
      case_summary("bit-clock mux", bit_figures, u_bit_monitor.violations, u_bit_monitor.pulses,
                   u_bit_monitor.narrowest_high, u_bit_monitor.narrowest_low);
      $display("");
      if (case_name == "restart_probe") begin
        $display("BENCH PROBE DONE %s: %0d trials, %0d notes (reported, not judged), %0d bench errors", case_name,
                 case_trials, probe_notes, bench_errors);
      end else if (bench_errors + u_dsp_monitor.violations + u_bit_monitor.violations == 0) begin
        $display("BENCH PASS case %s: %0d trials", case_name, case_trials);
      end else begin
        $error("BENCH FAIL case %s: %0d trials, %0d limit or check failures, %0d pulse or edge violations", case_name,
               case_trials, bench_errors, u_dsp_monitor.violations + u_bit_monitor.violations);
      end
      $finish;
    end

    $display("Clock mux switching: seed %0d, %0d timed switches a mux, pulse limit %0.3f ns, path %0.3f to %0.3f ns",
             seed, switches, pulse_limit, path_min, path_max);
    if (u_dsp_monitor.path_min != path_min || u_dsp_monitor.path_max != path_max ||
        u_bit_monitor.path_min != path_min || u_bit_monitor.path_max != path_max) begin
      $display("Paths by mux: dsp clock mux %0.3f to %0.3f ns, bit-clock mux %0.3f to %0.3f ns",
               u_dsp_monitor.path_min, u_dsp_monitor.path_max, u_bit_monitor.path_min, u_bit_monitor.path_max);
    end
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
