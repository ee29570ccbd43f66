# Metal-only ECO of release 1.2. Input capture takes the AES3 word clock inverted,
# and on spare cells of the input clusters a source change loads lrclk_last with 0,
# as reset does, and the first edge of the new bit clock writes no frame.
# Nothing is placed, moved or resized. The touched nets lose their wires here and
# are routed in a session of their own (eco/route_held.tcl), in which every
# other wire is held as it is.

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
set touched {}

proc center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc microns { point } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $point { format %.1f [expr { $value / double($units) }] }]
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc buffer { inst } {
  return [regexp {__(buf|clkbuf|dlygate|dlymetal)[a-z0-9]*_[0-9]+$} [[$inst getMaster] getName]]
}

proc output_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# Logic inputs on a net and behind its buffers. Scan data inputs stay where they
# are, since the chains must not change.
proc logic_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SCD" } {
      continue
    }
    if { [buffer [$iterm getInst]] } {
      set loads [concat $loads [logic_loads [output_net [$iterm getInst]]]]
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

proc input_loads { net } {
  return [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
}

proc register { name } {
  set found [lsearch -all -inline -glob [lmap inst [[ord::get_db_block] getInsts] { $inst getName }] "u_input_capture.${name}\$*"]
  if { [llength $found] != 1 } {
    error "ECO: register u_input_capture.$name found [llength $found] times"
  }
  return [[ord::get_db_block] findInst [lindex $found 0]]
}

proc pin_net { inst pin } {
  return [[$inst findITerm $pin] getNet]
}

# A pin moves to another net, and both nets are routed again
proc move { iterm net } {
  set old [$iterm getNet]
  foreach changed [list $old $net] {
    if { $changed ne "NULL" && [lsearch -exact $::touched $changed] < 0 } {
      lappend ::touched $changed
    }
  }
  if { $old ne "NULL" } {
    $iterm disconnect
  }
  $iterm connect $net
  puts $::report "  [pin_name $iterm]: [expr { $old eq "NULL" ? "open" : [$old getName] }] -> [$net getName]"
}

proc new_net { name } {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType SIGNAL
  return $net
}

# Centre of the cells that a spare is to join
proc near { insts } {
  set points [lmap inst $insts { center $inst }]
  return [list [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }] \
    [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]]
}

proc driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  error "ECO: net [$net getName] has no driver"
}

# Free spares of the input clusters: every input on the cluster's tie net, output open.
# The one nearest to the cells that it is to join is taken.
proc free_spare { master insts } {
  set near [near $insts]
  set best {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { ![string match spare_input_* [$inst getName]] || [[$inst getMaster] getName] ne "sky130_fd_sc_hd__$master" } {
      continue
    }
    set free 1
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || ![string match spare_input_*_low [[$iterm getNet] getName]]) } {
        set free 0
      }
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        set free 0
      }
    }
    if { !$free } {
      continue
    }
    set where [center $inst]
    set length [expr { abs([lindex $where 0] - [lindex $near 0]) + abs([lindex $where 1] - [lindex $near 1]) }]
    if { $best eq "" || $length < [lindex $best 0] } {
      set best [list $length $inst]
    }
  }
  if { $best eq "" } {
    error "ECO: no free $master in the input clusters"
  }
  set spare [lindex $best 1]
  puts $::report "spare $master: [$spare getName] at [microns [center $spare]], [lindex [microns [list [lindex $best 0]]] 0] um from [microns $near]"
  $spare setDoNotTouch 0
  foreach iterm [$spare getITerms] {
    if { [$iterm getNet] ne "NULL" } {
      [$iterm getNet] setDoNotTouch 0
    }
  }
  lappend ::spares $spare
  return $spare
}

