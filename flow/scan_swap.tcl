# Scan flops in place of plain ones, after the floorplan

source [file join [file dirname [info script]] scan_clocks.tcl]

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if { $scan_enable eq "NULL" } {
  utl::error FLW 10 "the scan_en port has no net"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { ![regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $master -> library base] } {
    continue
  }
  if { ![scan_candidate $inst] } {
    lappend kept [$inst getName]
    continue
  }
  set twin [$db findMaster ${library}s$base]
  if { $twin eq "NULL" } {
    utl::error FLW 11 "$master has no scan twin"
  }

  # The replacement keeps the name and every signal connection. Until the stitch,
  # each scan input reads the flop's own output.
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$iterm getSigType] ni {POWER GROUND} } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  foreach { pin net } $connections {
    [$scan findITerm $pin] connect $net
  }
  if { ![dict exists $connections CLK] && ![dict exists $connections CLK_N] } {
    utl::error FLW 12 "$name has no clock"
  }
  set output [$scan findITerm Q]
  if { [$output getNet] eq "NULL" } {
    $output connect [odb::dbNet_create $block ${name}_scan_q]
  }
  [$scan findITerm SCE] connect $scan_enable
  [$scan findITerm SCD] connect [$output getNet]
  incr swapped
}

utl::report "Scan swap: $swapped flops replaced, [llength $kept] kept off the chains"
foreach name $kept {
  utl::report "  kept $name"
}
