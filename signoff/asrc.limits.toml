# Sign-off limits of the ASRC block, from its specification.
# Timing at ss_100C_1v60 for setup and at every corner for hold.

kind = "block"
kit = "sky130hd"

# Twice the planned 38,000 cells, since synthesis settings alone move the count by half
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw = { "sky130_sram_2kbyte_1rw1r_32x512_8" = 4.0, "sky130_sram_1kbyte_1rw1r_32x256_8" = 4.0 }

[timing]
max_delay_ns = 12.0

# DSP clock at the root mux output, one per functional mode
[[timing.clock]]
name = ["dsp_clk"]
modes = ["f48"]
period_ns = 12.056
uncertainty_ns = [0.05, 0.3617]

[[timing.clock]]
name = ["dsp_clk"]
modes = ["f44"]
period_ns = 13.122
uncertainty_ns = [0.05, 0.3937]

[[timing.clock]]
name = ["dsp_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]
optional = true

# PLL inputs, live in every mode
[[timing.clock]]
name = ["pll48_clk"]
period_ns = 12.056
uncertainty_ns = [0.05, 0.3617]

[[timing.clock]]
name = ["pll44_clk"]
period_ns = 13.122
uncertainty_ns = [0.05, 0.3937]

# Bit clocks at the pins and behind the bit-clock mux
[[timing.clock]]
name = ["*bclk*"]
period_ns = 81.38
uncertainty_ns = [0.05, 2.4414]

# Bus clock
[[timing.clock]]
name = ["hclk"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Tester clock
[[timing.clock]]
name = ["scan_clk"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

# Modulator port, east edge; 7.8 ns of 12.056 ns, and the same fraction of 13.122 ns
[[timing.port]]
name = ["mod_*"]
modes = ["f48"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]
against = "mean"

[[timing.port]]
name = ["mod_*"]
modes = ["f44"]
input_ns = [0.0, 8.49]
output_ns = [0.0, 8.49]
against = "mean"

# Serial audio inputs, west edge, against their bit clock at the pin
[[timing.port]]
name = ["i2s_*"]
modes = ["f48", "f44"]
input_pct = [0.0, 45.0]
against = "pin"

[[timing.port]]
name = ["aes_*"]
modes = ["f48", "f44"]
input_pct = [0.0, 40.0]
against = "pin"

# AHB-Lite slave and interrupt, north edge
[[timing.port]]
name = ["hresetn", "hsel", "haddr", "htrans", "hwrite", "hsize", "hready", "hwdata", "hrdata", "hreadyout", "hresp", "irq"]
modes = ["f48", "f44"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 40.0]
against = "mean"

# Scan ports, south edge, in every mode
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
against = "mean"

# Any port timed during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Drive and load of every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20.0

# Sustained workload: MAC cycles per channel-sample, and phase sample to output register
[[goal]]
figure = "bench_max_channel_sample_cycles"
max = 16

[[goal]]
figure = "bench_max_phase_to_output_cycles"
max = 29

# Outline at RTL freeze: the 1.5:1 die in which cells after the scan swap (309,772 um2),
# taps and the nine macros (2,185,543 um2) fill 46% of the core, with a 20 um core margin,
# is 2,933.9 x 1,956.0 um
[[goal]]
figure = "die_area_um2"
max = 5738800
