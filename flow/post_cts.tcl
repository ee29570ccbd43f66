# Pads that balance the groups of the dsp tree, root trim, then timing repair with
# the constraints read again

source [file join [file dirname [info script]] clock_trim.tcl]

# Port delays count from the clock's mean arrival once the tree is built, so the
# constraints are read again before the tree is measured
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Every group of the dsp tree that lands earlier than the target gets pads up to
# it, and the root brings the mean up to the target if it still lies below
balance_tree_groups $::env(CTS_TARGET_LATENCY) 1
trim_dsp_root $::env(CTS_TARGET_LATENCY) 1
detailed_placement

estimate_parasitics -placement
repair_timing_helper
detailed_placement
