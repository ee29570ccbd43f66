// Four-state check: no control output of asrc is unknown once the resets have acted
`timescale 1ns/1ps
module asrc_xcheck_tb;

  logic pll48_clk = 0;
  logic pll44_clk = 0;
  logic hclk = 0;
  logic scan_clk = 0;
  logic bclk = 0;
  logic lrclk = 0;
  logic dsp_rst_n, in_rst_n, hresetn;
  logic hsel = 0;
  logic [13:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 0;
  logic [31:0] hwdata = '0;
  logic [31:0] hrdata;
  logic hreadyout, hresp, irq;
  logic [23:0] mod_sample;
  logic [2:0] mod_channel;
  logic mod_valid;
  logic [7:0] scan_out;
  logic [5:0] bit_count = '0;
  bit checking = 0;
  int unknown = 0;
  int transfers = 0;

  always #6.028 pll48_clk = ~pll48_clk;
  always #6.561 pll44_clk = ~pll44_clk;
  always #10.0 hclk = ~hclk;
  always #20.0 scan_clk = ~scan_clk;
  always #40.69 bclk = ~bclk;

  // a steady 192 kHz I2S frame of constant samples
  always @(negedge bclk) begin
    bit_count <= bit_count + 1;
    lrclk <= bit_count[5];
  end

  asrc dut (
    .pll48_clk   (pll48_clk),
    .pll44_clk   (pll44_clk),
    .scan_clk    (scan_clk),
    .dsp_rst_n   (dsp_rst_n),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'h00),
    .scan_out    (scan_out),
    .i2s_bclk    (bclk),
    .i2s_lrclk   (lrclk),
    .i2s_sd      (4'b1010),
    .aes_bclk    (1'b0),
    .aes_lrclk   (1'b0),
    .aes_sd      (4'b0000),
    .in_rst_n    (in_rst_n),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (3'b010),
    .hready      (hreadyout !== 1'b0),
    .hwdata      (hwdata),
    .hrdata      (hrdata),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .irq         (irq),
    .mod_sample  (mod_sample),
    .mod_channel (mod_channel),
    .mod_valid   (mod_valid),
    .mod_ready   (1'b1)
  );

  task automatic check(string where);
    if (!checking)
      return;
    if ($isunknown({hreadyout, hresp, irq, mod_valid}) || (mod_valid === 1'b1 && $isunknown(mod_channel))) begin
      unknown++;
      if (unknown <= 5)
        $display("%0.1f ns: unknown control output at %s: hreadyout %b hresp %b irq %b mod_valid %b mod_channel %b",
                 $realtime, where, hreadyout, hresp, irq, mod_valid, mod_channel);
    end
  endtask

  always @(negedge hclk) check("hclk");
  always @(negedge pll48_clk) begin
    check("pll48_clk");
    if (mod_valid === 1'b1)
      transfers++;
  end
  always @(negedge pll44_clk) check("pll44_clk");

  task automatic write(logic [13:0] address, logic [31:0] data);
    int waits;
    @(negedge hclk);
    hsel = 1;
    haddr = address;
    htrans = 2'b10;
    hwrite = 1;
    @(negedge hclk);
    hsel = 0;
    htrans = 2'b00;
    hwrite = 0;
    hwdata = data;
    waits = 0;
    while (hreadyout !== 1'b1 && waits < 200) begin
      waits++;
      @(negedge hclk);
    end
  endtask

  initial begin
    bit skip_reset;
    skip_reset = $test$plusargs("skip_reset");
    dsp_rst_n = skip_reset;
    in_rst_n = skip_reset;
    hresetn = skip_reset;
    #100;
    checking = 1;
    #300;
    hresetn = 1;
    #50;
    in_rst_n = 1;
    #50;
    dsp_rst_n = 1;
    #2000;
    write(14'h008, 32'h3F);
    write(14'h100, 32'h3);
    #40000;
    if (unknown > 0) begin
      $display("%0d samples of unknown control outputs", unknown);
      $error("control outputs unknown after reset");
    end else if (transfers == 0)
      $error("the modulator port never became active");
    else
      $display("XCHECK PASS");
    $finish;
  end

endmodule
