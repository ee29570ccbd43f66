# Release 1.2, the metal-only ECO on release 1.1's routed database: input capture takes
# the AES3 word clock inverted, and a source change clears lrclk_last and holds off the
# frame write (eco/aes_lrclk_polarity.patch). The design and bench are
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
reason = "The change is made in metal only, on six spare cells that release 1.1 placed and one inverter that it bypasses. Cells, fill and taps stay where they are, and only the nets whose pins change are routed again. The cells' pins are on li1, so each wired spare output needs a new contact, and li1 and mcon change at those contacts; via4 and met5 stay as they were."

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

# The nets whose pins change: six new ones from the spares' outputs, the word clock and
# the bypassed inverter's output, the source select and its inverse, aes_last,
# lrclk_sample, framed and its buffered net, and the tie nets of the two clusters
[[goal]]
figure = "nets_rerouted"
max = 16
