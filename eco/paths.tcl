# Paths of the ECO at one corner, on sign-off's parasitics of the ECO database: the
# AES3 word clock from its pin, and every path through a net that the ECO added

foreach lib $::env(CORNER_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ECO_DB)
set ::clock_tree_built 1
set SIGNOFF_MODE $::env(ECO_MODE)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)

set delay [expr { $::env(ECO_CORNER) eq "ss" ? "max" : "min" }]
set eco_nets [get_nets eco_*]
puts "ECO nets: [llength $eco_nets]"
report_checks -path_delay $delay -from [get_ports aes_lrclk] -format full_clock_expanded -fields {input_pin} -digits 3
foreach name [lsort [lmap net $eco_nets { get_full_name $net }]] {
  puts "== through $name"
  report_checks -path_delay $delay -through [get_nets $name] -format end -digits 3
}
