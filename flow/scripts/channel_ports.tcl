# Ports wired straight to the partitions
# The sub-core channel pins of each partition stand right below their top ports, 2.16 um away,
# and the partition buffers them inside. The flow's port buffers and the hold buffers behind them
# have no row there and were placed in the channels between the partitions, so their nets crossed
# over the partitions, where only M7 is free, and global routing overflowed. Every buffer chain
# between a top port and partition pins alone, all within 10 um of the port, is taken out here.
# The scan ports, which run far to their partition pins, keep their buffers.
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {([string match BUF* $name] || [string match HB* $name]) && [$inst findITerm A] ne "NULL"}]
}

proc loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc partition_pin {iterm bterm} {
  if {![[[$iterm getInst] getMaster] isBlock]} {
    return 0
  }
  lassign [$iterm getAvgXY] found x y
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
  return [expr {[ord::dbu_to_microns $distance] <= 10.0}]
}

set block [ord::get_db_block]
set removed 0
set ports 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set chain {}
  if {[$bterm getIoType] eq "INPUT"} {
    # Follow single buffer loads from the port until a net that reaches partition pins alone
    while {1} {
      set loads [loads $net]
      if {[llength $loads] == 1 && [is_buffer [[lindex $loads 0] getInst]]} {
        set buffer [[lindex $loads 0] getInst]
        lappend chain $buffer
        set net [[$buffer findITerm Y] getNet]
        continue
      }
      break
    }
    if {[llength $chain] == 0} continue
    set loads [loads $net]
    if {[llength $loads] == 0 || [llength [$net getBTerms]] > 0} continue
    set all 1
    foreach iterm $loads {
      if {![partition_pin $iterm $bterm]} {
        set all 0
      }
    }
    if {!$all} continue
    set port_net [$bterm getNet]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $port_net
    }
  } elseif {[$bterm getIoType] eq "OUTPUT"} {
    # Follow single buffer drivers from the port back to a partition pin
    set driver ""
    while {1} {
      set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
      set others [loads $net]
      if {[llength $drivers] != 1 || [llength $others] > ([llength $chain] > 0 ? 1 : 0)} break
      set iterm [lindex $drivers 0]
      if {[partition_pin $iterm $bterm]} {
        set driver $iterm
        break
      }
      if {![is_buffer [$iterm getInst]]} break
      lappend chain [$iterm getInst]
      set net [[[$iterm getInst] findITerm A] getNet]
    }
    if {$driver eq "" || [llength $chain] == 0} continue
    $bterm connect [$driver getNet]
  } else {
    continue
  }
  foreach buffer $chain {
    set nets {}
    foreach iterm [$buffer getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $buffer
    incr removed
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  incr ports
}
puts "Wired $ports ports straight to the partitions, removing $removed buffers"
