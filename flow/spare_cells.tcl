# Spare cells for metal-only fixes, placed in clusters after global placement

set block [ord::get_db_block]
set db [ord::get_db]
set ::spare_units [$block getDbUnitsPerMicron]

proc spare_microns { value } {
  return [expr { $value / double($::spare_units) }]
}

# Cell mix of one cluster, in placement order. The first half goes into one row
# and the rest into the next, and the tie cell stands in the middle of the first.
set cluster_cells {
  inv_2 inv_2 nand2_2 nand2_2 nor2_2 nor2_2
  a21oi_2 o21ai_2 a22oi_2 mux2_2 buf_2 buf_4
}

# Places, each with its cluster count and the name prefixes of its units. The
# clusters follow the units' cells as global placement left them, so they move
# with the floorplan.
set spare_places {
  ahb      2 {u_ahb_slave.}
  regs     2 {u_dsp_core.u_regs. u_dsp_port.}
  lane0    3 {u_dsp_core.g_lane[0]. u_dsp_core.u_polyphase.g_lane[0].}
  lane1    3 {u_dsp_core.g_lane[1]. u_dsp_core.u_polyphase.g_lane[1].}
  lane2    3 {u_dsp_core.g_lane[2]. u_dsp_core.u_polyphase.g_lane[2].}
  lane3    3 {u_dsp_core.g_lane[3]. u_dsp_core.u_polyphase.g_lane[3].}
  loop     2 {u_dsp_core.u_ratio_loop.}
  input    3 {u_input_capture. u_sample_fifo.}
  halfband 3 {u_dsp_core.u_halfband.}
  output   2 {u_dsp_core.u_output_stage.}
  port     1 {u_dsp_core.u_output_stage.mod_}
}

# Centres of the placed standard cells whose names begin with one of the prefixes
proc unit_points { prefixes } {
  set points {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![$inst isPlaced] || [[$inst getMaster] getType] ne "CORE" } {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach prefix $prefixes {
      if { [string equal -length [string length $prefix] $prefix $name] } {
        set box [$inst getBBox]
        lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
        break
      }
    }
  }
  return $points
}

# Splits the points into groups of equal size by halving along the longer side
proc split_points { points count } {
  if { $count == 1 } {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set sorted [lsort -integer -index [expr { $width >= $height ? 0 : 1 }] $points]
  set first [expr { $count / 2 }]
  set cut [expr { round([llength $sorted] * double($first) / $count) }]
  return [concat [split_points [lrange $sorted 0 [expr { $cut - 1 }]] $first] \
    [split_points [lrange $sorted $cut end] [expr { $count - $first }]]]
}

proc median { values } {
  set sorted [lsort -integer $values]
  return [lindex $sorted [expr { [llength $sorted] / 2 }]]
}

# Row segments by their lower edge
array unset ::row_segments
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend ::row_segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
  set ::row_height [$box dy]
  set ::site_width [[$row getSite] getWidth]
}
set ::row_bottoms [lsort -integer [array names ::row_segments]]

# Spans that a spare may not overlap, by row: fixed cells (taps, the clock muxes'
# cells), macros with their halos and every placement blockage. A region's side is
# a span of no width, so that no spare straddles it.
array unset ::taken
proc take_box { x0 y0 x1 y1 } {
  foreach bottom $::row_bottoms {
    if { $bottom < $y1 && $bottom + $::row_height > $y0 } {
      lappend ::taken($bottom) [list $x0 $x1]
    }
  }
}

