# Clock trees: scan clock distribution and the top of the dsp_clk tree, ahead of the tree builder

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
# source through the given points. The hclk chain starts with a clkbuf_8, whose
# input loads the scan_clk pin less, since every femtofarad there moves shift
# against f48; the bit-clock chain keeps its clkbuf_16, since the bit-clock tree
# has the least room in shift. Returns the nets of the chain. The mux cells are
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
    set cell [expr { $index == [llength $points] - 1 && [string match u_hclk_mux* $load] ? "clkbuf_8" : "clkbuf_16" }]
    set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__$cell -load_pins $pin \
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
# Each SRAM port has a clock gate of its own in front of its pin. The gates are
# taken off the mux output here, hung on branches of their own below, and moved
# beside their pins, so that the gated net is a short wire into the macro.
set ::detached_pins {}
set ::sram_gate_nets {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  set gate ""
  foreach load [[$iterm getNet] getITerms] {
    if { [$load isOutputSignal] && [regexp {dlclkp} [[[$load getInst] getMaster] getName]] } {
      set gate [$load getInst]
    }
  }
  if { $gate eq "" } {
    utl::error FLW 3 "SRAM clock pin [iterm_name $iterm] has no clock gate in front of it"
  }
  set box [$iterm getBBox]
  $gate setLocation [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
  lappend ::sram_gate_nets [[$iterm getNet] getName]
  set gate_clock [$gate findITerm CLK]
  lappend ::detached_pins $gate_clock
  $gate_clock disconnect
}

# dsp_clk tree
# The whole tree is our own, with few levels, since every clock buffer costs
# about 0.25 ns at the slow corner and the wire between them costs less: a root
# beside the mux under the south row's middle channel drives a trunk up that
# channel to hubs at the centre of the lane band, which drive the parts of each
# column and the SRAM branches, and every group of clock gates has a branch of
# its own from the mux. Parts drive leaves of at most 24 sinks, and
# flow/post_cts.tcl and the ECO put pad cells in front of the early leaves
# (specification, section Clock trees).
set ::tree_core [$::tree_block getCoreArea]
set ::tree_cells {}

proc microns { value } {
  return [expr { $value / double($::tree_units) }]
}

proc signal_iterm { inst direction } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction } {
      return $iterm
    }
  }
  return ""
}

