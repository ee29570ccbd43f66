# Scan chains stitched by location, after the first global placement

source [file join [file dirname [info script]] scan_clocks.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# Hooks run inside a procedure, so values that procedures read are global
set ::scan_units [$block getDbUnitsPerMicron]
set ::scan_strip_width 150.0

# Scan flops by clock tree and edge
array unset group_of
array unset flop_group
foreach inst [$block getInsts] {
  if { ![regexp {^sky130_fd_sc_hd__se?df} [[$inst getMaster] getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set falling 0
  if { $clock_pin eq "NULL" } {
    set clock_pin [$inst findITerm CLK_N]
    set falling 1
  }
  lassign [clock_root $clock_pin] kind root inverted
  set edge [expr { $falling != $inverted ? "fall" : "rise" }]
  set key [list $edge $root]
  set flop_group([$inst getName]) $key
  lappend group_of($key) $inst
}

# A synchronizer's two stages stay together, first stage ahead, so that no chain
# ends on a first stage and a first stage feeds nothing but its second.
proc chain_units { insts } {
  set by_name {}
  foreach inst $insts {
    dict set by_name [$inst getName] $inst
  }
  set units {}
  set taken {}
  foreach inst $insts {
    set name [$inst getName]
    if { [dict exists $taken $name] } {
      continue
    }
    if { [regexp {^(.*)stage1(.*)$} $name -> head tail] && [dict exists $by_name ${head}stage2$tail] } {
      set second [dict get $by_name ${head}stage2$tail]
      lappend units [list $inst $second]
      dict set taken [$second getName] 1
    } elseif { [regexp {^(.*)stage2(.*)$} $name -> head tail] && [dict exists $by_name ${head}stage1$tail] } {
      continue
    } else {
      lappend units [list $inst]
    }
    dict set taken $name 1
  }
  return $units
}

# Serpentine order over vertical strips
proc unit_key { unit } {
  set bbox [[lindex $unit 0] getBBox]
  set x [expr { ([$bbox xMin] + [$bbox xMax]) / 2.0 / $::scan_units }]
  set y [expr { ([$bbox yMin] + [$bbox yMax]) / 2.0 / $::scan_units }]
  set strip [expr { int($x / $::scan_strip_width) }]
  if { $strip % 2 } {
    set y [expr { -$y }]
  }
  return [list $strip $y]
}

proc compare_units { a b } {
  lassign $a strip_a y_a
  lassign $b strip_b y_b
  if { $strip_a != $strip_b } {
    return [expr { $strip_a < $strip_b ? -1 : 1 }]
  }
  return [expr { $y_a < $y_b ? -1 : ($y_a > $y_b ? 1 : 0) }]
}

foreach key [lsort [array names group_of]] {
  utl::report "Scan group [lindex $key 0] [lindex $key 1]: [llength $group_of($key)] flops"
}

# Falling-edge groups first, so that no rising-edge flop feeds a falling-edge one
set ordered {}
foreach edge {fall rise} {
  foreach key [lsort [array names group_of]] {
    if { [lindex $key 0] ne $edge } {
      continue
    }
    set keyed {}
    foreach unit [chain_units $group_of($key)] {
      lappend keyed [list [unit_key $unit] $unit]
    }
    foreach pair [lsort -command compare_units -index 0 $keyed] {
      lappend ordered [lindex $pair 1]
    }
  }
}

# Chains balanced to one flop; a synchronizer pair that does not fit is passed by
set total 0
foreach unit $ordered {
  incr total [llength $unit]
}
set chains {}
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set size [expr { $total / $chain_count + ($chain < $total % $chain_count ? 1 : 0) }]
  set members {}
  while { [llength $members] < $size } {
    set room [expr { $size - [llength $members] }]
    set pick -1
    for { set index 0 } { $index < [llength $ordered] } { incr index } {
      if { [llength [lindex $ordered $index]] <= $room } {
        set pick $index
        break
      }
    }
    if { $pick < 0 } {
      utl::error FLW 20 "chain $chain cannot be filled to $size flops"
    }
    lappend members {*}[lindex $ordered $pick]
    set ordered [lreplace $ordered $pick $pick]
  }
  lappend chains $members
}

proc output_net { inst } {
  set output [$inst findITerm Q]
  if { [$output getNet] eq "NULL" } {
    $output connect [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
  }
  return [$output getNet]
}

proc clock_net { inst } {
  set pin [$inst findITerm CLK]
  if { $pin eq "NULL" } {
    set pin [$inst findITerm CLK_N]
  }
  return [$pin getNet]
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 21 "no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Tie cells and buffers that drove a scan output in the RTL go
proc remove_driver { net } {
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    $iterm disconnect
    set busy 0
    set inputs {}
    foreach pin [$inst getITerms] {
      if { [$pin getSigType] in {POWER GROUND} || [$pin getNet] eq "NULL" } {
        continue
      }
      if { [$pin isOutputSignal] } {
        set busy 1
      } else {
        lappend inputs [$pin getNet]
      }
    }
    if { $busy } {
      continue
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      if { [llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0 } {
        remove_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

set lockup_master [$db findMaster sky130_fd_sc_hd__dlxtn_1]
set buffer_master [$db findMaster sky130_fd_sc_hd__buf_2]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set lockups 0
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lindex $chains $chain]
  set previous ""
  set data [port_net scan_in\[$chain\]]
  set chain_lockups 0
  puts $report "chain $chain [llength $members]"
  foreach inst $members {
    set name [$inst getName]

    # Lockup latch where the chain leaves a rising-edge tree for another tree
    if { $previous ne "" && [lindex $flop_group([$previous getName]) 1] ne [lindex $flop_group($name) 1]
         && [lindex $flop_group([$previous getName]) 0] eq "rise" } {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$chain_lockups]
      [$latch findITerm D] connect $data
      [$latch findITerm GATE_N] connect [clock_net $previous]
      set data [odb::dbNet_create $block scan_lockup_${chain}_${chain_lockups}_q]
      [$latch findITerm Q] connect $data
      set box [$inst getBBox]
      $latch setLocation [$box xMin] [$box yMin]
      $latch setPlacementStatus PLACED
      puts $report "  lockup [$latch getName]"
      incr chain_lockups
      incr lockups
    }

    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $data
    set data [output_net $inst]
    puts $report "  $name"
    set previous $inst
  }
  if { [regexp {stage1} [$previous getName]] } {
    utl::error FLW 22 "chain $chain ends on a synchronizer's first stage"
  }

  # The scan output gets a buffer of its own
  set out [port_net scan_out\[$chain\]]
  remove_driver $out
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $data
  [$buffer findITerm X] connect $out
  set box [$previous getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}
close $report

# The lockup latches and chain buffers are new cells, so their supply pins join the
# grid's nets here rather than at a later stage
global_connect

set sizes [lmap members $chains { llength $members }]
utl::report "Scan stitch: [llength $chains] chains of $sizes flops, $lockups lockup latches"