foreach inst [$block getInsts] {
  if { ![$inst isFixed] } {
    continue
  }
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    set halo [$inst getHalo]
    if { $halo ne "NULL" } {
      take_box [expr { [$box xMin] - [$halo xMin] }] [expr { [$box yMin] - [$halo yMin] }] \
        [expr { [$box xMax] + [$halo xMax] }] [expr { [$box yMax] + [$halo yMax] }]
    } else {
      take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  } else {
    lappend ::taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    take_box [$box xMin] [$box yMin] [$box xMin] [$box yMax]
    take_box [$box xMax] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc is_free { bottom x0 x1 } {
  if { ![info exists ::taken($bottom)] } {
    return 1
  }
  foreach span $::taken($bottom) {
    lassign $span left right
    if { $left == $right ? ($x0 < $left && $left < $x1) : ($x0 < $right && $left < $x1) } {
      return 0
    }
  }
  return 1
}

# Packs cells from a start point rightwards along one row segment, passing over
# taken spans. Each cell is a list of instance and padding in sites. Returns the
# x of each cell, or nothing if the segment ends first.
proc pack_row { bottom segment start cells } {
  lassign $segment row_x0 row_x1
  set site $::site_width
  set cursor [expr { max($start, $row_x0) }]
  set places {}
  foreach cell $cells {
    lassign $cell inst padding
    set width [[$inst getMaster] getWidth]
    set pad [expr { $padding * $site }]
    set left [expr { $row_x0 + (($cursor - $row_x0 + $site - 1) / $site) * $site + $pad }]
    while { ![is_free $bottom [expr { $left - $pad }] [expr { $left + $width + $pad }]] } {
      incr left $site
      if { $left + $width + $pad > $row_x1 } {
        return {}
      }
    }
    if { $left + $width + $pad > $row_x1 } {
      return {}
    }
    lappend places $left
    set cursor [expr { $left + $width + $pad }]
  }
  return $places
}

# Tries the rows nearest the given height, the segment under x first, and returns
# the row bottom, segment and cell positions of the first that takes the cells
proc find_room { x y cells skip } {
  set width 0
  foreach cell $cells {
    incr width [[[lindex $cell 0] getMaster] getWidth]
  }
  set by_distance [lsort -real -index 1 [lmap bottom $::row_bottoms {
    list $bottom [expr { abs($bottom + $::row_height / 2.0 - $y) }]
  }]]
  foreach pair [lrange $by_distance 0 40] {
    set bottom [lindex $pair 0]
    if { $bottom in $skip } {
      continue
    }
    set segments [lsort -real -index 1 [lmap segment $::row_segments($bottom) {
      lassign $segment x0 x1
      list $segment [expr { $x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0) }]
    }]]
    foreach pair [lrange $segments 0 1] {
      set segment [lindex $pair 0]
      foreach start [list [expr { $x - $width / 2 }] [expr { [lindex $segment 1] - 2 * $width }]] {
        set places [pack_row $bottom $segment $start $cells]
        if { $places ne {} } {
          return [list $bottom $segment $places]
        }
      }
    }
  }
  return {}
}

# Spares inside a region join its group, so that legalization keeps them there
proc join_region { inst } {
  set box [$inst getBBox]
  foreach group [[ord::get_db_block] getGroups] {
    set region [$group getRegion]
    if { $region eq "NULL" } {
      continue
    }
    foreach boundary [$region getBoundaries] {
      if { [$box xMin] >= [$boundary xMin] && [$box xMax] <= [$boundary xMax] &&
           [$box yMin] >= [$boundary yMin] && [$box yMax] <= [$boundary yMax] } {
        $group addInst $inst
        return
      }
    }
  }
}

proc place_spares { bottom segment places cells } {
  foreach cell $cells x $places {
    set inst [lindex $cell 0]
    $inst setOrient [lindex $segment 2]
    $inst setLocation $x $bottom
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    lappend ::taken($bottom) [list [$box xMin] [$box xMax]]
    join_region $inst
  }
}

# Clusters. Every input of a cluster is tied low by its own tie cell, outputs stay
# open, and cells and nets are kept from repair.
set spare_count 0
set tie_count 0
foreach { place count prefixes } $spare_places {
  set points [unit_points $prefixes]
  if { [llength $points] < $count } {
    utl::error FLW 40 "spare place $place: [llength $points] placed cells match $prefixes"
  }
  set index 0
  foreach group [split_points $points $count] {
    set x [median [lmap point $group { lindex $point 0 }]]
    set y [median [lmap point $group { lindex $point 1 }]]
    set name spare_${place}_$index

    set tie [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__conb_1] ${name}_tie]
    set low [odb::dbNet_create $block ${name}_low]
    [$tie findITerm LO] connect $low
    set spares {}
    set number 0
    foreach cell $cluster_cells {
      set inst [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$cell] ${name}_$number]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $low
        }
      }
      $inst setDoNotTouch 1
      lappend spares [list $inst 0]
      incr number
    }
    $tie setDoNotTouch 1
    $low setDoNotTouch 1

    # The tie cell keeps a free site on each side, as flow/tie_padding.tcl asks of
    # every tie cell, because some neighbours break a poly rule beside it
    set half [expr { [llength $spares] / 2 }]
    set middle [expr { $half / 2 }]
    set first [concat [lrange $spares 0 [expr { $middle - 1 }]] [list [list $tie 1]] \
      [lrange $spares $middle [expr { $half - 1 }]]]
    set second [lrange $spares $half end]

    set room [find_room $x $y $first {}]
    if { $room eq {} } {
      utl::error FLW 41 "no room for spare cluster $name near [spare_microns $x] [spare_microns $y]"
    }
    place_spares {*}$room $first
    set first_bottom [lindex $room 0]
    set room [find_room $x [expr { $first_bottom + 1.5 * $::row_height }] $second [list $first_bottom]]
    if { $room eq {} } {
      utl::error FLW 42 "no room for the second row of spare cluster $name"
    }
    place_spares {*}$room $second

    utl::report [format "Spare cluster %s: %d cells and a tie cell at %.1f %.1f" \
      $name [llength $spares] [spare_microns $x] [spare_microns $first_bottom]]
    incr spare_count [llength $spares]
    incr tie_count
    incr index
  }
}
global_connect
utl::report "Spare cells: $spare_count in $tie_count clusters, each with a tie cell"
