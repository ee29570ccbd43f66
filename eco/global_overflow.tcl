# Global route of every signal net of a routed database, set up as the flow's
# global routing stage, for its overflow. The database is not written back.

read_db $::env(OVERFLOW_INPUT)
foreach net [[ord::get_db_block] getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}

set_routing_layers -clock met3-met4 -signal met1-met4
set_global_routing_layer_adjustment met1-met4 0.2
source [file join [file dirname [info script]] .. flow global_route.tcl]
pin_access
global_route -congestion_iterations 30 -congestion_report_file $::env(OVERFLOW_REPORT) -verbose
