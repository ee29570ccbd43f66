# Setup timing of a stage's database in one mode, at the slow corner

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

# After the tree, clocks propagate and port delays follow their mean arrival
regexp {^(\d)} [file tail $::env(STAGE_DB)] -> stage
set ::clock_tree_built [expr { $stage >= 4 }]
set SIGNOFF_MODE $::env(SIGNOFF_MODE)
read_sdc $::env(FLOW_SDC)
if { $::clock_tree_built } {
  set_propagated_clock [all_clocks]
}

source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set spef [file rootname $::env(STAGE_DB)].spef
if { [file exists $spef] } {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

set report $::env(REPORT)
set out [open $report w]
puts $out "mode $SIGNOFF_MODE"
puts $out "wns [format %.3f [sta::worst_slack -max]]"
puts $out "tns [format %.3f [sta::total_negative_slack -max]]"
close $out
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {input_pin} -digits 3 >> $report
