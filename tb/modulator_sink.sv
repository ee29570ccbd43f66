// Modulator model of the ASRC testbench: takes channel-samples and checks the port rules
`timescale 1ns/1ps
interface modulator_sink_if (
  input logic        pll48_clk,
  input logic        pll44_clk,
  input logic [23:0] mod_sample,
  input logic [2:0]  mod_channel,
  input logic        mod_valid
);
  import asrc_tb_pkg::*;

  localparam int MAX_FRAMES = 16384;

  // settings, written by the test
  int family = F48;
  bit checking = 0;
  bit order_check = 1;
  bit silent_expected = 0;
  bit zero_expected = 0;

  // ready pattern: 0 always, 1 random at ready_percent, 2 stalls, 3 held low
  int ready_mode = 0;
  int ready_percent = 50;
  int stall_min = 1;
  int stall_max = 20;
  int run_min = 1;
  int run_max = 20;

  // results
  logic signed [23:0] frames [MAX_FRAMES][CHANNELS];
  longint frame_cycle [MAX_FRAMES];
  int frame_count = 0;
  longint cycles = 0;
  longint transfers = 0;
  longint longest_stall = 0;
  int violations = 0;
  string first_violation;

  logic signed [23:0] partial [CHANNELS];
  longint partial_cycle;
  bit partial_good = 0;
  int expect_channel = -1;
  bit last_valid = 0;
  bit last_ready = 0;
  logic [23:0] last_sample;
  logic [2:0] last_channel;
  int pattern_left = 0;
  bit pattern_ready = 1;
  longint stall_length = 0;

  logic mod_ready = 0;

  function automatic void violation(string message);
    violations++;
    if (violations == 1)
      first_violation = $sformatf("%0.1f ns: %s", $realtime, message);
  endfunction

  function automatic bit next_ready();
    case (ready_mode)
      0: return 1;
      1: return $urandom_range(99) < ready_percent;
      2: begin
        if (pattern_left == 0) begin
          pattern_ready = !pattern_ready;
          pattern_left = pattern_ready ? $urandom_range(run_max, run_min)
                                       : $urandom_range(stall_max, stall_min);
        end
        pattern_left--;
        return pattern_ready;
      end
      default: return 0;
    endcase
  endfunction

  function automatic void take(logic [23:0] sample, logic [2:0] channel);
    transfers++;
    if (zero_expected && sample != 0)
      violation($sformatf("channel %0d carries %06h while the output must be muted", channel, sample));
    if (expect_channel >= 0 && int'(channel) != expect_channel) begin
      if (order_check)
        violation($sformatf("channel %0d follows channel %0d", channel, (expect_channel + 7) % 8));
      partial_good = 0;
    end
    if (channel == 0) begin
      partial_good = 1;
      partial_cycle = cycles;
    end
    partial[channel] = sample;
    if (channel == 7 && partial_good && frame_count < MAX_FRAMES) begin
      for (int c = 0; c < CHANNELS; c++)
        frames[frame_count][c] = partial[c];
      frame_cycle[frame_count] = partial_cycle;
      frame_count++;
    end
    expect_channel = (channel + 1) % 8;
  endfunction

  // The port is sampled on the falling edge of the PLL that feeds dsp_clk:
  // what is seen here is what the block shows at the next rising edge.
  function automatic void step();
    bit ready;
    cycles++;
    if (checking && last_valid && !last_ready)
      if (!mod_valid || mod_sample != last_sample || mod_channel != last_channel)
        violation("mod_sample, mod_channel or mod_valid moved while stalled");
    if (checking && last_valid && last_ready && mod_valid)
      violation("mod_valid is high in the cycle after a transfer");
    if (checking && silent_expected && mod_valid)
      violation("mod_valid is high while the port must be silent");
    ready = next_ready();
    mod_ready = ready;
    if (mod_valid && !ready)
      stall_length++;
    else
      stall_length = 0;
    if (stall_length > longest_stall)
      longest_stall = stall_length;
    if (checking && mod_valid && ready)
      take(mod_sample, mod_channel);
    last_valid = mod_valid;
    last_ready = ready;
    last_sample = mod_sample;
    last_channel = mod_channel;
  endfunction

  always @(negedge pll48_clk)
    if (family == F48)
      step();

  always @(negedge pll44_clk)
    if (family == F44)
      step();

endinterface
