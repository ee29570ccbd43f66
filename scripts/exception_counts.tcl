# Worst path to every endpoint from each launching clock edge, for one mode and
# one set of the constraints' exceptions

source [file join [file dirname [info script]] read_layout.tcl]

if { $parasitics eq "estimated" } {
  error "no parasitics at $::env(SPEF)"
}

set out [open $::env(REPORT) w]
puts $out "parasitics $parasitics"
puts $out "mode $mode"
puts $out "database [file tail $::env(DATABASE)]"

# The trimmed constraints note the line of each exception that they read
if { [info exists ::exception_lines] } {
  foreach line $::exception_lines {
    puts $out "read $line"
  }
}

# Launching clock edges, and the input ports for the paths that start without a clock
set starts {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  lappend starts [list $name/rise -rise_from $clock] [list $name/fall -fall_from $clock]
}
lappend starts [list inputs -from [all_inputs]]

# A pin on a register, a port or another cell. An antenna diode, or a cell input
# that case analysis leaves without a path through, ends a bound from a port but
# has no check of its own.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

foreach start $starts {
  lassign $start label option objects
  set ends [find_timing_paths $option $objects -path_delay min_max -group_path_count 100000000 \
    -endpoint_path_count 1]
  foreach end $ends {
    set clock [$end target_clk]
    set capture [expr { $clock eq "NULL" ? "none" : [get_name $clock] }]
    set kind [expr { [$end is_path_delay] ? "path_delay" : [$end check_role] }]
    set pin [get_full_name [$end pin]]
    set slash [string last / $pin]
    if { $slash < 0 } {
      set owner port
    } elseif { [dict exists $registers [string range $pin 0 [expr { $slash - 1 }]]] } {
      set owner register
    } else {
      set owner cell
    }
    puts $out [format "path %s %s %s %s %s %s %.4f" $pin $owner $label [$end min_max] $capture \
      [string map {" " _} $kind] [sta::time_sta_ui [$end required]]]
  }
}

puts $out "end_of_report"
close $out
