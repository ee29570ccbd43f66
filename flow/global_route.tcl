# Global routing on met1 to met4

source [file join [file dirname [info script]] tie_padding.tcl]

# The upright layers keep most of their tracks, because every wire between the
# north channel and the lanes passes the 32 um channels between the coefficient
# banks on met2 and met4.
set_global_routing_layer_adjustment met1 0.4
set_global_routing_layer_adjustment met2 0.2
set_global_routing_layer_adjustment met3 0.2
set_global_routing_layer_adjustment met4 0.0