proc iterm_centre { iterm } {
  set box [$iterm getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

# A clock buffer at a point, driven from a net, with a net of its own on its output.
# The point is kept inside the core; the detailed placer moves it to a free site.
proc tree_buffer { name master point input } {
  lassign $point x y
  set x [expr { max([microns [$::tree_core xMin]] + 5, min([microns [$::tree_core xMax]] - 5, $x)) }]
  set y [expr { max([microns [$::tree_core yMin]] + 2, min([microns [$::tree_core yMax]] - 5, $y)) }]
  set inst [odb::dbInst_create $::tree_block [[ord::get_db] findMaster sky130_fd_sc_hd__$master] $name]
  set net [odb::dbNet_create $::tree_block ${name}_net]
  $net setSigType CLOCK
  [signal_iterm $inst INPUT] connect $input
  [signal_iterm $inst OUTPUT] connect $net
  $inst setLocation [expr { round($x * $::tree_units) }] [expr { round($y * $::tree_units) }]
  $inst setPlacementStatus PLACED
  lappend ::tree_cells $inst
  return $net
}

proc output_pin { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc move_loads { loads net } {
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

repair_clock_inverters
set mux_or [$::tree_block findInst u_dsp_clock_mux.u_or]
set root_net [[$mux_or findITerm X] getNet]
lassign [instance_centre u_dsp_clock_mux.u_or] mux_x mux_y

# Sinks on the mux output, by kind
set registers {}
set gates {}
foreach iterm [$root_net getITerms] {
  if { ![$iterm isInputSignal] } {
    continue
  }
  if { [regexp {dlclkp} [[[$iterm getInst] getMaster] getName]] } {
    lappend gates $iterm
  } else {
    lappend registers $iterm
  }
}
utl::report "dsp_clk: [llength $registers] registers and latches, [llength $gates] clock gates and [llength $::detached_pins] SRAM clock pins"

# Hub at the centre of the lane band, between the south row's top edges and the
# north row's bottom edges, over the core's centre line. hb_ram stands in the
# band's west end and counts in neither row.
set core_y_centre [microns [expr { ([$::tree_core yMin] + [$::tree_core yMax]) / 2 }]]
set band_bottom 0
set band_top 1e9
foreach inst [$::tree_block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" || [string match *hb_ram* [$inst getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [microns [$box yMax]] < $core_y_centre } {
    set band_bottom [expr { max($band_bottom, [microns [$box yMax]]) }]
  } else {
    set band_top [expr { min($band_top, [microns [$box yMin]]) }]
  }
}
set hub_y [expr { ($band_bottom + $band_top) / 2 }]
set core_x0 [microns [$::tree_core xMin]]
set core_width [microns [$::tree_core dx]]
set hub_x [expr { $core_x0 + $core_width / 2 }]

# Trunk and hubs. An inverter beside the mux drives the trunk up the middle
# channel to the hub inverters, so that the hub nets are in phase with the mux:
# one for the SRAM clock pins of each half here, and below one or two for the
# registers of each column.
foreach iterm [concat $registers $gates] {
  $iterm disconnect
}
$mux_or setDoNotTouch 0
set trunk_net [tree_buffer dsp_tree_root clkinv_16 [list $mux_x [expr { $mux_y + 5 }]] $root_net]
$mux_or setDoNotTouch 1
set trunk_bottom [expr { $mux_y + 20 }]

set ::gate_branch_source [list $mux_or $mux_x $mux_y $root_net]
# Every group of clock gates hangs on a branch of its own from the mux, a
# clkbuf_16 beside it that drives the wire straight to its gates. Gated registers sit a level deeper than the rest and set the
# window's top: on gate hubs behind the trunk's root, which drove thirteen inputs
# (0.62 pF) in 0.50 ns, they landed latest of all, and on a second root
# inverter the mux's OR, driving 0.11 pF, took 0.13 ns longer for every sink
# (layouts of the run record "Global routing overflow").
proc gate_branch { index } {
  lassign $::gate_branch_source mux_or mux_x mux_y root_net
  $mux_or setDoNotTouch 0
  set net [tree_buffer dsp_tree_branch_gates$index clkbuf_16 [list $mux_x [expr { $mux_y + 25 + 5 * $index }]] $root_net]
  $mux_or setDoNotTouch 1
  return $net
}

# The hubs load the trunk with their inputs, so the light ones, those of the
# SRAM branches, are clkinv_8. A column hub drives up to 1,100 um to its
# column, and as a clkinv_8 it left 1.1 ns of slew there (layout of commit
# 1de6288), so the register hubs are clkinv_16.
set sram_hub_nets {}
foreach side {0 1} {
  lappend sram_hub_nets [tree_buffer dsp_tree_hub_srams$side clkinv_8 [list $hub_x $hub_y] $trunk_net]
}

proc column_of { x } {
  set column [expr { int(($x - [microns [$::tree_core xMin]]) / ([microns [$::tree_core dx]] / 4.0)) }]
  return [expr { max(0, min(3, $column)) }]
}

proc centroid { sinks } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $sinks {
    lassign [iterm_centre $iterm] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { $sum_x / [llength $sinks] }] [expr { $sum_y / [llength $sinks] }]]
}

# Our own subtree below a net, down to leaves each behind a clkbuf_16 at its
# centre. A net drives up to twelve leaves within 800 um; more are first split
# into two, four or eight compact parts behind a clkbuf_16 each, as few as let
# every part drive its leaves, since each level costs about 0.3 ns at the slow
# corner.
set ::leaf_size 24
set ::tree_fanout 12
set ::part_span 400.0

# A point on a macro (with a 5 um margin) moves to the macro's edge on the side
# of the given centroid; a point off every macro stays
proc off_macros { x y centroid } {
  lassign $centroid cx cy
  foreach inst [$::tree_block getInsts] {
    if { [[$inst getMaster] getType] ne "BLOCK" } {
      continue
    }
    set box [$inst getBBox]
    set x0 [expr { [microns [$box xMin]] - 5 }]
    set x1 [expr { [microns [$box xMax]] + 5 }]
    set y0 [expr { [microns [$box yMin]] - 5 }]
    set y1 [expr { [microns [$box yMax]] + 5 }]
    if { $x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1 } {
      continue
    }
    if { $cx < $x0 || $cx > $x1 } {
      set x [expr { $cx < $x0 ? $x0 : $x1 }]
    } elseif { $cy < $y0 || $cy > $y1 } {
      set y [expr { $cy < $y0 ? $y0 : $y1 }]
    } else {
      # The centroid lies on the macro too: the nearest edge
      set moves [list [list [expr { $x - $x0 }] $x0 $y] [list [expr { $x1 - $x }] $x1 $y] \
        [list [expr { $y - $y0 }] $x $y0] [list [expr { $y1 - $y }] $x $y1]]
      lassign [lindex [lsort -real -index 0 $moves] 0] - x y
    }
    break
  }
  return [list $x $y]
}

proc span { sinks } {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [iterm_centre $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}
proc split_into { sinks count } {
  if { $count <= 1 } {
    return [list $sinks]
  }
  set points {}
  foreach iterm $sinks {
    lappend points [concat [iterm_centre $iterm] [list $iterm]]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
  set sorted [lmap point [lsort -real -index $axis $points] { lindex $point 2 }]
  set first [expr { $count / 2 }]
  set cut [expr { round([llength $sorted] * double($first) / $count) }]
  return [concat [split_into [lrange $sorted 0 $cut-1] $first] \
    [split_into [lrange $sorted $cut end] [expr { $count - $first }]]]
}

# Parts made compact: starting from the halves, each sink goes to the nearest
# part's centre and the centres follow, for a fixed number of rounds
proc compact_parts { sinks count } {
  set parts [split_into $sinks $count]
  for { set round 0 } { $round < 10 } { incr round } {
    set centres [lmap part $parts { centroid $part }]
    set parts [lrepeat [llength $centres] {}]
    foreach iterm $sinks {
      lassign [iterm_centre $iterm] x y
      set best 0
      set best_distance 1e12
      set index 0
      foreach centre $centres {
        set distance [expr { abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1]) }]
        if { $distance < $best_distance } {
          set best_distance $distance
          set best $index
        }
        incr index
      }
      lset parts $best [concat [lindex $parts $best] [list $iterm]]
    }
    set parts [lsearch -all -inline -not -exact $parts {}]
  }
  return $parts
}

# Leaves: the sinks halved along the longer side until each half holds at most
# 24 sinks within 150 um, so that a clkbuf_16 drives them well under the slew limit
set ::leaf_span 150.0
proc leaves_of { sinks } {
  if { [llength $sinks] <= $::leaf_size && [span $sinks] <= $::leaf_span } {
    return [list $sinks]
  }
  set leaves {}
  foreach half [split_into $sinks 2] {
    lappend leaves {*}[leaves_of $half]
  }
  return $leaves
}

proc leaf_count { sinks } {
  return [llength [leaves_of $sinks]]
}

proc direct { sinks } {
  return [expr { [leaf_count $sinks] <= $::tree_fanout && [span $sinks] <= 2 * $::part_span }]
}

# The fewest compact parts, two, four or eight, whose leaves can each hang on
# one net
proc parts_of { sinks } {
  foreach count {2 4 8} {
    set parts [compact_parts $sinks $count]
    set ready 1
    foreach part $parts {
      if { ![direct $part] } {
        set ready 0
        break
      }
    }
    if { $ready } {
      return $parts
    }
  }
  # Eight parts that still leave one too large: that part is halved, beside the
  # others, rather than given a level of its own
  set flat {}
  foreach part $parts {
    if { [direct $part] } {
      lappend flat $part
    } else {
      lappend flat {*}[compact_parts $part 2]
    }
  }
  return $flat
}

proc subtree { name net sinks { count 0 } } {
  set leaves [leaves_of $sinks]
  set index 0
  if { $count == 0 && [direct $sinks] } {
    foreach part $leaves {
      move_loads $part [tree_buffer ${name}_$index clkbuf_16 [centroid $part] $net]
      incr index
    }
    return
  }
  foreach part [expr { $count ? [compact_parts $sinks $count] : [parts_of $sinks] }] {
    subtree ${name}_$index [tree_buffer ${name}_$index clkbuf_16 [centroid $part] $net] $part
    incr index
  }
}

# Registers and latches on the node of their column, below our own subtree
set by_column [dict create]
foreach iterm $registers {
  dict lappend by_column [column_of [lindex [iterm_centre $iterm] 0]] $iterm
}
# Parts farther than this from the band's centre hang on a second hub beside the
# column's own. Column 0's hub drove six parts from the west edge to the north
# strip and left 0.97 ns of slew at the far ones (run r2 of the run record
# "Global routing overflow").
set ::far_part_distance 1500.0
# A column hub drives at most seven parts, as many as column 1's hub drove at
# 0.44 pF on the layout of release 1.0; the farther ones share the second hub
set ::hub_parts 7
foreach column [lsort [dict keys $by_column]] {
  set sinks [dict get $by_column $column]
  set parts [expr { [direct $sinks] ? [leaves_of $sinks] : [parts_of $sinks] }]
  set hub [tree_buffer dsp_tree_hub$column clkinv_16 [list $hub_x $hub_y] $trunk_net]

  # The nearest parts, at most seven, share the column's hub
  set parts [lsort -real -index 0 [lmap part $parts {
    lassign [centroid $part] part_x part_y
    list [expr { abs($part_x - $hub_x) + abs($part_y - $hub_y) }] $part
  }]]
  set parts [lmap pair $parts { lindex $pair 1 }]
  set far_hub ""
  set near_count 0
  set index 0
  foreach part $parts {
    set name dsp_tree_c${column}_$index
    set part_hub $hub
    lassign [centroid $part] part_x part_y
    set far [expr { abs($part_x - $hub_x) + abs($part_y - $hub_y) > $::far_part_distance }]
    if { !$far } {
      incr near_count
    }
    if { $far || $near_count > $::hub_parts } {
      if { $far_hub eq "" } {
        set far_hub [tree_buffer dsp_tree_hub${column}_far clkinv_16 [list $hub_x $hub_y] $trunk_net]
      }
      set part_hub $far_hub
    }
    if { [direct $sinks] } {
      move_loads $part [tree_buffer $name clkbuf_16 [centroid $part] $part_hub]
    } else {
      subtree $name [tree_buffer $name clkbuf_16 [centroid $part] $part_hub] $part
    }
    incr index
  }
  utl::report "dsp_clk column $column: [llength $sinks] registers and latches in [llength $parts] parts"
}
set ::tree_tap_nets {}

# Estimated load of a gate's part, in pF: a clkbuf_16 input for each leaf and
# 0.18 fF for each micron of the box round the gate and the leaves' centres, which
# is what sign-off's extraction read on the gates' part nets of the layout of
# commit 780afdc
proc part_load { part x y } {
  set xs [list $x]
  set ys [list $y]
  set leaves [leaves_of $part]
  foreach leaf $leaves {
    lassign [centroid $leaf] leaf_x leaf_y
    lappend xs $leaf_x
    lappend ys $leaf_y
  }
  set box [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  return [expr { 0.00745 * [llength $leaves] + 0.00018 * $box }]
}

proc halve_heavy_part { part x y } {
  if { [leaf_count $part] < 3 || [part_load $part $x $y] <= 0.14 } {
    return [list $part]
  }
  set halves {}
  foreach half [compact_parts $part 2] {
    lappend halves {*}[halve_heavy_part $half $x $y]
  }
  return $halves
}

# A gate drives its parts' inputs beside it, and a sdlclkp_4 takes about 3 ns a pF
# at the slow corner, three times a clkbuf_16: on the layout of commit 780afdc
# the half-band gate drove fourteen clkbuf_16 inputs, 0.10 pF of its 0.11 pF, in
# 0.76 ns. A light part, estimated under 0.10 pF, is driven by a clkbuf_8, whose
# input is half a clkbuf_16's and which is 0.03 to 0.07 ns slower at that load.
# Under 0.12 pF, lane 0's product part of 0.13 pF took a clkbuf_8 and landed
# latest of all (run t10').
set ::light_part_load 0.10
proc gate_part_cell { part x y } {
  return [expr { [part_load $part $x $y] < $::light_part_load ? "clkbuf_8" : "clkbuf_16" }]
}

# Clock gates on their hubs. Each gate moves to the middle of its registers and
# drives a clkbuf_16 beside it, with our own subtree below that,
# or, where its registers need more than one part, a clkbuf_16 or clkbuf_8 beside
# it for each part, which saves the parts' own level. The gates join the hub nets once the tree
# builder is done, so that it does not see them.
set ::tree_late_loads {}
foreach iterm $gates {
  set gate_net [[signal_iterm [$iterm getInst] OUTPUT] getNet]
  set gated {}
  foreach load [$gate_net getITerms] {
    if { [$load isInputSignal] } {
      lappend gated $load
    }
  }
  foreach load $gated {
    $load disconnect
  }
  set name dsp_tree_g_[regsub -all {[^A-Za-z0-9]+} [[$iterm getInst] getName] _]
  # The gate stands at the middle of its registers' box, which keeps its farthest
  # part as near as its nearest. Where that point falls on a macro, the gate
  # stands at the macro's edge on the side of its registers' centroid: the
  # placer had put lane 1's product gate at hist_ram 2's far edge from most of
  # its registers, and its leaves landed latest of all (run C).
  set xs [lmap sink $gated { lindex [iterm_centre $sink] 0 }]
  set ys [lmap sink $gated { lindex [iterm_centre $sink] 1 }]
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  lassign [off_macros $x $y [centroid $gated]] x y
  set gate [$iterm getInst]
  $gate setLocation [expr { round($x * $::tree_units) }] [expr { round($y * $::tree_units) }]
  # Leaves more than a part's span (400 um) from the gate go on parts of their
  # own, in compact groups of about four leaves, so that their long wires load no near leaf, and
  # one buffer beside the gate serves the near leaves only within a part's span.
  # Lane 1's accumulate gate drove eight leaves, one of them across hist_ram 2,
  # through one buffer with 0.28 pF and 0.44 ns of slew (run D), and then that
  # one register, 750 um of wire away, on the part of its five nearest leaves
  # (run E); both times its leaves landed latest of all.
  set near {}
  set far {}
  foreach leaf [leaves_of $gated] {
    lassign [centroid $leaf] leaf_x leaf_y
    if { abs($leaf_x - $x) + abs($leaf_y - $y) > $::part_span } {
      lappend far $leaf
    } else {
      lappend near {*}$leaf
    }
  }
  set parts {}
  if { [llength $near] && [direct $near] && [span $near] <= $::part_span } {
    lappend parts $near
  } elseif { [llength $near] } {
    lappend parts {*}[parts_of $near]
  }
  if { [llength $far] } {
    set far_sinks [concat {*}$far]
    lappend parts {*}[compact_parts $far_sinks [expr { int(ceil([llength $far] / 4.0)) }]]
    utl::report "dsp_clk gate [[$iterm getInst] getName]: [llength $far] leaves beyond [format %.0f $::part_span] um"
  }
  # A part of three leaves or more whose estimated load exceeds 0.14 pF is
  # halved, until none is left. On the layout of commit 780afdc, with parts of at
  # most four leaves, the half-band gate's part of four leaves 550 um south of
  # it (0.20 pF) and lane 0's product parts of two and three leaves across 550
  # to 640 um landed latest of all, 0.05 to 0.1 ns after the gates' other parts.
  # Parts of one or two leaves stay whole, and lighter loads on the gates
  # (gate_part_cell) brought lane 0's in: halved, each half took the whole
  # wire to the far leaves again and one more input on the gate (run t9 of the
  # run record "Global routing overflow").
  set split {}
  foreach part $parts {
    lappend split {*}[halve_heavy_part $part $x $y]
  }
  set parts $split
  if { [llength $parts] == 1 } {
    subtree $name [tree_buffer $name clkbuf_16 [list $x $y] $gate_net] [lindex $parts 0]
  } else {
    set index 0
    foreach part $parts {
      subtree ${name}_$index [tree_buffer ${name}_$index [gate_part_cell $part $x $y] [list $x $y] $gate_net] $part
      incr index
    }
  }
  utl::report "dsp_clk gate [[$iterm getInst] getName]: [llength $gated] registers"
}

# Gate groups: the gates, now at their registers, in compact groups, one for
# every four gates, each on a branch of its own from the mux. With all hubs at
# the band's centre, the half-band's gate took its clock up the trunk and
# 1,360 um back, and one hub drove nine gates, 0.4 pF, in 0.61 ns (layout of
# commit c2c82e3).
set index 0
foreach group [compact_parts $gates [expr { int(ceil([llength $gates] / 4.0)) }]] {
  lassign [centroid $group] x y
  set hub_net [gate_branch $index]
  utl::report [format "dsp_clk gate group %d at (%.0f, %.0f) um: %d gates, on a branch from the mux" $index $x $y [llength $group]]
  foreach iterm $group {
    lappend ::tree_late_loads [list $iterm $hub_net]
  }
  incr index
}

# SRAM port gates, each on a branch of its own from the SRAM hub of its half: a
# clkbuf_16 drives the wire straight to the gate. The gate adds about 0.45 ns at
# ss, so the branch has one cell where it had two inverters (a second one two
# thirds of the way on far branches), and the hub drives the buffers' light
# inputs, where its clkinv_8 took 0.82 ns into nine clkinv_16 (run gates_1 of
# the run record "Power recovery of release 2.0", which put SRAM pins at
# 3.63 ns). The buffers of each half stand at the middle of that half, on the
# hub's line, to keep their wires out of the middle channel; in the west half
# that point lies on hb_ram, so they stand at its east edge. Early branches get
# pads there like any other group.
set index 0
foreach iterm $::detached_pins {
  lassign [iterm_centre $iterm] x y
  set side [expr { [column_of $x] / 2 }]
  set hub_net [lindex $sram_hub_nets $side]
  set branch_point [off_macros [expr { $core_x0 + $core_width * (1 + 2 * $side) / 4.0 }] $hub_y [list $hub_x $hub_y]]
  $iterm connect [tree_buffer dsp_tree_sram${index} clkbuf_16 $branch_point $hub_net]
  incr index
}

# Bit-clock tree, our own as well: a clkbuf_16 beside the bit-clock mux and a
# subtree over the input capture and the sample FIFO
set bclk_or [$::tree_block findInst u_bclk_mux.u_or]
set bclk_net [[$bclk_or findITerm X] getNet]
set bclk_loads {}
foreach iterm [$bclk_net getITerms] {
  if { [$iterm isInputSignal] } {
    lappend bclk_loads $iterm
  }
}
foreach iterm $bclk_loads {
  $iterm disconnect
}
lassign [instance_centre u_bclk_mux.u_or] bclk_x bclk_y
# The bit-clock mux's gates, ANDs and OR take the size 4 of the dsp clock mux's
# cells, the same functions with twice the drive: at size 2 they took 1.15 ns in
# shift against 0.86 ns at the dsp clock mux, and the bit-clock tree reached
# 3.51 ns on the ECO's extraction (run A)
foreach inst [$::tree_block getInsts] {
  if { [regexp {^u_bclk_mux\.u_(gate|and|or)} [$inst getName]] &&
       [regsub {_2$} [[$inst getMaster] getName] {_4} larger] } {
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $larger
    $inst setDoNotTouch 1
  }
}
$bclk_or setDoNotTouch 0
# Two roots, one for each compact half of the sinks: one root drove all eight
# parts, 0.36 pF, in 0.61 ns with 0.54 ns of slew, and the bit-clock tree
# reached 3.55 ns in shift against 3.5 (layout of commit c2c82e3)
set index 0
foreach half [compact_parts $bclk_loads 2] {
  set bclk_root_net [tree_buffer bclk_tree_root$index clkbuf_16 [list $bclk_x $bclk_y] $bclk_net]
  subtree bclk_tree_$index $bclk_root_net $half
  incr index
}
$bclk_or setDoNotTouch 1
utl::report "Bit-clock tree: [llength $bclk_loads] sinks"

# The top of the tree is legalized and then held
detailed_placement
foreach inst $::tree_cells {
  $inst setDoNotTouch 1
}

# Wires above the leaves run up to 2 mm at twice the width and spacing, which
# halves their resistance and cuts their coupling. The SRAM branches, which land
# early and pass the channels between the banks, and the nets below the clock
# gates, which pass the narrow gaps at hb_ram, keep the default rule: there the
# wide rule made them detour. So do the gates' branches from the mux: on the
# half-band gate's 1,300 um of wide wire the ECO's extraction read 0.20 pF where
# sign-off's read 0.11 pF, and the ECO padded the half-band's leaves to land
# 0.19 ns early on sign-off's parasitics (run H of the run record "Closure of
# the shift window").
create_ndr -name tree_wide -width {met3:met4 *2} -spacing {met3:met4 *2}
set wide 0
foreach inst $::tree_cells {
  set net [[output_pin $inst] getNet]
  if { [regexp {^dsp_tree_(sram|g_|branch_)} [$inst getName]] } {
    continue
  }
  set upper 1
  foreach load [$net getITerms] {
    if { [$load isInputSignal] && ![string match *_tree_* [[$load getInst] getName]] &&
         ![regexp {dlclkp} [[[$load getInst] getMaster] getName]] } {
      set upper 0
      break
    }
  }
  if { $upper } {
    assign_ndr -ndr tree_wide -net [$net getName]
    incr wide
  }
}
foreach net $skipped {
  if { $net ne "scan_clk" } {
    assign_ndr -ndr tree_wide -net $net
    incr wide
  }
}
utl::report "$wide tree and scan_clk repeater nets above the leaves get the wide rule"
utl::report "dsp_clk top: [llength $::tree_cells] cells"

# Trees on the other clocks' nets as found at their sources, and on each dsp
# group's tap and gate output. The nets of the top are left alone.
set other_nets {}
foreach pin [all_registers -clock_pins] {
  set net [get_nets -quiet -of_objects $pin]
  if { $net eq "" } {
    continue
  }
  set name [get_full_name $net]
  if { [string match *_tree_* $name] || $name in $::tree_tap_nets || $name in $skipped || $name in $::sram_gate_nets } {
    continue
  }
  set db_net [$::tree_block findNet $name]
  set driver ""
  foreach iterm [$db_net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver [[$iterm getInst] getName]
    }
  }
  if { [string match *_tree_* $driver] } {
    continue
  }
  if { $name ni $other_nets } {
    lappend other_nets $name
  }
}
utl::report "Tree builder on [llength $::tree_tap_nets] dsp_clk nets and [llength $other_nets] other clock nets: $other_nets"

# The clock muxes' gates stand at the clock pins and take the raw clocks straight
# from the pins. They are off their nets while the trees are built, so that the
# tree builder neither buffers the wire ahead of the dsp and bit-clock muxes nor
# delays the muxes' own flops to balance them against the trees behind the muxes.
set mux_gates {}
foreach inst [$::tree_block getInsts] {
  if { [regexp {^u_(dsp_clock|bclk)_mux\.u_gate_} [$inst getName]] } {
    set iterm [$inst findITerm CLK]
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getName] in $other_nets } {
      lappend mux_gates [list $iterm $net]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch 1
    }
  }
}

