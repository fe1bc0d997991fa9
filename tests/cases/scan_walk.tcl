# Scan chain walking in an open database, for the scan shift test cases
proc is_buffer {inst} {
  return [regexp {^(BUF|HB\d|INV|CKINV)} [[$inst getMaster] getName]]
}

# The pin on a net that leads, directly or through buffers, to the next scan input
proc scan_step {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || [string match scan_out_buffer_* [$inst getName]]} {
      return [list $iterm $inst]
    }
    if {[is_buffer $inst] && $pin eq "A"} {
      set found [scan_step [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return [list $iterm [lindex $found 1]]
      }
    }
  }
  return ""
}

# The scan flop in the given position of a chain, counted from 0
proc chain_flop {chain position} {
  set net [[[[ord::get_db_block] findInst scan_in_buffer_$chain] findITerm Y] getNet]
  for {set step 0} {$step <= $position} {incr step} {
    set flop [lindex [scan_step $net] 1]
    set net [[$flop findITerm QN] getNet]
  }
  return $flop
}

# The last scan flop of a chain
proc chain_last {chain} {
  set net [[[[ord::get_db_block] findInst scan_out_buffer_$chain] findITerm A] getNet]
  set inst [[$net getFirstOutput] getInst]
  while {[is_buffer $inst]} {
    set inst [[[[$inst findITerm A] getNet] getFirstOutput] getInst]
  }
  return $inst
}
