# Global routing on met1 to met4

source [file join [file dirname [info script]] tie_padding.tcl]

# The upright layers keep most of their tracks, because every wire between the
# north channel and the lanes passes the 32 um channels between the coefficient
# banks on met2 and met4.
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.0

# The repair after global routing keeps 0.3 ns of setup on the router's own
# parasitics. The half-band's pre-add and the ratio loop's divider are ripples of
# full adders that the ECO can only size, and without a margin they came out at
# +0.39 ns in f48 (run gates_5 of the run record "Power recovery of release
# 2.0"), while a margin in the repair after the tree cost 15 tracks of overflow
# before this stage (run gates_2).
set ::env(SETUP_SLACK_MARGIN) 0.3
