# Clock roots of registers, shared by the scan swap and the scan stitch

# The clock pin's net is followed back through buffers, inverters and clock gates.
# The result is the root (an instance, such as a clock mux's output gate, or a port)
# and whether the clock arrives inverted.
proc clock_root { iterm } {
  set inverted 0
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [$bterm getName] $inverted]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver eq "" } {
      return [list none [$net getName] $inverted]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {__(clk)?inv|__bufinv} $master] } {
      set inverted [expr { !$inverted }]
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {__(clk)?(buf|dlygate|dlymetal|dlybuf)} $master] } {
      set net [[$inst findITerm A] getNet]
    } elseif { [regexp {__s?dlclkp} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return [list inst [$inst getName] $inverted]
    }
  }
  return [list none "" $inverted]
}

# Registers of the clock muxes run on the raw clocks and stay off the chains
set ::scan_excluded_hierarchy {u_dsp_clock_mux}

proc scan_candidate { inst } {
  foreach part $::scan_excluded_hierarchy {
    if { [string first $part [$inst getName]] >= 0 } {
      return 0
    }
  }
  set clock [$inst findITerm CLK]
  if { $clock eq "NULL" } {
    set clock [$inst findITerm CLK_N]
  }
  return [expr { [lindex [clock_root $clock] 0] eq "inst" }]
}
