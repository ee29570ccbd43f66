# Port buffers after global placement
# Timing-driven global placement repairs the netlist in place and can rebuffer an
# input port's net, leaving logic on the pin. Such a port gets a buffer back here,
# beside the pin, before the cells are legalized. Clock ports and ports held by
# case analysis never had one, and an inverter that the repair put in the
# buffer's place serves as well.

set port_block [ord::get_db_block]
set port_restored {}

proc port_logic_loads { iterms } {
  set logic {}
  foreach iterm $iterms {
    set master [[[$iterm getInst] getMaster] getName]
    if {![regexp {^sky130_fd_sc_hd__(clk)?(buf|bufbuf|inv)_[0-9]+$} $master]} {
      lappend logic $iterm
    }
  }
  return $logic
}

foreach bterm [$port_block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pin [sta::get_port_pin [get_ports [$bterm getName]]]
  if {[sta::is_clock_src $pin] || [sta::pin_case_logic_value $pin] ne "X"} {
    continue
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] ne "INPUT" || [llength [port_logic_loads $iterms]] == 0} {
    continue
  }
  set location [$bterm getFirstPinLocation]
  set x [expr {[lindex $location 1] / double([$port_block getDbUnitsPerMicron])}]
  set y [expr {[lindex $location 2] / double([$port_block getDbUnitsPerMicron])}]
  set name [string map {[ _ ] _} [$bterm getName]]
  set loads {}
  foreach iterm $iterms {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -load_pins $loads -location [list $x $y] \
    -buffer_name port_buffer_$name -net_name port_buffer_${name}_net
  lappend port_restored [$bterm getName]
}

puts "Port buffers restored: [llength $port_restored] ([join $port_restored {, }])"
