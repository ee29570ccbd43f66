include = ["signoff/asrc.limits.toml", "signoff/asrc_common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/asrc/base/1_2_yosys.v"
def = "build/flow/results/sky130hd/asrc/base/6_final.def"
gds = "build/flow/views/asrc.gds"

# Release 2.0 takes a fifth off release 1.2's 66.1 mW that is not the SRAMs'
# fixed 4 mW each (102.1 mW on the workload), and gives away none of its timing
[[goal]]
figure = "power_mw"
max = 88.9

[[goal]]
figure = "setup_slack_f48_ss_100C_1v60_ns"
min = 0.40

[[goal]]
figure = "setup_slack_f44_ss_100C_1v60_ns"
min = 0.40

[[goal]]
figure = "hold_slack_ns"
min = 0.10
