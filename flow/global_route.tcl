# Global routing on met1 to met4

source [file join [file dirname [info script]] tie_padding.tcl]

# Lower capacity on the crowded lower layers spreads the wires before detailed routing
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.45
set_global_routing_layer_adjustment met3 0.35
set_global_routing_layer_adjustment met4 0.1
