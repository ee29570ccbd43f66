{
  "top": "asrc",
  "files": [
    "rtl/halfband_coefficients.sv",
    "rtl/sync_bit.sv",
    "rtl/reset_sync.sv",
    "rtl/reset_sync_clocked.sv",
    "rtl/pulse_sync.sv",
    "rtl/test_clock_mux.sv",
    "rtl/dsp_clock_mux.sv",
    "rtl/bclk_mux.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_512x32.sv",
    "rtl/sram_256x32.sv",
    "rtl/booth_multiplier.sv",
    "rtl/carry_save_tree.sv",
    "rtl/serial_divider.sv",
    "rtl/coefficient_interpolator.sv",
    "rtl/mac_lane.sv",
    "rtl/output_stage.sv",
    "rtl/polyphase.sv",
    "rtl/halfband.sv",
    "rtl/ratio_loop.sv",
    "rtl/dsp_regs.sv",
    "rtl/dsp_core.sv",
    "rtl/input_capture.sv",
    "rtl/sample_fifo.sv",
    "rtl/ahb_slave.sv",
    "rtl/dsp_port.sv",
    "rtl/asrc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "pll48_clk",
      "period_ns": 12.056,
      "target_ns": 12.056
    },
    {
      "port": "pll44_clk",
      "period_ns": 13.122,
      "target_ns": 13.122
    },
    {
      "port": "i2s_bclk",
      "period_ns": 81.38,
      "target_ns": 81.38
    },
    {
      "port": "aes_bclk",
      "period_ns": 81.38,
      "target_ns": 81.38
    },
    {
      "port": "hclk",
      "period_ns": 20,
      "target_ns": 20
    },
    {
      "port": "scan_clk",
      "period_ns": 40,
      "target_ns": 40
    }
  ],
  "reset": {
    "port": "dsp_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "in_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "asrc_tb",
    "files": [
      "tb/asrc_tb_pkg.sv",
      "tb/ahb_master.sv",
      "tb/audio_source.sv",
      "tb/modulator_sink.sv",
      "tb/asrc_test.sv",
      "tb/asrc_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=bitexact",
      "+test=fullscale",
      "+test=resets",
      "+test=switches",
      "+test=ahb",
      "+test=aes_polarity",
      "+test=history_restart",
      "+test=stall_phase",
      "+test=input_reset_access"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/asrc_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/asrc.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": [
      "A Digital Asynchronous Sample-Rate Converter for Video, Wenzel and Speidel, sections 3 and 4"
    ]
  }
}
