# Port arcs of the routed database, timed as the hand-off timing model sees them

foreach liberty $::env(LIBERTY_FILES) {
  read_liberty $liberty
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# The mode's written constraints, less what a timing model leaves to the chip:
# port delays, drives, loads, derates and uncertainty
set source [open $::env(SDC)]
set text [read $source]
close $source
set dropped {^set_(input_delay|output_delay|driving_cell|load|timing_derate|clock_uncertainty|input_transition) }
set kept {}
foreach line [split $text \n] {
  if { [regexp $dropped $line] } {
    if { [string index $line end] eq "\\" } {
      error "compare_models: a dropped command continues on the next line: $line"
    }
    continue
  }
  lappend kept $line
}
set reference $::env(WORK)/reference.sdc
set stream [open $reference w]
puts $stream [join $kept \n]
close $stream
read_sdc $reference

# Each clock's source port. A generated clock takes the port of its master.
set source_port {}
foreach clock [all_clocks] {
  if { ![get_property $clock is_generated] } {
    dict set source_port [get_name $clock] [get_full_name [get_property $clock sources]]
  }
}
foreach { whole name master } [regexp -all -inline \
    {create_generated_clock -name (\S+) [^\n]*-master_clock \[get_clocks \{([^\}]+)\}\]} $text] {
  dict set source_port $name [dict get $source_port $master]
}
foreach clock [all_clocks] {
  if { ![dict exists $source_port [get_name $clock]] } {
    error "compare_models: no master found for clock [get_name $clock]"
  }
}

set out [open $::env(REPORT) w]
puts $out "spef [file tail $::env(SPEF)]"
puts $out "sdc [file tail $::env(SDC)]"

set inputs [get_ports $::env(INPUT_PORTS)]
set outputs [get_ports $::env(OUTPUT_PORTS)]
set_load $::env(OUTPUT_LOAD) $outputs
foreach port [concat $inputs $outputs] {
  puts $out "port [get_full_name $port] [get_property $port direction]"
}

foreach slew $::env(SLEWS) {
  set_input_transition $slew [all_inputs]
  puts $out "slew $slew"

  foreach clock_port [lsort -unique [dict values $source_port]] {
    set related {}
    dict for { name port } $source_port {
      if { $port eq $clock_port } {
        lappend related $name
      }
    }
    set related [get_clocks $related]

    # Setup and hold at each input against the clocks of this port. The data
    # leaves the pin at the clock edge, so that the check's margin is the
    # arrival less the required time, moved back by the capture edge.
    set_input_delay 0 -clock [get_clocks $clock_port] $inputs
    foreach port $inputs {
      foreach edge { rise fall } {
        foreach side { max min } {
          set ends [find_timing_paths -${edge}_from $port -to $related -path_delay $side \
            -group_path_count 100000 -endpoint_path_count 1]
          foreach end $ends {
            if { ![$end is_check] } {
              continue
            }
            set clock [$end target_clk]
            set period [get_property $clock period]
            set edge_time [expr { [$end target_clk_time] * 1e9 }]
            set clock_edge [expr { abs(fmod($edge_time, $period)) < 1e-6 ? "rise" : "fall" }]
            set arrival [$end data_arrival_time]
            set required [$end data_required_time]
            if { $side eq "max" } {
              set margin [expr { ($arrival - $required) * 1e9 + $edge_time }]
            } else {
              set margin [expr { ($required - $arrival) * 1e9 - $edge_time }]
            }
            puts $out [format "check %s %s %s %s %s %s %.5f %s" [get_full_name $port] $edge \
              $clock_port $clock_edge [$end check_role] $side $margin [get_full_name [$end pin]]]
          }
        }
      }
    }

    # Clock edge to each output, launched by the clocks of this port
    set_output_delay 0 -clock [get_clocks $clock_port] $outputs
    foreach port $outputs {
      foreach clock_edge { rise fall } {
        foreach edge { rise fall } {
          foreach side { max min } {
            set ends [find_timing_paths -${clock_edge}_from $related -${edge}_to $port \
              -path_delay $side -group_path_count 1 -endpoint_path_count 1]
            foreach end $ends {
              set arrival [expr { [$end data_arrival_time] * 1e9 }]
              if { $clock_edge eq "fall" } {
                set arrival [expr { $arrival - [get_property [$end startpoint_clock] period] / 2.0 }]
              }
              puts $out [format "output %s %s %s %s %s %.5f %s" [get_full_name $port] $edge \
                $clock_port $clock_edge $side $arrival [get_full_name [$end startpoint]]]
            }
          }
        }
      }
    }
    unset_output_delay -clock [get_clocks $clock_port] $outputs
    unset_input_delay -clock [get_clocks $clock_port] $inputs
  }
}

puts $out "end"
close $out
