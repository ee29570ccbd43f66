# Libraries, routed layout, parasitics and constraints of one mode and corner

set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set database $::env(DATABASE)

# A DEF needs the LEFs; the router's own database does not
foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
if { [file extension $database] eq ".def" } {
  foreach lef $::env(LEF_FILES) {
    read_lef $lef
  }
  read_def $database
} else {
  read_db $database
}

# Parasitics come before the constraints, because the port delays follow the
# clock arrivals that the constraints measure when they are read.
set spef [expr { [info exists ::env(SPEF)] ? $::env(SPEF) : "" }]
if { $spef ne "" && [file exists $spef] } {
  read_spef $spef
  set parasitics [file tail $spef]
} else {
  source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimated
}

set ::mode $mode
set ::clock_tree_built 1
read_sdc $::env(SDC)
