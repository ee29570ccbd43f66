# Modulator port against the modulator's own clock, a fixed time after the PLL pins

source [file join [file dirname [info script]] read_layout.tcl]

set out [open $::env(REPORT) w]
puts $out "parasitics $parasitics"
puts $out "mode $mode"
puts $out "corner $corner"

# The modulator clock runs at the dsp_clk period with its edge a fixed source
# latency after the PLL pins. The constraints' own port delays, which count from
# the mean register arrival, stay in place beside these ones.
set period [get_property [get_clocks dsp_clk] period]
create_clock -name modulator_clk -period $period
set_clock_latency -source $::env(MODULATOR_LATENCY) [get_clocks modulator_clk]
set_clock_uncertainty -setup $::env(SETUP_UNCERTAINTY) [get_clocks modulator_clk]
set_clock_uncertainty -hold $::env(HOLD_UNCERTAINTY) [get_clocks modulator_clk]

set inputs [get_ports mod_ready]
set outputs [get_ports {mod_sample* mod_channel* mod_valid}]
set_input_delay -clock modulator_clk -max $::env(INPUT_MAX) -add_delay $inputs
set_input_delay -clock modulator_clk -min $::env(INPUT_MIN) -add_delay $inputs
set_output_delay -clock modulator_clk -max $::env(OUTPUT_MAX) -add_delay $outputs
set_output_delay -clock modulator_clk -min $::env(OUTPUT_MIN) -add_delay $outputs
puts $out "period $period"
puts $out "ports [llength $inputs] inputs [llength $outputs] outputs"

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
