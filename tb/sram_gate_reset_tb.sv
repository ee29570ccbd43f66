// SRAM port clock gates of the routed netlist under dsp_rst_n at every phase of a dsp_clk period
`timescale 1ns/1ps
`default_nettype none

module sram_gate_reset_tb;

  localparam int PORTS = 18;
  localparam int COEF_PORTS = 8;
  localparam int MAX_SLOTS = 54;

  // ports in the order coef_ram[0..3] RW and R, hb_ram RW and R, hist_ram[0..3] RW and R
  localparam string PORT_NAME[PORTS] = '{
    "coef_ram[0].rw", "coef_ram[0].r", "coef_ram[1].rw", "coef_ram[1].r",
    "coef_ram[2].rw", "coef_ram[2].r", "coef_ram[3].rw", "coef_ram[3].r",
    "hb_ram.rw", "hb_ram.r",
    "hist_ram[0].rw", "hist_ram[0].r", "hist_ram[1].rw", "hist_ram[1].r",
    "hist_ram[2].rw", "hist_ram[2].r", "hist_ram[3].rw", "hist_ram[3].r"
  };

  // settings
  real pll48_period = 12.056;
  real pll44_period = 13.122;
  real step = 0.05;
  int steps = 242;
  int hold_cycles = 16;
  real limit_512 = 0.978;
  real limit_256 = 0.8955;
  string corner = "unnamed";
  string slot_list = "16,53";
  int slots[$];

  // clocks and ports
  logic pll48_clk = 1'b0;
  logic pll44_clk = 1'b0;
  logic hclk = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic in_rst_n = 1'b0;
  logic hresetn = 1'b0;
  bit clocks_on = 1'b0;

  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  wire irq;
  wire mod_valid;
  wire [23:0] mod_sample;
  wire [2:0] mod_channel;
  wire [7:0] scan_out;

  initial begin
    wait (clocks_on);
    forever #(pll48_period / 2.0) pll48_clk = ~pll48_clk;
  end

  initial begin
    wait (clocks_on);
    #1.7;
    forever #(pll44_period / 2.0) pll44_clk = ~pll44_clk;
  end

  always #10.0 hclk = ~hclk;

  asrc dut (
    .pll48_clk(pll48_clk), .pll44_clk(pll44_clk), .scan_clk(1'b0), .dsp_rst_n(dsp_rst_n),
    .scan_mode(1'b0), .scan_en(1'b0), .scan_in(8'h00), .scan_out(scan_out),
    .i2s_bclk(1'b0), .i2s_lrclk(1'b0), .i2s_sd(4'h0), .aes_bclk(1'b0), .aes_lrclk(1'b0), .aes_sd(4'h0),
    .in_rst_n(in_rst_n),
    .hclk(hclk), .hresetn(hresetn), .hsel(1'b0), .haddr(14'h0), .htrans(2'b00), .hwrite(1'b0),
    .hsize(3'b010), .hready(1'b1), .hwdata(32'h0), .hrdata(hrdata), .hreadyout(hreadyout),
    .hresp(hresp), .irq(irq),
    .mod_sample(mod_sample), .mod_channel(mod_channel), .mod_valid(mod_valid), .mod_ready(1'b1)
  );

  // Probes into the routed netlist. The gates and macros keep their RTL
  // names, and the frame timer's register outputs keep theirs as nets.
  wire [5:0] slot_cycle = {
    dut.\u_dsp_core.u_ratio_loop.slot_cycle[5] , dut.\u_dsp_core.u_ratio_loop.slot_cycle[4] ,
    dut.\u_dsp_core.u_ratio_loop.slot_cycle[3] , dut.\u_dsp_core.u_ratio_loop.slot_cycle[2] ,
    dut.\u_dsp_core.u_ratio_loop.slot_cycle[1] , dut.\u_dsp_core.u_ratio_loop.slot_cycle[0] };

  wire [PORTS-1:0] enable;
  wire [PORTS-1:0] gate_clock;
  wire [PORTS-1:0] notifier;
  wire [PORTS-1:0] pin;

  assign enable[0] = dut.\u_dsp_core.u_polyphase.g_coef_ram[0].u_coef_ram.u_rw_gate.u_cell .GATE;
  assign enable[1] = dut.\u_dsp_core.u_polyphase.g_coef_ram[0].u_coef_ram.u_r_gate.u_cell .GATE;
  assign enable[2] = dut.\u_dsp_core.u_polyphase.g_coef_ram[1].u_coef_ram.u_rw_gate.u_cell .GATE;
  assign enable[3] = dut.\u_dsp_core.u_polyphase.g_coef_ram[1].u_coef_ram.u_r_gate.u_cell .GATE;
  assign enable[4] = dut.\u_dsp_core.u_polyphase.g_coef_ram[2].u_coef_ram.u_rw_gate.u_cell .GATE;
  assign enable[5] = dut.\u_dsp_core.u_polyphase.g_coef_ram[2].u_coef_ram.u_r_gate.u_cell .GATE;
  assign enable[6] = dut.\u_dsp_core.u_polyphase.g_coef_ram[3].u_coef_ram.u_rw_gate.u_cell .GATE;
  assign enable[7] = dut.\u_dsp_core.u_polyphase.g_coef_ram[3].u_coef_ram.u_r_gate.u_cell .GATE;
  assign enable[8] = dut.\u_dsp_core.u_halfband.u_hb_ram.u_rw_gate.u_cell .GATE;
  assign enable[9] = dut.\u_dsp_core.u_halfband.u_hb_ram.u_r_gate.u_cell .GATE;
  assign enable[10] = dut.\u_dsp_core.g_hist_ram[0].u_hist_ram.u_rw_gate.u_cell .GATE;
  assign enable[11] = dut.\u_dsp_core.g_hist_ram[0].u_hist_ram.u_r_gate.u_cell .GATE;
  assign enable[12] = dut.\u_dsp_core.g_hist_ram[1].u_hist_ram.u_rw_gate.u_cell .GATE;
  assign enable[13] = dut.\u_dsp_core.g_hist_ram[1].u_hist_ram.u_r_gate.u_cell .GATE;
  assign enable[14] = dut.\u_dsp_core.g_hist_ram[2].u_hist_ram.u_rw_gate.u_cell .GATE;
  assign enable[15] = dut.\u_dsp_core.g_hist_ram[2].u_hist_ram.u_r_gate.u_cell .GATE;
  assign enable[16] = dut.\u_dsp_core.g_hist_ram[3].u_hist_ram.u_rw_gate.u_cell .GATE;
  assign enable[17] = dut.\u_dsp_core.g_hist_ram[3].u_hist_ram.u_r_gate.u_cell .GATE;

  assign gate_clock[0] = dut.\u_dsp_core.u_polyphase.g_coef_ram[0].u_coef_ram.u_rw_gate.u_cell .CLK;
  assign gate_clock[1] = dut.\u_dsp_core.u_polyphase.g_coef_ram[0].u_coef_ram.u_r_gate.u_cell .CLK;
  assign gate_clock[2] = dut.\u_dsp_core.u_polyphase.g_coef_ram[1].u_coef_ram.u_rw_gate.u_cell .CLK;
  assign gate_clock[3] = dut.\u_dsp_core.u_polyphase.g_coef_ram[1].u_coef_ram.u_r_gate.u_cell .CLK;
  assign gate_clock[4] = dut.\u_dsp_core.u_polyphase.g_coef_ram[2].u_coef_ram.u_rw_gate.u_cell .CLK;
  assign gate_clock[5] = dut.\u_dsp_core.u_polyphase.g_coef_ram[2].u_coef_ram.u_r_gate.u_cell .CLK;
  assign gate_clock[6] = dut.\u_dsp_core.u_polyphase.g_coef_ram[3].u_coef_ram.u_rw_gate.u_cell .CLK;
  assign gate_clock[7] = dut.\u_dsp_core.u_polyphase.g_coef_ram[3].u_coef_ram.u_r_gate.u_cell .CLK;
  assign gate_clock[8] = dut.\u_dsp_core.u_halfband.u_hb_ram.u_rw_gate.u_cell .CLK;
  assign gate_clock[9] = dut.\u_dsp_core.u_halfband.u_hb_ram.u_r_gate.u_cell .CLK;
  assign gate_clock[10] = dut.\u_dsp_core.g_hist_ram[0].u_hist_ram.u_rw_gate.u_cell .CLK;
  assign gate_clock[11] = dut.\u_dsp_core.g_hist_ram[0].u_hist_ram.u_r_gate.u_cell .CLK;
  assign gate_clock[12] = dut.\u_dsp_core.g_hist_ram[1].u_hist_ram.u_rw_gate.u_cell .CLK;
  assign gate_clock[13] = dut.\u_dsp_core.g_hist_ram[1].u_hist_ram.u_r_gate.u_cell .CLK;
  assign gate_clock[14] = dut.\u_dsp_core.g_hist_ram[2].u_hist_ram.u_rw_gate.u_cell .CLK;
  assign gate_clock[15] = dut.\u_dsp_core.g_hist_ram[2].u_hist_ram.u_r_gate.u_cell .CLK;
  assign gate_clock[16] = dut.\u_dsp_core.g_hist_ram[3].u_hist_ram.u_rw_gate.u_cell .CLK;
  assign gate_clock[17] = dut.\u_dsp_core.g_hist_ram[3].u_hist_ram.u_r_gate.u_cell .CLK;

  // The kit's gate model toggles its notifier on every timing check it fails
  assign notifier[0] = dut.\u_dsp_core.u_polyphase.g_coef_ram[0].u_coef_ram.u_rw_gate.u_cell .notifier;
  assign notifier[1] = dut.\u_dsp_core.u_polyphase.g_coef_ram[0].u_coef_ram.u_r_gate.u_cell .notifier;
  assign notifier[2] = dut.\u_dsp_core.u_polyphase.g_coef_ram[1].u_coef_ram.u_rw_gate.u_cell .notifier;
  assign notifier[3] = dut.\u_dsp_core.u_polyphase.g_coef_ram[1].u_coef_ram.u_r_gate.u_cell .notifier;
  assign notifier[4] = dut.\u_dsp_core.u_polyphase.g_coef_ram[2].u_coef_ram.u_rw_gate.u_cell .notifier;
  assign notifier[5] = dut.\u_dsp_core.u_polyphase.g_coef_ram[2].u_coef_ram.u_r_gate.u_cell .notifier;
  assign notifier[6] = dut.\u_dsp_core.u_polyphase.g_coef_ram[3].u_coef_ram.u_rw_gate.u_cell .notifier;
  assign notifier[7] = dut.\u_dsp_core.u_polyphase.g_coef_ram[3].u_coef_ram.u_r_gate.u_cell .notifier;
  assign notifier[8] = dut.\u_dsp_core.u_halfband.u_hb_ram.u_rw_gate.u_cell .notifier;
  assign notifier[9] = dut.\u_dsp_core.u_halfband.u_hb_ram.u_r_gate.u_cell .notifier;
  assign notifier[10] = dut.\u_dsp_core.g_hist_ram[0].u_hist_ram.u_rw_gate.u_cell .notifier;
  assign notifier[11] = dut.\u_dsp_core.g_hist_ram[0].u_hist_ram.u_r_gate.u_cell .notifier;
  assign notifier[12] = dut.\u_dsp_core.g_hist_ram[1].u_hist_ram.u_rw_gate.u_cell .notifier;
  assign notifier[13] = dut.\u_dsp_core.g_hist_ram[1].u_hist_ram.u_r_gate.u_cell .notifier;
  assign notifier[14] = dut.\u_dsp_core.g_hist_ram[2].u_hist_ram.u_rw_gate.u_cell .notifier;
  assign notifier[15] = dut.\u_dsp_core.g_hist_ram[2].u_hist_ram.u_r_gate.u_cell .notifier;
  assign notifier[16] = dut.\u_dsp_core.g_hist_ram[3].u_hist_ram.u_rw_gate.u_cell .notifier;
  assign notifier[17] = dut.\u_dsp_core.g_hist_ram[3].u_hist_ram.u_r_gate.u_cell .notifier;

  assign pin[0] = dut.\u_dsp_core.u_polyphase.g_coef_ram[0].u_coef_ram.u_macro .clk0;
  assign pin[1] = dut.\u_dsp_core.u_polyphase.g_coef_ram[0].u_coef_ram.u_macro .clk1;
  assign pin[2] = dut.\u_dsp_core.u_polyphase.g_coef_ram[1].u_coef_ram.u_macro .clk0;
  assign pin[3] = dut.\u_dsp_core.u_polyphase.g_coef_ram[1].u_coef_ram.u_macro .clk1;
  assign pin[4] = dut.\u_dsp_core.u_polyphase.g_coef_ram[2].u_coef_ram.u_macro .clk0;
  assign pin[5] = dut.\u_dsp_core.u_polyphase.g_coef_ram[2].u_coef_ram.u_macro .clk1;
  assign pin[6] = dut.\u_dsp_core.u_polyphase.g_coef_ram[3].u_coef_ram.u_macro .clk0;
  assign pin[7] = dut.\u_dsp_core.u_polyphase.g_coef_ram[3].u_coef_ram.u_macro .clk1;
  assign pin[8] = dut.\u_dsp_core.u_halfband.u_hb_ram.u_macro .clk0;
  assign pin[9] = dut.\u_dsp_core.u_halfband.u_hb_ram.u_macro .clk1;
  assign pin[10] = dut.\u_dsp_core.g_hist_ram[0].u_hist_ram.u_macro .clk0;
  assign pin[11] = dut.\u_dsp_core.g_hist_ram[0].u_hist_ram.u_macro .clk1;
  assign pin[12] = dut.\u_dsp_core.g_hist_ram[1].u_hist_ram.u_macro .clk0;
  assign pin[13] = dut.\u_dsp_core.g_hist_ram[1].u_hist_ram.u_macro .clk1;
  assign pin[14] = dut.\u_dsp_core.g_hist_ram[2].u_hist_ram.u_macro .clk0;
  assign pin[15] = dut.\u_dsp_core.g_hist_ram[2].u_hist_ram.u_macro .clk1;
  assign pin[16] = dut.\u_dsp_core.g_hist_ram[3].u_hist_ram.u_macro .clk0;
  assign pin[17] = dut.\u_dsp_core.g_hist_ram[3].u_hist_ram.u_macro .clk1;

  // per-step and per-run records of each port
  bit armed = 1'b0;
  bit in_reset = 1'b0;
  realtime asserted_at = 0.0;
  real limit[PORTS];
  int errors = 0;

  real step_high[PORTS];
  real step_low[PORTS];
  int step_unknown[PORTS];
  int step_violations[PORTS];
  real step_first_violation[PORTS];
  int step_moves[PORTS];
  real step_first_move[PORTS];
  int step_edges;

  real run_high[PORTS];
  real run_low[PORTS];
  int run_unknown[PORTS];
  int run_flagged[PORTS];
  real run_high_widest[PORTS];

  function automatic void clear_step();
    for (int port = 0; port < PORTS; port++) begin
      step_high[port] = 1.0e9;
      step_low[port] = 1.0e9;
      step_unknown[port] = 0;
      step_violations[port] = 0;
      step_first_violation[port] = 0.0;
      step_moves[port] = 0;
      step_first_move[port] = 0.0;
    end
    step_edges = 0;
  endfunction

  function automatic void pulse_error(int port, string level, real length);
    errors++;
    if (errors <= 20) begin
      $display("BENCH ERROR %s: %s pulse of %0.3f ns at %0.3f ns, under the macro's %0.4f ns", PORT_NAME[port],
               level, length, $realtime, limit[port]);
    end
  endfunction

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic level = 1'bx;
    realtime changed_at = 0.0;

    // A pulse is measured between two known edges. A pulse through an
    // unknown level is counted but has no width.
    always @(pin[port]) begin
      real length;
      length = $realtime - changed_at;
      if (armed) begin
        if (pin[port] === 1'b0 && level === 1'b1) begin
          if (length < step_high[port]) step_high[port] = length;
          if (length > run_high_widest[port]) run_high_widest[port] = length;
          if (length < limit[port]) pulse_error(port, "high", length);
        end else if (pin[port] === 1'b1 && level === 1'b0) begin
          if (length < step_low[port]) step_low[port] = length;
          if (length < limit[port]) pulse_error(port, "low", length);
        end else if (pin[port] !== 1'b0 && pin[port] !== 1'b1) begin
          step_unknown[port]++;
        end
      end
      level = pin[port];
      changed_at = $realtime;
    end

    always @(notifier[port]) begin
      if (armed) begin
        if (step_violations[port] == 0) step_first_violation[port] = $realtime - asserted_at;
        step_violations[port]++;
      end
    end

    always @(enable[port]) begin
      if (armed && in_reset) begin
        if (step_moves[port] == 0) step_first_move[port] = $realtime - asserted_at;
        step_moves[port]++;
      end
    end
  end

  // edges that the dsp clock mux still passes after the reset, at the first coefficient gate
  always @(posedge gate_clock[0]) begin
    if (armed && in_reset) step_edges++;
  end

  function automatic string bits(logic [PORTS-1:0] value);
    string text = "";
    for (int port = 0; port < PORTS; port++) begin
      text = {text, value[port] === 1'b1 ? "1" : value[port] === 1'b0 ? "0" : "x"};
    end
    return text;
  endfunction

  function automatic string width(real value);
    return value > 1.0e8 ? "-" : $sformatf("%0.3f", value);
  endfunction

  // One line a step, written when the next step begins so that the restart
  // after the reset counts in it
  int step_slot;
  int step_held;
  real step_offset;
  logic [PORTS-1:0] enable_before;
  logic [PORTS-1:0] enable_after;

  function automatic void report_step();
    string flagged = "";
    string unknown = "";
    real high = 1.0e9;
    real low = 1.0e9;
    string high_port = "-";
    string low_port = "-";
    real first_move = 1.0e9;
    real last_move = 0.0;
    for (int port = 0; port < PORTS; port++) begin
      if (port < COEF_PORTS && step_moves[port] > 0) begin
        if (step_first_move[port] < first_move) first_move = step_first_move[port];
        if (step_first_move[port] > last_move) last_move = step_first_move[port];
      end
      if (step_violations[port] > 0) begin
        flagged = {flagged, flagged == "" ? "" : ",", $sformatf("%s@%0.3f", PORT_NAME[port],
                   step_first_violation[port])};
        run_flagged[port]++;
      end
      if (step_unknown[port] > 0) begin
        unknown = {unknown, unknown == "" ? "" : ",", $sformatf("%s*%0d", PORT_NAME[port], step_unknown[port])};
        run_unknown[port] += step_unknown[port];
      end
      if (step_high[port] < high) begin
        high = step_high[port];
        high_port = PORT_NAME[port];
      end
      if (step_low[port] < low) begin
        low = step_low[port];
        low_port = PORT_NAME[port];
      end
      if (step_high[port] < run_high[port]) run_high[port] = step_high[port];
      if (step_low[port] < run_low[port]) run_low[port] = step_low[port];
    end
    $display("STEP %s %s", $sformatf("slot=%0d held=%0d offset=%0.3f before=%s after=%s moved=%s reach=%s edges=%0d",
             step_slot, step_held, step_offset, bits(enable_before), bits(enable_after), bits(step_moves_bits()),
             first_move > 1.0e8 ? "-" : $sformatf("%0.3f/%0.3f", first_move, last_move), step_edges),
             $sformatf("flagged=%s unknown=%s high=%s %s low=%s %s", flagged == "" ? "-" : flagged,
             unknown == "" ? "-" : unknown, width(high), high_port, width(low), low_port));
  endfunction

  function automatic logic [PORTS-1:0] step_moves_bits();
    logic [PORTS-1:0] value;
    for (int port = 0; port < PORTS; port++) value[port] = step_moves[port] > 0;
    return value;
  endfunction

  function automatic void parse_slots();
    int start = 0;
    int value;
    for (int index = 0; index <= slot_list.len(); index++) begin
      if (index == slot_list.len() || slot_list[index] == ",") begin
        if ($sscanf(slot_list.substr(start, index - 1), "%d", value) != 1 || value < 0 || value >= MAX_SLOTS) begin
          $display("BENCH ERROR unreadable slot list %s", slot_list);
          $finish;
        end
        slots.push_back(value);
        start = index + 1;
      end
    end
  endfunction

  // Steps count from the rising edge at the first coefficient gate that
  // loads the slot. The counter is first seen settled at the slot before,
  // 1 ns after its own edge, so that a passing code of a transition cannot
  // match.
  task automatic wait_for_slot(int slot);
    int previous = (slot + MAX_SLOTS - 1) % MAX_SLOTS;
    do begin
      wait (slot_cycle === 6'(previous));
      #1.0;
    end while (slot_cycle !== 6'(previous));
    @(posedge gate_clock[0]);
  endtask

  initial begin
    bit timed_out;

    void'($value$plusargs("corner=%s", corner));
    void'($value$plusargs("slots=%s", slot_list));
    void'($value$plusargs("steps=%d", steps));
    void'($value$plusargs("step=%f", step));
    void'($value$plusargs("hold_cycles=%d", hold_cycles));
    void'($value$plusargs("limit_512=%f", limit_512));
    void'($value$plusargs("limit_256=%f", limit_256));
    parse_slots();

    for (int port = 0; port < PORTS; port++) begin
      limit[port] = port < 10 ? limit_512 : limit_256;
      run_high[port] = 1.0e9;
      run_low[port] = 1.0e9;
      run_unknown[port] = 0;
      run_flagged[port] = 0;
      run_high_widest[port] = 0.0;
    end
    clear_step();
    $display("SRAM gate reset sweep, corner %s: slots %s, %0d steps of %0.3f ns, dsp_clk from pll48_clk at %0.3f ns",
             corner, slot_list, steps, step, pll48_period);

    // The mux gates' enables have no reset, so the first reset lasts until
    // every clock has run for a while
    clocks_on = 1'b1;
    #2000.0;
    in_rst_n = 1'b1;
    hresetn = 1'b1;

    foreach (slots[index]) begin
      for (int count = 0; count < steps; count++) begin
        dsp_rst_n = 1'b1;
        timed_out = 1'b0;
        fork
          wait_for_slot(slots[index]);
          begin
            #(200 * pll48_period);
            timed_out = 1'b1;
          end
        join_any
        disable fork;
        if (timed_out) begin
          $display("BENCH ERROR slot_cycle never reached %0d after the reset of step %0d", slots[index], count);
          $display("BENCH FAIL");
          $finish;
        end

        #(count * step);
        if (armed) report_step();
        clear_step();
        armed = 1'b1;
        step_slot = slots[index];
        step_held = slot_cycle;
        step_offset = count * step;
        enable_before = enable;
        asserted_at = $realtime;
        in_reset = 1'b1;
        dsp_rst_n = 1'b0;

        #(hold_cycles * pll48_period);
        enable_after = enable;
        in_reset = 1'b0;
      end
    end
    dsp_rst_n = 1'b1;
    #(4 * pll48_period);
    report_step();

    for (int port = 0; port < PORTS; port++) begin
      $display("PORT %-15s limit=%0.4f high=%s widest_high=%0.3f low=%s unknown=%0d flagged_steps=%0d", PORT_NAME[port],
               limit[port], width(run_high[port]), run_high_widest[port], width(run_low[port]), run_unknown[port],
               run_flagged[port]);
    end
    if (errors > 0) begin
      $display("BENCH FAIL: %0d pulses under the macro's minimum width", errors);
    end else begin
      $display("BENCH PASS corner %s: %0d steps", corner, slots.size() * steps);
    end
    $finish;
  end

endmodule

`default_nettype wire
