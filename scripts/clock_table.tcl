# Slack by clock and clock arrival at every tree sink, for one mode and corner

source [file join [file dirname [info script]] read_layout.tcl]

set out [open $::env(REPORT) w]
puts $out "parasitics $parasitics"
puts $out "mode $mode"
puts $out "corner $corner"
puts $out "database [file tail $::env(DATABASE)]"
foreach clock [all_clocks] {
  puts $out "clock [get_name $clock] [get_property $clock period]"
}

# Worst path to every endpoint, by the clock that captures it. An endpoint can
# appear in several path groups, so its worst slack is kept once per clock.
foreach side { max min } {
  set worst [dict create]
  set ends [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  foreach end $ends {
    set clock [$end target_clk]
    set name [expr { $clock eq "NULL" ? "unclocked" : [get_name $clock] }]
    set pin [get_full_name [$end pin]]
    set slack [sta::time_sta_ui [$end slack]]
    if { ![dict exists $worst $name $pin] || $slack < [dict get $worst $name $pin] } {
      dict set worst $name $pin $slack
    }
  }
  dict for { name pins } $worst {
    set wns ""
    set tns 0.0
    dict for { pin slack } $pins {
      if { $wns eq "" || $slack < $wns } {
        set wns $slack
      }
      if { $slack < 0 } {
        set tns [expr { $tns + $slack }]
      }
    }
    puts $out [format "check %s %s %d %.4f %.4f" $side $name [dict size $pins] $wns $tns]
  }
}

# Clock trees by their root pins: the three clock muxes, and each clock port up
# to the mux it feeds. A walk stops at another tree's root.
set roots [dict create \
  dsp_mux u_dsp_clock_mux.u_or/X \
  bclk_mux u_bclk_mux.u_or/X \
  hclk_mux u_hclk_mux.u_mux/X]
set root_cells {}
dict for { tree pin } $roots {
  lappend root_cells [get_full_name [get_cells -of_objects [get_pins $pin]]]
}
foreach port { pll48_clk pll44_clk i2s_bclk aes_bclk hclk scan_clk } {
  dict set roots $port $port
}

# Sinks are clock pins of registers, latches and macros. A cell whose output
# carries a clock in this mode (buffer, inverter, clock gate) is walked through.
proc tree_sinks { root_net stops } {
  set sinks {}
  set nets [list $root_net]
  set seen [dict create]
  while { [llength $nets] } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set name [get_full_name $cell]
      if { $name in $stops || [dict exists $seen [get_full_name $load]] } {
        continue
      }
      dict set seen [get_full_name $load] 1
      set clocked 0
      foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if { [sta::is_clock $output] } {
          lappend nets [get_nets -of_objects $output]
          set clocked 1
        }
      }
      if { !$clocked && [get_property $load is_register_clock] } {
        lappend sinks $load
      }
    }
  }
  return $sinks
}

# Arrival of each clock at a sink's active transition, early and late, counted
# from the clock edge that launched it. Falling-edge flops act on the fall.
dict for { tree root } $roots {
  if { [string first / $root] >= 0 } {
    set start [get_nets -of_objects [get_pins $root]]
  } else {
    # The timer finds no net of a port object, so the net is taken by the port's name
    set start [get_nets $root]
  }
  foreach sink [tree_sinks $start $root_cells] {
    set name [get_full_name $sink]
    set transition [expr { [regexp {/CLK_N$} $name] ? "f" : "r" }]
    with_output_to_variable text [list report_arrival -digits 5 $sink]
    set found 0
    foreach line [split $text "\n"] {
      if { ![regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_early rise_late \
               fall_early fall_late] } {
        continue
      }
      if { $transition eq "r" } {
        set early $rise_early
        set late $rise_late
      } else {
        set early $fall_early
        set late $fall_late
      }
      if { $early eq "---" } {
        continue
      }
      set waveform [[lindex [get_clocks $clock] 0] waveform]
      set edge_time [sta::time_sta_ui [lindex $waveform [expr { $edge eq "^" ? 0 : 1 }]]]
      puts $out [format "sink %s %s %s %.5f %.5f" $tree $clock $name [expr { $early - $edge_time }] \
        [expr { $late - $edge_time }]]
      set found 1
    }
    if { !$found } {
      puts $out "sink $tree none $name"
    }
  }
}

puts $out "end"
close $out
