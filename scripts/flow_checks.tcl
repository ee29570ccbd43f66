# Constraint, placement and supply checks of a placed stage, read by scripts/check_flow_logs.py

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(STAGE_DB)
set block [ord::get_db_block]

# Constraints in one mode
set SIGNOFF_MODE $::env(CHECK_MODE)
puts "CHECK BEGIN sdc $SIGNOFF_MODE"
read_sdc $::env(FLOW_SDC)
puts "CHECK END sdc $SIGNOFF_MODE"

puts "CHECK BEGIN setup $SIGNOFF_MODE"
check_setup -verbose
puts "CHECK END setup $SIGNOFF_MODE"

# Items that check_setup lists under the given options
proc listed { options } {
  set listing $::env(CHECK_REPORTS)/listing_$::SIGNOFF_MODE.txt
  check_setup -verbose {*}$options > $listing
  set file [open $listing]
  set items [regexp -all -inline -line {^\s+(\S+)\s*$} [read $file]]
  close $file
  set names {}
  foreach { line name } $items {
    lappend names $name
  }
  return $names
}

# A port without a delay, or an endpoint that check_setup calls unconstrained, passes only
# where an exception bounds its late paths: asynchronous inputs and the scan inputs carry a
# set_max_delay with the hold check cut.
puts "CHECK BEGIN ports $SIGNOFF_MODE"
foreach port [listed {-no_input_delay -no_output_delay}] {
  set direction [get_property [get_ports $port] direction]
  puts "port $port $direction"
  if { $direction eq "input" } {
    report_checks -from [get_ports $port] -unconstrained -path_delay max -format end
  } else {
    report_checks -to [get_ports $port] -unconstrained -path_delay max -format end
  }
}
puts "CHECK END ports $SIGNOFF_MODE"

puts "CHECK BEGIN endpoints $SIGNOFF_MODE"
set endpoints [listed -unconstrained_endpoints]
puts "endpoints [llength $endpoints]"
foreach endpoint [lrange $endpoints 0 99] {
  puts "endpoint $endpoint"
  if { [llength [get_ports -quiet $endpoint]] } {
    report_checks -to [get_ports $endpoint] -unconstrained -path_delay max -format end
  } else {
    report_checks -to [get_pins $endpoint] -unconstrained -path_delay max -format end
  }
}
puts "CHECK END endpoints $SIGNOFF_MODE"

if { $::env(CHECK_LAYOUT) == 0 } {
  exit
}

# Placement legality, macros included
puts "CHECK BEGIN placement"
if { [catch { check_placement -verbose } message] } {
  puts "FAULT placement: $message"
}
puts "CHECK END placement"

puts "CHECK BEGIN macros"
set die [$block getDieArea]
set macro_count 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  incr macro_count
  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set box [$inst getBBox]
  if { $status ni {FIRM LOCKED} } {
    puts "FAULT macro $name is $status, not fixed"
  }
  if { [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] } {
    puts "FAULT macro $name lies outside the die"
  }
}
puts "macros $macro_count"
puts "CHECK END macros"

# Supply pins with no net, then the grid's own connectivity
puts "CHECK BEGIN supply"
set supply_pins 0
foreach inst [$block getInsts] {
  set loose {}
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne $type } {
      lappend loose [[$iterm getMTerm] getName]
    }
  }
  if { $loose ne {} } {
    puts "FAULT [$inst getName] ([[$inst getMaster] getName]) has supply pins $loose on no supply net"
  }
}
puts "supply pins $supply_pins"
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    puts "grid [$net getName]"
    if { [catch { check_power_grid -net [$net getName] -error_file $::env(CHECK_REPORTS)/grid_[$net getName].rpt } message] } {
      puts "FAULT grid [$net getName]: $message"
    }
  }
}
puts "CHECK END supply"
