# A mode's written constraints read with the final netlist in a fresh session

foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
read_verilog $::env(NETLIST)
link_design asrc
read_sdc $::env(SDC)

set out [open $::env(REPORT) w]
foreach clock [all_clocks] {
  puts $out "clock [get_name $clock] [get_property $clock period] [get_full_name [get_property $clock sources]]"
}
puts $out "end"
close $out
