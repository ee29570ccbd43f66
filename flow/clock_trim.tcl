# Pads on the groups of the dsp tree, shared by the clock tree step and the ECO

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

# An SRAM port's clock gate, which drives the macro's pin alone, ends its branch
# as the pin would
proc macro_gate { inst } {
  if { ![regexp {dlclkp} [[$inst getMaster] getName]] } {
    return 0
  }
  foreach load [[[output_iterm $inst] getNet] getITerms] {
    if { [$load isInputSignal] && [[[$load getInst] getMaster] getType] eq "BLOCK" } {
      return 1
    }
  }
  return 0
}

# Pads in front of a group's entry, from the first to the one at the entry
proc pads_before { entry } {
  set pads {}
  set driver [net_driver [$entry getNet]]
  while { $driver ne "" && [string match dsp_tree_pad* [$driver getName]] } {
    set pads [linsert $pads 0 $driver]
    set driver [net_driver [[input_iterm $driver] getNet]]
  }
  return $pads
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
      if { [$load isInputSignal] && (![clock_cell [[$load getInst] getMaster]] || [macro_gate [$load getInst]])
           && ![antenna_cell [[$load getInst] getMaster]] } {
        set leaf 1
        break
      }
    }
    if { !$leaf } {
      continue
    }
    set entry [input_iterm $inst]
    dict set groups $name [list $entry [pads_before $entry]]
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
    # A pad that leaves the group further from the target than the group stands
    # without it goes again: the fastest pad adds about 0.15 ns, and kept pads
    # carried some groups 0.2 ns past the target (layout of commit c2c82e3)
    while { [drop_pad_if_nearer $entry_pin $measure $target] } {}
    set pads [pads_before $entry_pin]
    # A group still short of the target with no pad takes a clkbuf_8 for its
    # clkbuf_16 leaf, a step of some 20 ps, if it drives twelve sinks at most
    # (more would near the 150 ps of clock slew at the typical corner) and if
    # that lands it nearer the target
    set leaf [$entry_pin getInst]
    if { [llength $pads] == 0 && $target - [eval $measure] >= 0.02 &&
         [llength [dict get $sinks $entry]] <= 12 &&
         [[$leaf getMaster] getName] eq "sky130_fd_sc_hd__clkbuf_16" } {
      set error_before [expr { abs($target - [eval $measure]) }]
      set held [$leaf isDoNotTouch]
      $leaf setDoNotTouch 0
      replace_cell [$leaf getName] sky130_fd_sc_hd__clkbuf_8
      eval $::trim_parasitics
      if { abs($target - [eval $measure]) >= $error_before } {
        replace_cell [$leaf getName] sky130_fd_sc_hd__clkbuf_16
        eval $::trim_parasitics
      }
      $leaf setDoNotTouch $held
    }
    utl::report [format "dsp_clk group %s (%s): %d sinks, mean %.3f ns (was %.3f), pads %s" $entry \
      [regsub {sky130_fd_sc_hd__} [[$leaf getMaster] getName] {}] \
      [llength [dict get $sinks $entry]] [eval $measure] [dict get $means $entry] \
      [lmap cell $pads { regsub {sky130_fd_sc_hd__} [[$cell getMaster] getName] {} }]]
  }
  return $target
}
set ::tree_pad_count 0
set ::dropped_pad_nets {}
set ::readded_pads {}

# Takes out the pad that drives a group's entry if the group then lands nearer the
# target, and puts it back otherwise. Returns 1 if it went. The net that the pad
# was driven from now reaches the entry, so it is noted for routing again.
proc drop_pad_if_nearer { entry_pin measure target } {
  set entry_net [$entry_pin getNet]
  set pad [net_driver $entry_net]
  if { $pad eq "" || ![string match dsp_tree_pad* [$pad getName]] } {
    return 0
  }
  set error_with [expr { abs($target - [eval $measure]) }]
  set name [$pad getName]
  set master [[$pad getMaster] getName]
  set location [lmap value [$pad getLocation] { expr { $value / 1000.0 } }]
  set input_net [[input_iterm $pad] getNet]
  set entry_inst [$entry_pin getInst]
  set held [$entry_inst isDoNotTouch]
  $entry_inst setDoNotTouch 0
  foreach load [$entry_net getITerms] {
    if { [$load isInputSignal] } {
      $load disconnect
      $load connect $input_net
    }
  }
  $pad setDoNotTouch 0
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $entry_net
  eval $::trim_parasitics
  set error_without [expr { abs($target - [eval $measure]) }]
  if { $error_without < $error_with } {
    $entry_inst setDoNotTouch $held
    lappend ::dropped_pad_nets [$input_net getName]
    utl::report [format "dsp_clk pad %s out: error %.3f ns without it, %.3f with it" $name $error_without $error_with]
    return 1
  }
  set pad [insert_buffer -buffer_cell $master -load_pins [get_pins "[$entry_inst getName]/[[$entry_pin getMTerm] getName]"] \
    -location $location -buffer_name $name -net_name ${name}_net]
  [sta::sta_to_db_inst $pad] setDoNotTouch 1
  lappend ::readded_pads [get_name $pad]
  $entry_inst setDoNotTouch $held
  eval $::trim_parasitics
  return 0
}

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
