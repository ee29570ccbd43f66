# Setup timing of a stage's database in one mode, at the slow corner

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)

set SIGNOFF_MODE $::env(SIGNOFF_MODE)
read_sdc $::env(FLOW_SDC)
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORT)
set out [open $report w]
puts $out "mode $SIGNOFF_MODE"
puts $out "wns [format %.3f [sta::worst_slack -max]]"
puts $out "tns [format %.3f [sta::total_negative_slack -max]]"
close $out
report_checks -path_delay max -group_path_count 500 -endpoint_path_count 1 -format full_clock_expanded \
  -fields {input_pin} -digits 3 >> $report