proc inverter { inst } {
  return [regexp {__(inv|clkinv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc input_net { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The logic that the patch changes. The word clock and the source select each
# reach input capture through an inverter that synthesis put there.
set word_clock [[$block findBTerm aes_lrclk] getNet]
while { [llength [input_loads $word_clock]] == 1 && [buffer [[lindex [input_loads $word_clock] 0] getInst]] } {
  set word_clock [output_net [[lindex [input_loads $word_clock] 0] getInst]]
}
set word_clock_loads [input_loads $word_clock]
if { [llength $word_clock_loads] != 1 || ![inverter [[lindex $word_clock_loads 0] getInst]] } {
  error "ECO: the AES3 word clock does not end in one inverter"
}
set word_clock_inverted [output_net [[lindex $word_clock_loads 0] getInst]]
set source_register [register aes_last]
set source [pin_net $source_register D]
if { ![inverter [driver $source]] } {
  error "ECO: the source select does not come from an inverter"
}
set source_inverted [input_net [driver $source]]
set source_last [pin_net $source_register Q]
set last_level_register [register lrclk_last]
set sample [pin_net $last_level_register D]
set framed [pin_net [register framed] Q]
set framed_loads [logic_loads $framed]

puts $report "AES3 word clock: [$word_clock getName], inverted: [$word_clock_inverted getName], into [join [lmap iterm [input_loads $word_clock_inverted] { pin_name $iterm }] {, }]"
puts $report "source select: [$source getName], inverted: [$source_inverted getName], as registered: [$source_last getName]"
puts $report "lrclk_last next state: [$sample getName]"
puts $report "framed: [$framed getName], into [join [lmap iterm $framed_loads { pin_name $iterm }] {, }]"
set spares {}

# The word clock's inverter is bypassed: its loads take the word clock itself, and
# the inverter is left driving nothing. This needs no spare, and the word clock
# keeps its short wire from the input buffer.
puts $report "edits:"
foreach load [input_loads $word_clock_inverted] {
  move $load $word_clock
}

# Source changed: the registered select, taken up by a buffer at the cluster since
# its flop drives a long wire weakly, picks the select or its inverse
set source_gather [list $source_register [driver $source] [driver $source_inverted]]
set receiver [free_spare buf_2 $source_gather]
set source_last_far [new_net eco_aes_last]
move [$receiver findITerm A] $source_last
move [$receiver findITerm X] $source_last_far
set compare [free_spare mux2_2 $source_gather]
set changed [new_net eco_source_changed]
move [$compare findITerm S] $source_last_far
move [$compare findITerm A0] $source
move [$compare findITerm A1] $source_inverted
move [$compare findITerm X] $changed

# lrclk_last takes 0 on a source change. The mux's other input stays on the tie net.
set select [free_spare mux2_2 [list $last_level_register [driver $sample] $compare]]
set last_level_next [new_net eco_lrclk_last_next]
move [$select findITerm A0] $sample
move [$select findITerm S] $changed
move [$select findITerm X] $last_level_next
move [$last_level_register findITerm D] $last_level_next

# framed is held low for its loads on a source change, so no frame is written. A
# spare buffer drives the long wire to the FIFO's write enables.
set framed_gather [concat [driver $framed] [lmap iterm $framed_loads { $iterm getInst }] $compare]
set framed_inverter [free_spare inv_2 $framed_gather]
set framed_low [new_net eco_framed_n]
move [$framed_inverter findITerm A] $framed
move [$framed_inverter findITerm Y] $framed_low
set framed_gate [free_spare nor2_2 $framed_gather]
set framed_gated [new_net eco_framed_gated]
move [$framed_gate findITerm A] $framed_low
move [$framed_gate findITerm B] $changed
move [$framed_gate findITerm Y] $framed_gated
set framed_driver [free_spare buf_4 $framed_gather]
set framed_kept [new_net eco_framed_kept]
move [$framed_driver findITerm A] $framed_gated
move [$framed_driver findITerm X] $framed_kept
foreach load $framed_loads {
  move $load $framed_kept
}

# Spares and their tie nets stay dont_touch once wired
foreach spare $spares {
  $spare setDoNotTouch 1
  foreach iterm [$spare getITerms] {
    if { [$iterm getNet] ne "NULL" && [string match spare_*_low [[$iterm getNet] getName]] } {
      [$iterm getNet] setDoNotTouch 1
    }
  }
}

# Touched nets lose their wires
foreach net $touched {
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
puts $report "spares used: [llength $spares]"
puts $report "nets touched: [llength $touched] ([join [lmap net $touched { $net getName }] {, }])"
close $report

set list [open $::env(ECO_TOUCHED) w]
puts $list [join [lmap net $touched { $net getName }] \n]
close $list
write_db $::env(ECO_EDITED_DB)
write_def $::env(ECO_EDITED_DEF)
