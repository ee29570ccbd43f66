# ECO on the routed database: design rules, hold and setup in every sign-off mode at
# the slow and fast corners on extracted parasitics, then incremental routing

set modes {f48 f44 shift}
set report_dir $::env(REPORTS_DIR)

# Libraries and database
foreach lib [lsort -unique [concat $::env(SLOW_LIB_FILES) $::env(FAST_LIB_FILES)]] {
  read_liberty $lib
}
read_db $::env(ECO_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics as sign-off extracts them, the maximum rules for the slow corner and the
# minimum ones for the fast corner
proc extract_corners { } {
  foreach { name rules } [list max $::env(RCX_MAX_RULES) min $::env(RCX_MIN_RULES)] {
    extract_parasitics -ext_model_file $rules -for_timing
    write_spef $::env(RESULTS_DIR)/5_4_eco_$name.spef
    read_spef -name $name $::env(RESULTS_DIR)/5_4_eco_$name.spef
  }
}
extract_corners

# One scene for each mode and corner. The modes exist before their constraints are
# read, so that the port budgets find the mean clock arrival in their own scenes.
foreach mode $modes {
  set_mode $mode
}
foreach mode $modes {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES) -spef max
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES) -spef min
}
set ::clock_tree_built 1
foreach mode $modes {
  set ::mode $mode
  read_sdc -mode $mode $::env(FLOW_SDC)
}

proc report_scenes { file } {
  set out [open $file w]
  foreach mode $::modes {
    foreach corner {slow fast} {
      set scene ${mode}_$corner
      with_output_to_variable setup { report_checks -scene $scene -path_delay max -format end -group_path_count 1 }
      with_output_to_variable hold { report_checks -scene $scene -path_delay min -format end -group_path_count 1 }
      puts $out "== $scene\n$setup\n$hold"
    }
  }
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
  puts $out $limits
  close $out
}
report_scenes $report_dir/5_4_eco_before.rpt

# Repairs. Fillers go first, and every cell's master is noted, so that only new or
# resized cells are placed and only their nets are routed again.
remove_fillers
set before {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

# The dsp tree's mean arrival at its registers, now that the parasitics are sign-off's
source [file join [file dirname [info script]] clock_trim.tcl]
set ::trim_parasitics {}
set_mode f48
utl::report [format "dsp_clk mean arrival %.3f ns" [mean_dsp_arrival]]

# The dsp tree's groups that land earlier than the target get pads up to it on
# these parasitics, and pads that overshoot it go. A new pad stands beside its
# group's first cell, so its short net costs little that the estimate misses.
balance_tree_groups $::env(ECO_CLOCK_TARGET) 1

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)

# The hold buffers join nets that repair_design has not seen, and one of them
# drove 93 fF against its 81 fF limit once routed (layout of commit 21545f4)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)

set changed {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName] ||
       $name in $::readded_pads } {
    lappend changed $inst
  }
}
utl::report "ECO: [llength $changed] cells new or resized"

# Unchanged cells are locked while the new ones are legalized, then set free again
set locked {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $changed $inst] < 0 } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# The nets of the changed cells lose their wires and are routed again
set rerouted 0
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
}
# Nets that a dropped pad was driven from now reach its group's entry
foreach name $::dropped_pad_nets {
  set net [[ord::get_db_block] findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
utl::report "ECO: $rerouted nets routed again"
global_route -end_incremental
detailed_route -output_drc $report_dir/5_4_eco_drc.rpt -verbose 1

# Antennas on the rerouted nets, then fill and supplies
if { [check_antennas] } {
  repair_antennas -ratio_margin 30
  detailed_route -output_drc $report_dir/5_4_eco_drc.rpt -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

extract_corners
report_scenes $report_dir/5_4_eco_after.rpt
write_db $::env(ECO_OUTPUT)
