# Clock tree: scan clock distribution and the choice of tree, ahead of the tree builder

source [file join [file dirname [info script]] tie_padding.tcl]

# Hooks run inside a procedure, so values that procedures read are global
set ::tree_block [ord::get_db_block]
set ::tree_units [$::tree_block getDbUnitsPerMicron]

proc iterm_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc instance_centre { name } {
  set box [[$::tree_block findInst $name] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $::tree_units }] \
    [expr { ([$box yMin] + [$box yMax]) / 2.0 / $::tree_units }]]
}

# A chain of repeaters in front of one load pin, built from the load back to the
# source through the given points. Returns the nets of the chain. The mux cells are
# dont_touch, which also bars new cells at their pins, so the load is freed meanwhile.
proc repeater_chain { load points } {
  set nets {}
  set buffers {}
  set load_inst [$::tree_block findInst [lindex [split $load /] 0]]
  set held [$load_inst isDoNotTouch]
  $load_inst setDoNotTouch 0
  set pin [get_pins $load]
  set index 0
  foreach point [lreverse $points] {
    set name scan_clk_repeater_[string map {. _ / _} [lindex [split $load /] 0]]_$index
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_16 -load_pins $pin \
      -location $point -buffer_name $name -net_name ${name}_net]
    lappend buffers $buffer
    lappend nets [get_name [get_nets -of_objects [get_pins [get_name $buffer]/X]]]
    set pin [get_pins [get_name $buffer]/A]
    incr index
  }
  $load_inst setDoNotTouch $held
  set_dont_touch $buffers
  return $nets
}

# scan_clk
# The port drives the scan branch of the dsp clock mux beside it and nothing else, so
# that shift sees the same wire ahead of the mux as f48 and f44. The bit-clock mux on
# the west edge and the hclk test mux on the north edge get repeater chains of their
# own, which the tree builder leaves alone.
set scan_net [$::tree_block findNet scan_clk]
set far_loads {}
foreach iterm [$scan_net getITerms] {
  if { [$iterm isInputSignal] && [iterm_name $iterm] ne "u_dsp_clock_mux.u_gate_scan/CLK" } {
    lappend far_loads [iterm_name $iterm]
  }
}
set core [$::tree_block getCoreArea]
set rail_y [expr { [$core yMin] / double($::tree_units) + 5 }]
set stage_length 900.0
lassign [instance_centre u_dsp_clock_mux.u_gate_scan] pin_x pin_y
set skipped [list scan_clk]
foreach load $far_loads {
  # Repeaters at even steps along an L from the pin to the load: along the bottom
  # rows and under hb_ram first for the bit-clock mux, straight up the centre
  # channel for the hclk test mux
  lassign [instance_centre [lindex [split $load /] 0]] load_x load_y
  set run [expr { abs($load_x - $pin_x) }]
  set rise [expr { abs($load_y - $rail_y) }]
  set stages [expr { int(ceil(($run + $rise) / $stage_length)) }]
  set points {}
  for { set stage 0 } { $stage < $stages } { incr stage } {
    set along [expr { $stage * ($run + $rise) / $stages }]
    if { $along <= $run } {
      lappend points [list [expr { $pin_x + ($load_x > $pin_x ? $along : -$along) }] $rail_y]
    } else {
      lappend points [list $load_x [expr { $rail_y + $along - $run }]]
    }
  }
  lappend skipped {*}[repeater_chain $load $points]
}
set_cts_config -skip_nets $skipped
utl::report "scan_clk: [llength $far_loads] far loads on repeater chains, nets left to the chains: $skipped"

# SRAM clock pins
# The clock pins of the nine macros lie at the far ends of the coefficient and
# history rows, and as sinks of the tree they make it deeper for every register.
# They are taken off here and hung on the finished tree by flow/post_cts.tcl, each
# behind a copy of the leaf cell nearest to it.
set ::detached_pins {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lappend ::detached_pins $iterm
  $iterm disconnect
}
utl::report "[llength $::detached_pins] SRAM clock pins taken off the tree"

# Choice of tree
# The tree builder's latency moves by several tenths of a nanosecond with the size of
# its sink clusters and the slew it aims at, from one placement to the next and even
# from one call to the next. Each pair from CTS_CLUSTER_SIZES and CTS_MAX_SLEWS (0 for
# the tree builder's own) builds a tree on this placement, and the one whose latest
# dsp_clk sink comes earliest stands. The post-tree script then trims its root to the
# target mean.
proc latest_dsp_arrival { } {
  set latest 0.0
  foreach pin [all_registers -clock dsp_clk -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && $arrival > $latest && $arrival < 1e3 } {
      set latest $arrival
    }
  }
  # Late derate off, so that the figure is the nominal arrival
  return [expr { $latest / 1.05 }]
}

repair_clock_inverters
set base_args [expr { [info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : "" }]
set best_args ""
set best_latest 1e9
foreach size $::env(CTS_CLUSTER_SIZES) {
  foreach slew $::env(CTS_MAX_SLEWS) {
    set args $base_args
    if { $size > 0 } {
      lappend args -sink_clustering_size $size
    }
    if { $slew > 0 } {
      lappend args -max_slew $slew
    }
    begin_trial
    clock_tree_synthesis {*}$args
    estimate_parasitics -placement
    set latest [latest_dsp_arrival]
    utl::report [format "Tree with %s: latest dsp_clk sink %.3f ns" \
      [expr { [llength $args] ? $args : "the tree builder's own settings" }] $latest]
    if { $latest < $best_latest } {
      end_trial -keep
      set best_latest $latest
      set best_args $args
    } else {
      end_trial -undo
    }
  }
}
utl::report [format "Tree kept: %s, latest dsp_clk sink %.3f ns" $best_args $best_latest]

# The flow's own call only keeps the standing tree. It calls repair_clock_inverters
# once more ahead of that, which would copy the tree's inverters out to their loads,
# so that command does nothing from here on.
set ::env(CTS_ARGS) -keep_tree
rename ::repair_clock_inverters ::flow_repair_clock_inverters
proc ::repair_clock_inverters { args } {}