set base_args [expr { [info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : "" }]
clock_tree_synthesis {*}$base_args -clk_nets [concat $::tree_tap_nets $other_nets]
foreach pair $mux_gates {
  lassign $pair iterm net
  [$iterm getInst] setDoNotTouch 0
  $iterm connect $net
  [$iterm getInst] setDoNotTouch 1
}
utl::report "[llength $mux_gates] mux gates kept on their clock pins"
# The PLL pins drive the mux gates and the tree builder's first cell for the mux
# flops. That cell becomes a clkbuf_4 or clkinv_4, so that both pins carry the
# same light load ahead of the dsp clock mux; a size 1 left 1.16 ns of slew on
# the flops' tree at the slow corner.
foreach port {pll48_clk pll44_clk} {
  foreach iterm [[$::tree_block findNet $port] getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [regexp {__(clk)?(buf|inv)_} [[$inst getMaster] getName] -> - kind] } {
      replace_cell [$inst getName] [expr { $kind eq "buf" ? "sky130_fd_sc_hd__clkbuf_4" : "sky130_fd_sc_hd__clkinv_4" }]
      $inst setDoNotTouch 1
    }
  }
}

foreach pair $::tree_late_loads {
  lassign $pair iterm net
  set held [[$iterm getInst] isDoNotTouch]
  [$iterm getInst] setDoNotTouch 0
  $iterm connect $net
  [$iterm getInst] setDoNotTouch $held
}

# The flow's own call only keeps the standing tree. It calls repair_clock_inverters
# once more ahead of that, which would copy the tree's inverters out to their loads,
# so that command does nothing from here on.
set ::env(CTS_ARGS) -keep_tree
rename ::repair_clock_inverters ::flow_repair_clock_inverters
proc ::repair_clock_inverters { args } {}
