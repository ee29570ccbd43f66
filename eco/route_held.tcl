# Routing of an ECO's touched nets with every other wire held. The router would
# otherwise move neighbouring wires and the clock trunks too. Here every routed net
# that the ECO did not touch becomes a special net whose wires are fixed shapes, so
# only the touched nets are routed. This session works on a scratch copy read from
# DEF, and its routes of the touched nets are spliced into the ECO's own DEF.

foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_EDITED_DEF)
set block [ord::get_db_block]

set file [open $::env(ECO_TOUCHED)]
set touched [split [string trim [read $file]] \n]
close $file

# Every other routed net is held as fixed shapes
set held {}
set shapes 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getName] in $touched || [$net getWire] eq "NULL" } {
    continue
  }
  set wire [$net getWire]
  set special [odb::dbSWire_create $net FIXED]
  $iterator begin $wire
  while { [$iterator next $shape] } {
    if { [$shape isVia] } {
      set via [$shape getTechVia]
      if { $via eq "NULL" } {
        set via [$shape getVia]
      }
      set box [$via getBBox]
      odb::dbSBox_create $special $via [expr { [$shape xMin] - [$box xMin] }] [expr { [$shape yMin] - [$box yMin] }] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr shapes
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
  }
utl::report "ECO: [llength $held] nets held with $shapes shapes, [llength $touched] nets to route"

# Routing as the flow sets it up
set_routing_layers -clock met3-met4 -signal met1-met4
set_global_routing_layer_adjustment met1-met4 0.2
source [file join [file dirname [info script]] .. flow global_route.tcl]
pin_access
global_route -congestion_iterations 30 -verbose
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1
check_antennas -report_file $::env(ECO_ROUTE_ANTENNAS)

# Only the touched nets' routes leave this session. The held shapes go, since DEF
# cannot give some of them as special wires.
foreach net $held {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
}
write_def $::env(ECO_ROUTED_DEF)
