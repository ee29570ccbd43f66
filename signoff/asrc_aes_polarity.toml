# Release 1.2, the metal-only ECO on release 1.1's routed database: input capture takes
# the AES3 word clock inverted (eco/aes_lrclk_polarity.patch). The design and bench are
# the patched copy of the sources, and the synthesis of that copy is the reference for
# equivalence.
include = ["signoff/asrc.limits.toml", "signoff/asrc_common.toml"]
design = "build/eco/design.json"

[files]
synth = "build/eco/synth/asrc.v"
def = "build/eco/results/sky130hd/asrc/base/6_final.def"
gds = "build/eco/views/asrc.gds"

# A source change now also holds off the frame write at the first edge of the new bit
# clock, so the retimed AES enable reaches the FIFO's write side too
[[crossing]]
scheme = "other"
from = ["u_bclk_mux.enable_aes", "u_bclk_mux.blocked_aes"]
to = ["u_sample_fifo.*"]
reason = "Input capture writes a frame only while the source select equals its registered copy, so the retimed AES enable, held off by the branch's block, reaches the FIFO's write side through the frame write. The enable changes only while the bit-clock mux output is stopped, half a bit-clock period before the first edge of the new branch, and the block only while the AES bit clock stands still or its branch is closed, so the write side sees no edge while the select changes."

[frozen]
start = "build/flow/results/sky130hd/asrc/base/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["via4", "met5"]
reason = "The change is made in metal only, on a spare inverter that release 1.1 placed. Cells, fill and taps stay where they are, and only the three nets whose pins change are routed again: the word clock behind its input buffer, the inverted word clock, and the tie net that the spare leaves."

# A metal-only change adds, removes, moves and resizes nothing
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The word clock net behind the input buffer, the new net from the spare's output to
# the select logic, and the spare's tie net, which loses the spare's input
[[goal]]
figure = "nets_rerouted"
max = 16
