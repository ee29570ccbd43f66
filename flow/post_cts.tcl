# SRAM clock pins back on the tree, root trim of the dsp tree, then timing repair
# with the constraints read again

source [file join [file dirname [info script]] clock_trim.tcl]

set ::post_block [ord::get_db_block]

proc driver_of { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc signal_pin { inst direction } {
  foreach iterm [$inst getITerms] {
    if { [$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq $direction } {
      return $iterm
    }
  }
  return ""
}

# A leaf reaches the dsp clock mux through buffers and inverters alone
proc ungated { inst } {
  while { 1 } {
    set net [[signal_pin $inst INPUT] getNet]
    set driver [driver_of $net]
    if { $driver eq "" } {
      return 0
    }
    set inst [$driver getInst]
    if { [$inst getName] eq "u_dsp_clock_mux.u_or" } {
      return 1
    }
    if { ![regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]] } {
      return 0
    }
  }
}

proc centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Leaf cells of the dsp tree: buffers and inverters that drive register clock pins
# of dsp_clk and lie on no clock gate's branch
set leaves {}
foreach pin [all_registers -rise_clock dsp_clk -edge_triggered -clock_pins] {
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  set driver [driver_of [$iterm getNet]]
  if { $driver eq "" } {
    continue
  }
  set inst [$driver getInst]
  if { [lsearch -exact $leaves $inst] < 0 && [regexp {__(clk)?(buf|inv)} [[$inst getMaster] getName]]
       && [ungated $inst] } {
    lappend leaves $inst
  }
}

# Each SRAM clock pin gets a copy of the path that drives its nearest leaf, so that
# it sees as many stages as the registers there. The path is taken back one stage
# for every 450 um between the leaf and the pin, and its copies stand at even steps
# from the first one's place to the pin. Each copy is a clock buffer or inverter of
# size 8 after its original, which keeps the polarity and drives the long wire that
# the original never had; the sizes are trimmed below.
proc copy_cell { original name location } {
  set kind [expr { [regexp {inv} [[$original getMaster] getName]] ? "clkinv" : "clkbuf" }]
  set master [[ord::get_db] findMaster sky130_fd_sc_hd__${kind}_8]
  set copy [odb::dbInst_create $::post_block $master $name]
  set net [odb::dbNet_create $::post_block ${name}_net]
  $net setSigType CLOCK
  [signal_pin $copy OUTPUT] connect $net
  $copy setLocation {*}$location
  $copy setOrient [$original getOrient]
  $copy setPlacementStatus PLACED
  return $copy
}

set stage_reach [expr { 450 * [$::post_block getDbUnitsPerMicron] }]
set sram_copies {}
set index 0
foreach pin $::detached_pins {
  lassign [centre [$pin getBBox]] pin_x pin_y
  set nearest ""
  set distance 1e12
  foreach leaf $leaves {
    lassign [centre [$leaf getBBox]] x y
    set d [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $d < $distance } {
      set distance $d
      set nearest $leaf
    }
  }

  # The path from the chosen ancestor down to the leaf
  set path [list $nearest]
  for { set climb [expr { round($distance / $stage_reach) }] } { $climb > 0 } { incr climb -1 } {
    set driver [driver_of [[signal_pin [lindex $path 0] INPUT] getNet]]
    set above [$driver getInst]
    if { ![regexp {__(clk)?(buf|inv)} [[$above getMaster] getName]] } {
      break
    }
    set path [linsert $path 0 $above]
  }

  lassign [[lindex $path 0] getLocation] start_x start_y
  set steps [llength $path]
  set input [[signal_pin [lindex $path 0] INPUT] getNet]
  set stage 0
  foreach original $path {
    if { $steps == 1 } {
      set location [list $start_x $start_y]
    } else {
      set location [list [expr { round($start_x + ($pin_x - $start_x) * $stage / ($steps - 1.0)) }] \
        [expr { round($start_y + ($pin_y - $start_y) * $stage / ($steps - 1.0)) }]]
    }
    set copy [copy_cell $original dsp_clk_sram_${index}_$stage $location]
    [signal_pin $copy INPUT] connect $input
    set input [[signal_pin $copy OUTPUT] getNet]
    incr stage
  }
  $pin connect $input
  lappend sram_copies [list $pin $copy dsp_clk_sram_${index}_0]
  utl::report [format "%s/%s behind %d copied stages, %.0f um from the nearest leaf" \
    [[$pin getInst] getName] [[$pin getMTerm] getName] $steps \
    [expr { $distance / double([$::post_block getDbUnitsPerMicron]) }]]
  incr index
}
foreach inst [$::post_block getInsts] {
  if { [string match dsp_clk_sram_* [$inst getName]] } {
    $inst setDoNotTouch 1
  }
}
global_connect

# Leaves that drive a register clock pin slower than 180 ps at the slow corner go up
# a size, so that extracted wires stay well under the 150 ps that sign-off allows at
# the typical corner
estimate_parasitics -placement
set resized {}
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if { ![string is double -strict $slew] || $slew <= 0.18 } {
    continue
  }
  set iterm [[sta::sta_to_db_inst [$pin instance]] findITerm [get_property $pin lib_pin_name]]
  set driver [[driver_of [$iterm getNet]] getInst]
  if { [lsearch -exact $resized $driver] >= 0 || [$driver isDoNotTouch] } {
    continue
  }
  if { [regexp {^(sky130_fd_sc_hd__(clk)?(buf|inv))_(\d+)$} [[$driver getMaster] getName] -> family - - size] } {
    set sizes {1 2 4 6 8 12 16}
    foreach larger [lrange $sizes [expr { [lsearch $sizes $size] + 1 }] end] {
      set master [[ord::get_db] findMaster ${family}_$larger]
      if { $master ne "NULL" } {
        $driver swapMaster $master
        lappend resized $driver
        break
      }
    }
  }
}
utl::report "[llength $resized] clock leaves sized up for slew"

# Root trim to the target on placement estimates
estimate_parasitics -placement
trim_dsp_root $::env(CTS_TARGET_LATENCY) 1

# The last copy in front of each SRAM clock pin, and where that is not enough the
# first one, then take the size that brings the pin nearest the registers' mean
set mean [mean_dsp_arrival]
foreach copies $sram_copies {
  lassign $copies pin last first
  if { abs([pin_arrival $pin] - $mean) > 0.04 } {
    set error [size_to_target $last [list pin_arrival $pin] $mean]
    if { $error > 0.04 } {
      size_to_target [$::post_block findInst $first] [list pin_arrival $pin] $mean
    }
  }
  utl::report [format "%s/%s at %.3f ns" [[$pin getInst] getName] [[$pin getMTerm] getName] [pin_arrival $pin]]
}

# Port delays count from the clock's mean arrival once the tree is built, so the
# constraints are read again here and repair runs after them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
