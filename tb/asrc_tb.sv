// Self-checking top-level testbench of the ASRC block
`timescale 1ns/1ps
module asrc_tb;
  import asrc_tb_pkg::*;
  import asrc_test_pkg::*;

  function automatic void stop_on(string message);
    $display("%0.1f ns ERROR %s", $realtime, message);
    $display("BENCH FAIL");
    $error("%s", message);
    $finish;
  endfunction

  asrc_harness_if harness ();
  audio_source_if i2s_source ();
  audio_source_if aes_source ();

  logic [7:0] scan_out;
  logic [31:0] hrdata;
  logic hreadyout, hresp;
  logic [23:0] mod_sample;
  logic [2:0] mod_channel;
  logic mod_valid;
  logic scan_mode = 0;
  logic bus_clk;

  ahb_if ahb (
    .hclk      (bus_clk),
    .hrdata    (hrdata),
    .hreadyout (hreadyout),
    .hresp     (hresp)
  );

  // The block's inputs take the values that the test classes set at each
  // falling edge of the bus clock; the classes set them after the rising
  // edge. hready is the slave's own hreadyout while its data phase runs, as
  // in a one-slave bus, and hold_ready_low stands for another slave's wait
  // state. In scan_mode the slave runs on scan_clk, and so does the bus.
  // The resets start high and fall at the first falling edge of hclk, so
  // that every asynchronous reset sees an edge even from a random start.
  logic hresetn = 1;
  logic hsel = 0;
  logic [13:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [2:0] hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic data_phase = 0;
  logic hold_ready_low = 0;
  logic hready;
  logic dsp_rst_n = 1;
  logic in_rst_n = 1;

  assign bus_clk = scan_mode ? harness.scan_clk : harness.hclk;

  // resets and scan_mode change while scan_clk may be stopped
  always @(negedge harness.hclk) begin
    scan_mode = asrc_tb_pins::scan_mode;
    dsp_rst_n = asrc_tb_pins::dsp_rst_n;
    in_rst_n = asrc_tb_pins::in_rst_n;
  end

  always @(negedge bus_clk) begin
    hresetn = asrc_tb_pins::hresetn;
    hsel = asrc_tb_pins::hsel;
    haddr = asrc_tb_pins::haddr;
    htrans = asrc_tb_pins::htrans;
    hwrite = asrc_tb_pins::hwrite;
    hsize = asrc_tb_pins::hsize;
    hwdata = asrc_tb_pins::hwdata;
    hold_ready_low = asrc_tb_pins::hold_ready_low;
  end

  assign hready = hold_ready_low ? 1'b0 : (data_phase ? hreadyout : 1'b1);

  always @(posedge bus_clk)
    data_phase <= hresetn && (hsel && htrans[1] && hready || data_phase && !hreadyout);

  // an idle bus answers ready and OKAY
  always @(negedge bus_clk)
    if (hresetn && !data_phase && !hold_ready_low && (hreadyout !== 1'b1 || hresp !== 1'b0))
      stop_on($sformatf("AHB: idle bus shows hreadyout %b hresp %b", hreadyout, hresp));

  modulator_sink_if modulator (
    .pll48_clk   (harness.pll48_clk),
    .pll44_clk   (harness.pll44_clk),
    .mod_sample  (mod_sample),
    .mod_channel (mod_channel),
    .mod_valid   (mod_valid)
  );

  asrc dut (
    .pll48_clk   (harness.pll48_clk),
    .pll44_clk   (harness.pll44_clk),
    .scan_clk    (harness.scan_clk),
    .dsp_rst_n   (dsp_rst_n),
    .scan_mode   (scan_mode),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out),
    .i2s_bclk    (i2s_source.bclk),
    .i2s_lrclk   (i2s_source.lrclk),
    .i2s_sd      (i2s_source.sd),
    .aes_bclk    (aes_source.bclk),
    .aes_lrclk   (aes_source.lrclk),
    .aes_sd      (aes_source.sd),
    .in_rst_n    (in_rst_n),
    .hclk        (harness.hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hready      (hready),
    .hwdata      (hwdata),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (harness.irq),
    .mod_sample  (mod_sample),
    .mod_channel (mod_channel),
    .mod_valid   (mod_valid),
    .mod_ready   (modulator.mod_ready)
  );

  asrc_test test;


  // mod_valid stays low through a datapath reset
  int dsp_reset_edges = 0;
  always @(negedge harness.pll48_clk or negedge harness.pll44_clk) begin
    dsp_reset_edges = dsp_rst_n ? 0 : dsp_reset_edges + 1;
    if (dsp_reset_edges > 4 && mod_valid !== 1'b0)
      stop_on("mod_valid is high during dsp_rst_n");
  end

  initial begin
    string name;
    int seed;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s, seed %0d", name, seed);
    test = new(harness, ahb, i2s_source, aes_source, modulator);
    test.run(name);
    if (test.failures > 0) begin
      $display("BENCH FAIL");
      $error("%0d failures", test.failures);
    end else
      $display("BENCH PASS");
    $finish;
  end

  // watchdog in simulated time
  initial begin
    real limit_us;
    if (!$value$plusargs("limit_us=%f", limit_us))
      limit_us = 20000.0;
    #(limit_us * 1000.0);
    stop_on($sformatf("watchdog: %0.0f us of simulated time", limit_us));
  end

endmodule
