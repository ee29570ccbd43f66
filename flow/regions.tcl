# Regions for the clock muxes and the input side, after the taps are placed

proc microns { value } {
  return [expr { $value / double([[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc dbu { value } {
  return [expr { round($value * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc pin_centre { name } {
  set bterm [[ord::get_db_block] findBTerm $name]
  if { $bterm eq "NULL" || [llength [$bterm getBPins]] == 0 } {
    utl::error FLW 30 "clock pin $name is not placed"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [microns [expr { ([$box xMin] + [$box xMax]) / 2 }]] \
    [microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc members_of { pattern } {
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match $pattern [$inst getName]] } {
      lappend members $inst
    }
  }
  if { [llength $members] == 0 } {
    utl::error FLW 31 "no instance matches $pattern"
  }
  return $members
}

proc cell_area { insts } {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + [microns [$master getWidth]] * [microns [$master getHeight]] }]
  }
  return $area
}

# The region is inclusive, so tree and repair cells may join its members there. Its
# lower and upper edges are moved onto row edges.
proc make_region { name insts box } {
  set block [ord::get_db_block]
  set core_y0 [microns [[$block getCoreArea] yMin]]
  lassign $box x0 y0 x1 y1
  set y0 [expr { $core_y0 + round(($y0 - $core_y0) / 2.72) * 2.72 }]
  set y1 [expr { $core_y0 + round(($y1 - $core_y0) / 2.72) * 2.72 }]
  set box [list $x0 $y0 $x1 $y1]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  utl::report [format "Region %s: %d cells, %.0f um2, box %.1f %.1f %.1f %.1f" \
    $name [llength $insts] [cell_area $insts] {*}$box]
}

# A mux and the registers on its raw clocks go into a region on the core edge at
# its pins, sized at three times their cell area over the given number of rows
# and at least 20 um wide. Returns its box.
proc mux_region { name pins rows } {
  set core [[ord::get_db_block] getCoreArea]
  set members [members_of $name.*]
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [pin_centre $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }]
  set y [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]
  set depth [expr { $rows * 2.72 }]
  set span [expr { max(3.0 * [cell_area $members] / $depth, 20.0) }]

  # On the south and north edges the rows run along the edge, on the west edge
  # the region stands against it at the pins' height
  if { $y <= [microns [$core yMin]] } {
    set y0 [microns [$core yMin]]
    set box [list [expr { $x - $span / 2 }] $y0 [expr { $x + $span / 2 }] [expr { $y0 + $depth }]]
  } elseif { $y >= [microns [$core yMax]] } {
    set y1 [microns [$core yMax]]
    set box [list [expr { $x - $span / 2 }] [expr { $y1 - $depth }] [expr { $x + $span / 2 }] $y1]
  } else {
    set x0 [microns [$core xMin]]
    set box [list $x0 [expr { $y - $depth / 2 }] [expr { $x0 + $span }] [expr { $y + $depth / 2 }]]
  }
  make_region $name $members $box
  return $box
}

# Synthesis leaves the gates of a unit without its name, so only its registers
# match the unit's name. Gates whose signal nets lead mostly to the given cells
# join them, one level of logic a round, so that a region takes its unit's logic
# too rather than leaving it piled at the region's edge.
proc attached_logic { insts rounds } {
  set taken [dict create]
  foreach inst $insts {
    dict set taken [$inst getName] 1
  }
  set added {}
  for { set round 0 } { $round < $rounds } { incr round } {
    set joined {}
    foreach inst [[ord::get_db_block] getInsts] {
      if { [dict exists $taken [$inst getName]] || [$inst getGroup] ne "NULL" } { continue }
      if { [[$inst getMaster] getType] ne "CORE" || [$inst isFixed] } { continue }
      set inside 0
      set outside 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } { continue }
        set terms [$net getITerms]
        if { [llength $terms] > 24 } { continue }
        foreach other $terms {
          set other_inst [$other getInst]
          if { $other_inst eq $inst } { continue }
          if { [dict exists $taken [$other_inst getName]] } { incr inside } else { incr outside }
        }
      }
      if { $inside >= 2 && $inside >= 2 * $outside } {
        lappend joined $inst
      }
    }
    foreach inst $joined {
      dict set taken [$inst getName] 1
    }
    set added [concat $added $joined]
  }
  return $added
}

# Places a cell, centred as near the given x as the row's free sites allow
proc place_in_row { inst x row_index } {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] $row_index]
  set row_box [$row getBBox]
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set taken {}
  foreach other [$block getInsts] {
    if { [$other isPlaced] && $other ne $inst } {
      set box [$other getBBox]
      if { [$box yMin] == [$row_box yMin] } {
        lappend taken [list [$box xMin] [$box xMax]]
      }
    }
  }
  set start [expr { [$row_box xMin] + round(([dbu $x] - $width / 2 - [$row_box xMin]) / double($site)) * $site }]
  for { set step 0 } { $step < 200 } { incr step } {
    set left [expr { $start + (($step % 2) ? 1 : -1) * (($step + 1) / 2) * $site }]
    set free 1
    foreach span $taken {
      if { $left < [lindex $span 1] && $left + $width > [lindex $span 0] } {
        set free 0
        break
      }
    }
    if { $free } {
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$row_box yMin]
      $inst setPlacementStatus FIRM
      return
    }
  }
  utl::error FLW 32 "no room for [$inst getName] in row $row_index"
}

# dsp clock mux
# Each branch's clock gate stands over its own pin in the bottom row, its AND
# over the gate and the OR over the scan branch's AND, so that every branch has
# the same cells and the same few micrometres of wire from its pin.
mux_region u_dsp_clock_mux {pll48_clk scan_clk pll44_clk} 8
set block [ord::get_db_block]
foreach branch {pll48 scan pll44} pin {pll48_clk scan_clk pll44_clk} {
  set x [lindex [pin_centre $pin] 0]
  place_in_row [$block findInst u_dsp_clock_mux.u_gate_$branch] $x 0
  place_in_row [$block findInst u_dsp_clock_mux.u_and_$branch] $x 1
}
place_in_row [$block findInst u_dsp_clock_mux.u_or] [lindex [pin_centre scan_clk] 0] 2

# Bit-clock mux and hclk test mux
set bclk_box [mux_region u_bclk_mux {i2s_bclk aes_bclk} 8]
mux_region u_hclk_mux {hclk} 2

# Input capture and sample FIFO
# They run on the bit clock, so they fill the input band under hb_ram over the
# bit-clock mux, next to the serial input pins, and hand the half-band its
# frames across the band's open east side. The region stops short of hb_ram's
# south-east corner and its south edge, where hb_ram's RW port wires turn east
# beside the frame's 192 wires: with the region up to that corner, global
# routing overflowed there (runs A2 and A3 of the run record "Floorplan of
# release 3.0").
set core [$block getCoreArea]
set hb_box [[lindex [members_of *u_hb_ram.u_macro] 0] getBBox]
set corner_clearance 60.0
set edge_clearance 30.0
set input_side [concat [members_of u_input_capture.*] [members_of u_sample_fifo.*]]
set input_side [concat $input_side [attached_logic $input_side 4]]
make_region input_side $input_side \
  [list [microns [$core xMin]] [expr { [lindex $bclk_box 3] + 2 * 2.72 }] \
    [expr { [microns [$hb_box xMax]] - $corner_clearance }] \
    [expr { [microns [$hb_box yMin]] - $edge_clearance }]]

# The branch cells keep the sizes that the RTL gives them, so that every branch of a
# mux has the same delay and a mode changes nothing behind the mux.
foreach inst [$block getInsts] {
  if { [regexp {^u_(dsp_clock|bclk|hclk)_mux\.u_(gate_\w+|and_\w+|or|mux)$} [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
