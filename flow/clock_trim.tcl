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
  replace_cell [$inst getName] [$best_master getName]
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

# Groups of the dsp tree
# Each leaf of the tree, a cell named dsp_tree_* that drives clock pins of
# registers, latches or macros, is a group. Pad cells (dsp_tree_pad*) stand
# in front of it, and its sinks are the clock pins that it drives.
proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc input_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getSigType] ni {POWER GROUND} } {
      return $iterm
    }
  }
  return ""
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_cell { master } {
  return [expr { [$master getType] ne "BLOCK" && [regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)|dlclkp} [$master getName]] }]
}

# Antenna diodes hang on long tree nets and are no sinks
proc antenna_cell { master } {
  return [regexp {__diode} [$master getName]]
}

proc tree_groups { } {
  set groups [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { ![string match dsp_tree_* $name] || [string match dsp_tree_pad* $name] } {
      continue
    }
    set leaf 0
    foreach load [[[output_iterm $inst] getNet] getITerms] {
      if { [$load isInputSignal] && ![clock_cell [[$load getInst] getMaster]] && ![antenna_cell [[$load getInst] getMaster]] } {
        set leaf 1
        break
      }
    }
    if { !$leaf } {
      continue
    }
    set entry [input_iterm $inst]
    set pads {}
    set driver [net_driver [$entry getNet]]
    while { $driver ne "" && [string match dsp_tree_pad* [$driver getName]] } {
      set pads [linsert $pads 0 $driver]
      set driver [net_driver [[input_iterm $driver] getNet]]
    }
    dict set groups $name [list $entry $pads]
  }
  return $groups
}

proc tree_sinks_below { inst } {
  set sinks {}
  set cells [list $inst]
  while { [llength $cells] } {
    set cell [lindex $cells end]
    set cells [lrange $cells 0 end-1]
    foreach output [$cell getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
        continue
      }
      foreach load [[$output getNet] getITerms] {
        if { ![$load isInputSignal] || [antenna_cell [[$load getInst] getMaster]] } {
          continue
        }
        set master [[$load getInst] getMaster]
        if { [$master getType] ne "BLOCK" && [regexp {__(clk)?(buf|inv|dlybuf|dlygate|dlymetal)|dlclkp} [$master getName]] } {
          lappend cells [$load getInst]
        } else {
          lappend sinks "[[$load getInst] getName]/[[$load getMTerm] getName]"
        }
      }
    }
  }
  return $sinks
}

proc mean_sink_arrival { sinks } {
  set sum 0.0
  set count 0
  foreach sink $sinks {
    set arrival [get_property [get_pins $sink] arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e3 } {
      set sum [expr { $sum + $arrival / 1.05 }]
      incr count
    }
  }
  return [expr { $count ? $sum / $count : 0.0 }]
}

# Pad cells from fastest to slowest
set ::pad_cells {clkbuf_16 clkbuf_8 clkbuf_4 clkbuf_2 clkbuf_1 clkdlybuf4s15_2 clkdlybuf4s18_2
  clkdlybuf4s25_2 clkdlybuf4s50_2}

# Every group's mean arrival is brought to the target, or to the latest group's
# mean if no target is given: by the size of its pads and, where adding is
# allowed, by new pads in front of it. A group later than the target is left as
# it stands. Returns the target.
proc balance_tree_groups { target adding } {
  set groups [tree_groups]
  set sinks [dict create]
  set means [dict create]
  dict for { entry record } $groups {
    set inst [[lindex $record 0] getInst]
    dict set sinks $entry [tree_sinks_below $inst]
    dict set means $entry [mean_sink_arrival [dict get $sinks $entry]]
  }
  if { $target eq "" } {
    set target [tcl::mathfunc::max {*}[dict values $means]]
  }
  set count 0
  dict for { entry record } $groups {
    lassign $record entry_pin pads
    set measure [list mean_sink_arrival [dict get $sinks $entry]]
    if { [dict get $means $entry] >= $target - 0.02 && [llength $pads] == 0 } {
      continue
    }
    for { set round 0 } { $round < 4 } { incr round } {
      if { [llength $pads] } {
        pad_to_target [lindex $pads end] $measure $target
      }
      if { !$adding || $target - [eval $measure] < 0.02 } {
        break
      }
      # Another pad, beside the group's entry
      set name dsp_tree_pad[incr ::tree_pad_count]
      set location [lmap value [[$entry_pin getInst] getLocation] { expr { $value / 1000.0 } }]
      set held [[$entry_pin getInst] isDoNotTouch]
      [$entry_pin getInst] setDoNotTouch 0
      set pad [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 \
        -load_pins [get_pins $entry/[[$entry_pin getMTerm] getName]] -location $location \
        -buffer_name $name -net_name ${name}_net]
      [$entry_pin getInst] setDoNotTouch $held
      set pad [sta::sta_to_db_inst $pad]
      $pad setDoNotTouch 1
      set pads [linsert $pads 0 $pad]
      eval $::trim_parasitics
    }
    # Each pad once more, from the first, since a new pad leaves the earlier ones
    # sized for less
    if { [llength $pads] > 1 } {
      foreach pad $pads {
        pad_to_target $pad $measure $target
      }
    }
    utl::report [format "dsp_clk group %s: %d sinks, mean %.3f ns (was %.3f), pads %s" $entry \
      [llength [dict get $sinks $entry]] [eval $measure] [dict get $means $entry] \
      [lmap cell $pads { regsub {sky130_fd_sc_hd__} [[$cell getMaster] getName] {} }]]
  }
  return $target
}
set ::tree_pad_count 0

# The pad size that brings the measure nearest the target
proc pad_to_target { inst measure target } {
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set best_master [$inst getMaster]
  set best_error [expr { abs($target - [eval $measure]) }]
  foreach cell $::pad_cells {
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__$cell]
    replace_cell [$inst getName] sky130_fd_sc_hd__$cell
    eval $::trim_parasitics
    set error [expr { abs($target - [eval $measure]) }]
    if { $error < $best_error } {
      set best_error $error
      set best_master $master
    }
  }
  replace_cell [$inst getName] [$best_master getName]
  $inst setDoNotTouch $held
  eval $::trim_parasitics
  return $best_error
}
