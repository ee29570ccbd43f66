# Modulator port against the modulator's own clock, a set time after the PLL pins

source [file join [file dirname [info script]] read_layout.tcl]

set out [open $::env(REPORT) w]
puts $out "parasitics $parasitics"
puts $out "mode $mode"
puts $out "corner $corner"

set inputs [get_ports mod_ready]
set outputs [get_ports {mod_sample* mod_channel* mod_valid}]
puts $out "ports [llength $inputs] inputs [llength $outputs] outputs"

# Port registers
set clock_pins {}
foreach pin [all_registers -rise_clock dsp_clk -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [$pin instance]] $pin
}
set port_registers {}
foreach pin [concat [get_fanin -to $outputs -startpoints_only] [get_fanout -from $inputs -endpoints_only]] {
  set register [get_full_name [$pin instance]]
  if { $register eq "" } {
    continue
  }
  if { ![dict exists $clock_pins $register] } {
    puts $out "stray $register"
    continue
  }
  dict set port_registers $register [dict get $clock_pins $register]
}

# Mean dsp_clk arrival at those registers, midway between early and late, as the
# constraints take it for the port delays
set total 0.0
dict for {register pin} $port_registers {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  set total [expr { $total + ($early + $late) / 2.0 }]
}
set count [dict size $port_registers]
set mean [expr { $count ? $total / $count : 0.0 }]
puts $out [format "arrival %d %.4f" $count $mean]

# The modulator's tree is taken to be built to the same latency as ours at ss
# and to speed up with the corner as ours does. In a fast-corner session its
# latency is therefore scaled by our own mean arrival here over that at ss.
set latency $::env(MODULATOR_LATENCY)
if { [info exists ::env(SLOW_ARRIVAL)] && $::env(SLOW_ARRIVAL) ne "" } {
  set latency [expr { $latency * $mean / $::env(SLOW_ARRIVAL) }]
}
puts $out [format "latency %.4f" $latency]

# The modulator clock runs at the dsp_clk period with its edge a fixed source
# latency after the PLL pins. The constraints' own port delays, which count from
# the mean register arrival, stay in place beside these ones.
set period [get_property [get_clocks dsp_clk] period]
create_clock -name modulator_clk -period $period
set_clock_latency -source $latency [get_clocks modulator_clk]
set_clock_uncertainty -setup $::env(SETUP_UNCERTAINTY) [get_clocks modulator_clk]
set_clock_uncertainty -hold $::env(HOLD_UNCERTAINTY) [get_clocks modulator_clk]

set_input_delay -clock modulator_clk -max $::env(INPUT_MAX) -add_delay $inputs
set_input_delay -clock modulator_clk -min $::env(INPUT_MIN) -add_delay $inputs
set_output_delay -clock modulator_clk -max $::env(OUTPUT_MAX) -add_delay $outputs
set_output_delay -clock modulator_clk -min $::env(OUTPUT_MIN) -add_delay $outputs
puts $out "period $period"

# Worst path through each port, launched by the modulator clock at the inputs
# and captured by it at the outputs, for the checks of this corner
foreach side $::env(PATH_DELAYS) {
  foreach direction { from to } {
    set ends [find_timing_paths -$direction [get_clocks modulator_clk] -path_delay $side \
      -group_path_count 1000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
      set path [$end path]
      set start [get_full_name [[$path start_path] pin]]
      set finish [get_full_name [$end pin]]
      set port [expr { $direction eq "from" ? $start : $finish }]
      puts $out [format "path %s %s %s %s %.4f %.4f %.4f" $side $port $start $finish \
        [sta::time_sta_ui [$end slack]] [sta::time_sta_ui [$end data_arrival_time]] \
        [sta::time_sta_ui [$end data_required_time]]]
    }
    if { [llength $ends] } {
      report_checks -$direction [get_clocks modulator_clk] -path_delay $side -format full_clock_expanded \
        -fields { input_pin } -digits 3
    }
  }
}

puts $out "end"
close $out
