// Register map and shared helpers of the ASRC testbench
`timescale 1ns/1ps
package asrc_tb_pkg;

  // bus-side registers
  localparam logic [13:0] REG_ID          = 14'h000;
  localparam logic [13:0] REG_IRQ_STATUS  = 14'h004;
  localparam logic [13:0] REG_IRQ_ENABLE  = 14'h008;
  localparam logic [13:0] REG_CLOCK_CTRL  = 14'h00C;
  localparam logic [13:0] REG_BUS_STATUS  = 14'h010;

  // dsp-side registers
  localparam logic [13:0] REG_DSP_CTRL    = 14'h100;
  localparam logic [13:0] REG_INPUT_CTRL  = 14'h104;
  localparam logic [13:0] REG_RATIO       = 14'h108;
  localparam logic [13:0] REG_LOOP_CTRL   = 14'h10C;
  localparam logic [13:0] REG_STATUS      = 14'h110;
  localparam logic [13:0] REG_RATIO_NOW   = 14'h114;
  localparam logic [13:0] REG_NCO_LOAD    = 14'h118;
  localparam logic [13:0] REG_FRAME_COUNT = 14'h11C;
  localparam logic [13:0] REG_PERF        = 14'h120;
  localparam logic [13:0] REG_COEF        = 14'h2000;

  localparam logic [31:0] ID_VALUE = 32'h41535243;
  localparam logic [31:0] LOOP_CTRL_RESET = 32'h000D45EB;

  // DSP_CTRL bits
  localparam logic [31:0] PORT_EN     = 32'h1;
  localparam logic [31:0] TABLE_VALID = 32'h2;
  localparam logic [31:0] MANUAL      = 32'h4;

  // STATUS bits
  localparam int ST_LOCKED     = 0;
  localparam int ST_MUTED      = 1;
  localparam int ST_SWITCHING  = 2;
  localparam int ST_SOURCE     = 3;
  localparam int ST_RESTARTING = 4;

  // BUS_STATUS bits
  localparam int BS_DSP_RESET = 0;
  localparam int BS_IN_RESET  = 1;
  localparam int BS_STALE     = 2;

  // events
  localparam logic [31:0] EV_LOCK_GAINED  = 32'h01;
  localparam logic [31:0] EV_LOCK_LOST    = 32'h02;
  localparam logic [31:0] EV_SLIP         = 32'h04;
  localparam logic [31:0] EV_TIMEOUT      = 32'h08;
  localparam logic [31:0] EV_OUT_OVERRUN  = 32'h10;
  localparam logic [31:0] EV_FIFO_OVERRUN = 32'h20;
  localparam logic [31:0] EV_ALL          = 32'h3F;

  localparam int F48 = 0;
  localparam int F44 = 1;
  localparam int SOURCE_I2S = 0;
  localparam int SOURCE_AES = 1;

  // clock periods in ns
  localparam real PLL48_PERIOD = 12.056;
  localparam real PLL44_PERIOD = 13.122;
  localparam real HCLK_PERIOD  = 20.0;
  localparam real SCAN_PERIOD  = 40.0;

  localparam int CYCLES_PER_FRAME = 432;
  localparam int CHANNELS = 8;
  localparam real FULL_SCALE = 8388608.0;

  // bit-clock period for an input rate, 64 bit clocks a frame
  function automatic real bclk_period(real rate_hz);
    return 1.0e9 / (64.0 * rate_hz);
  endfunction

  // NCO increment for the rates as simulated, 2^-25 sample an output frame
  function automatic real ratio_of(real bclk_ns, real dsp_ns);
    real input_frame_ns, output_frame_ns;
    input_frame_ns = 64.0 * bclk_ns;
    output_frame_ns = CYCLES_PER_FRAME * dsp_ns;
    return 4.0 * 33554432.0 * output_frame_ns / input_frame_ns;
  endfunction

endpackage

// Inputs of the block that the test classes drive. They are package
// variables rather than members of a virtual interface, because the
// simulator does not wake logic on writes through a virtual interface.
package asrc_tb_pins;
  logic        hresetn = 0;
  logic        hsel = 0;
  logic [13:0] haddr = '0;
  logic [1:0]  htrans = '0;
  logic        hwrite = 0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        hold_ready_low = 0;
  logic        dsp_rst_n = 0;
  logic        in_rst_n = 0;
  logic        scan_mode = 0;
endpackage

// Parameters of the two bit-exact cases
package bitexact_case;
`include "bitexact_params.svh"
endpackage

package fullscale_case;
`include "fullscale_params.svh"
endpackage
