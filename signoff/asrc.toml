include = ["signoff/asrc.limits.toml", "signoff/asrc_common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/asrc/base/1_2_yosys.v"
def = "build/flow/results/sky130hd/asrc/base/6_final.def"
gds = "build/flow/views/asrc.gds"

# Release 3.0 takes a fifth off release 2.0's die (5,738,787 um2): a 1.5:1 die of
# about 2,624 x 1,749 um for the same netlist, macros and pins
[[goal]]
figure = "die_area_um2"
max = 4591000

# and gives away none of 2.0's figures: its 73.8 mW on the workload, with 1.2 mW
# for the pad cells that a shorter dsp tree needs to reach its window, and its timing
[[goal]]
figure = "power_mw"
max = 75.0

[[goal]]
figure = "setup_slack_f48_ss_100C_1v60_ns"
min = 0.40

[[goal]]
figure = "setup_slack_f44_ss_100C_1v60_ns"
min = 0.40

[[goal]]
figure = "hold_slack_ns"
min = 0.10
