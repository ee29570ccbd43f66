# Root trim of the dsp tree, shared by the clock tree step and the ECO

# Parasitics are estimated again after each change, unless the caller sets
# ::trim_parasitics otherwise, as the ECO does with extracted ones
if { ![info exists ::trim_parasitics] } {
  set ::trim_parasitics {estimate_parasitics -placement}
}

# Mean nominal arrival of dsp_clk at its rising-edge registers, macros and clock
# gates left out as the port budgets leave them out. The late derate is taken off.
proc mean_dsp_arrival { } {
  set sum 0.0
  set count 0
  foreach pin [all_registers -rise_clock dsp_clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if { [[$inst getMaster] getType] eq "BLOCK" || [string match *dlclkp* [[$inst getMaster] getName]] } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e3 } {
      set sum [expr { $sum + $arrival / 1.05 }]
      incr count
    }
  }
  return [expr { $sum / $count }]
}

# Gives a buffer or inverter the size of its family that brings the measure nearest
# the target, and returns the error left
proc size_to_target { inst measure target } {
  if { ![regexp {^(sky130_fd_sc_hd__(clk)?(buf|inv))_\d+$} [[$inst getMaster] getName] -> family] } {
    return [expr { abs($target - [eval $measure]) }]
  }
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set best_master [$inst getMaster]
  set best_error [expr { abs($target - [eval $measure]) }]
  foreach size {1 2 4 6 8 12 16} {
    set master [[ord::get_db] findMaster ${family}_$size]
    if { $master eq "NULL" } {
      continue
    }
    $inst swapMaster $master
    eval $::trim_parasitics
    set error [expr { abs($target - [eval $measure]) }]
    if { $error < $best_error } {
      set best_error $error
      set best_master $master
    }
  }
  $inst swapMaster $best_master
  $inst setDoNotTouch $held
  eval $::trim_parasitics
  return $best_error
}

proc pin_arrival { iterm } {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [expr { [get_property $pin arrival_max_rise] / 1.05 }]
}

proc mux_output_net { } {
  return [get_nets -of_objects [get_pins u_dsp_clock_mux.u_or/X]]
}

# The tree is built to balance its sinks, not to a latency. Cells between the dsp
# clock mux and the root of the tree bring the mean arrival up to the target, where
# the modulator's clock lands: each round tries every cell and keeps the one that
# comes nearest, if any comes nearer than the tree stands. A whole cell moves the
# mean by 0.15 ns or more, so the first cell behind the mux then takes the size of
# its family that lands nearest the target. Cells are added only where
# adding is allowed, since the ECO prices new nets only by estimates.
proc trim_dsp_root { target adding } {
  set block [ord::get_db_block]
  set trim_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
    sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_2
    sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s50_2}
  set mux_or [$block findInst u_dsp_clock_mux.u_or]
  set mux_location [lmap value [$mux_or getLocation] {
    expr { $value / double([$block getDbUnitsPerMicron]) }
  }]

  # The mux cells are dont_touch, which also bars new cells at their pins
  $mux_or setDoNotTouch 0
  for { set round 0 } { $adding && $round < 8 } { incr round } {
    set mean [mean_dsp_arrival]
    utl::report [format "dsp_clk mean arrival %.3f ns, target %.3f ns" $mean $target]
    set best_cell ""
    set best_error [expr { abs($target - $mean) }]
    if { $best_error < 0.02 } {
      break
    }
    foreach cell $trim_cells {
      begin_trial
      insert_buffer -buffer_cell $cell -net [mux_output_net] -location $mux_location \
        -buffer_name dsp_clk_trim -net_name dsp_clk_trim_net
      eval $::trim_parasitics
      set error [expr { abs($target - [mean_dsp_arrival]) }]
      end_trial -undo
      if { $error < $best_error } {
        set best_error $error
        set best_cell $cell
      }
    }
    if { $best_cell eq "" } {
      break
    }
    set trim [insert_buffer -buffer_cell $best_cell -net [mux_output_net] -location $mux_location \
      -buffer_name dsp_clk_trim -net_name dsp_clk_trim_net]
    set_dont_touch $trim
    eval $::trim_parasitics
  }
  $mux_or setDoNotTouch 1

  set first ""
  foreach iterm [[[$mux_or findITerm X] getNet] getITerms] {
    if { [$iterm isInputSignal] } {
      set first [$iterm getInst]
    }
  }
  size_to_target $first mean_dsp_arrival $target
  utl::report [format "%s as %s: dsp_clk mean arrival %.3f ns" [$first getName] \
    [[$first getMaster] getName] [mean_dsp_arrival]]
  return $first
}
