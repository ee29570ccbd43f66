# Pads that balance the groups of the dsp tree, then timing repair with
# the constraints read again

source [file join [file dirname [info script]] clock_trim.tcl]

# Port delays count from the clock's mean arrival once the tree is built, so the
# constraints are read again before the tree is measured
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Every group of the dsp tree that lands earlier than the target gets pads up to
# it. Nothing goes between the mux and the root, and the root keeps its size:
# that would move every group, the latest ones too, where only the early ones
# need it.
balance_tree_groups $::env(CTS_TARGET_LATENCY) 1
utl::report [format "dsp_clk mean arrival %.3f ns" [mean_dsp_arrival]]
detailed_placement

estimate_parasitics -placement
repair_timing_helper
detailed_placement
