# Timing repair after the tree, with the constraints read again

# Port delays count from the clock's mean arrival once the tree is built, so the
# constraints are read again here and repair runs after them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
