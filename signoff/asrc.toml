include = ["signoff/asrc.limits.toml", "signoff/asrc_common.toml"]
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/asrc/base/1_2_yosys.v"
def = "build/flow/results/sky130hd/asrc/base/6_final.def"
gds = "build/flow/views/asrc.gds"
