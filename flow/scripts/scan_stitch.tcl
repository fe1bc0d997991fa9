# SCAN_CHAINS maps each clock to its chain numbers. No chain mixes domains, and a synchronizer
# first stage is always followed on its chain by its second stage.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set band [ord::microns_to_dbu 2.16]
set async_ports [expr {[info exists ::env(SCAN_ASYNC_PORTS)] ? $::env(SCAN_ASYNC_PORTS) : ""}]

# Nets left without loads, back to their tie cells and port buffers
proc remove_dangling {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      return
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set upstream {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach input [$inst getITerms] {
      if {[$input getIoType] eq "INPUT" && [$input getNet] ne "NULL" && ![[$input getNet] isSpecial]} {
        lappend upstream [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach net $upstream {
    remove_dangling $net
  }
}

proc place_beside {inst bterm} {
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
}

# Scan flops of each domain, by their timing name
set domain {}
set flop {}
foreach clock [dict keys $::env(SCAN_CHAINS)] {
  foreach register [all_registers -clock $clock -edge_triggered] {
    if {[string match SDFH* [get_property $register ref_name]]} {
      dict set domain [get_full_name $register] $clock
      dict set flop [get_full_name $register] $register
    }
  }
}

# Synchronizer first stages and the second stage that must follow each. A first stage feeds
# exactly one other flop, and its D pin is reached from a register of another clock or from an
# asynchronous port.
set follower {}
if {[dict size $::env(SCAN_CHAINS)] > 1 || [llength $async_ports] > 0} {
  dict for {name clock} $domain {
    set register [dict get $flop $name]
    set endpoints {}
    foreach pin [get_fanout -from [$register find_pin QN] -endpoints_only -flat] {
      if {[get_full_name $pin] ne "$name/SI"} {
        lappend endpoints [get_full_name $pin]
      }
    }
    if {[llength $endpoints] != 1 || ![regexp {^(.*)/D$} [lindex $endpoints 0] -> next]} continue
    if {![dict exists $domain $next] || [dict get $domain $next] ne $clock} continue
    foreach start [get_fanin -to [$register find_pin D] -startpoints_only -flat] {
      set source [get_full_name $start]
      regexp {^(.*)/[^/]+$} $source -> source
      if {$source in $async_ports || ([dict exists $domain $source] && [dict get $domain $source] ne $clock)} {
        dict set follower $name $next
        break
      }
    }
  }
}

dict for {clock chains} $::env(SCAN_CHAINS) {
  set flops {}
  dict for {name flop_clock} $domain {
    if {$flop_clock ne $clock || $name in [dict values $follower]} continue
    set location [[sta::sta_to_db_inst [dict get $flop $name]] getLocation]
    lappend flops [list $name {*}$location]
  }

  # With SCAN_END_AT_PORT, each chain ends on the flop nearest its scan_out port, taken out of the
  # slabs before they are cut, so that a chain whose slab lies far from its port crosses that
  # distance between two of its flops and not between its last flop and the port. A synchronizer
  # first stage never ends a chain.
  set end_flop {}
  if {[info exists ::env(SCAN_END_AT_PORT)] && $::env(SCAN_END_AT_PORT)} {
    foreach number $chains {
      set box [[$block findBTerm "scan_out\[$number\]"] getBBox]
      set best {}
      set best_distance {}
      foreach entry $flops {
        lassign $entry name x y
        if {[dict exists $follower $name]} continue
        set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $entry
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        error "Scan stitch: no flop of $clock can end chain $number"
      }
      dict set end_flop $number [lindex $best 0]
      set flops [lsearch -all -inline -exact -not $flops $best]
      puts [format "Scan chain %d ends at %s, %.1f um from its port" $number [lindex $best 0] \
        [ord::dbu_to_microns $best_distance]]
    }
  }

  # One slab of equal count for each chain, west to east; up the west half, down the east half
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set chain_count [llength $chains]
  for {set c 0} {$c < $chain_count} {incr c} {
    set slab [lrange $flops [expr {$c * $count / $chain_count}] [expr {($c + 1) * $count / $chain_count - 1}]]
    set middle [lindex [lsort -integer -index 1 $slab] [expr {[llength $slab] / 2}] 1]
    set up {}
    set down {}
    foreach entry $slab {
      lassign $entry name x y
      set row [expr {$y / $band}]
      if {$x < $middle} {
        lappend up [list $name [expr {$row % 2 ? -$x : $x}] $row]
      } else {
        lappend down [list $name [expr {$row % 2 ? $x : -$x}] $row]
      }
    }
    set order {}
    foreach entry [lsort -integer -index 2 [lsort -integer -index 1 $up]] {
      lappend order [lindex $entry 0]
    }
    foreach entry [lsort -integer -decreasing -index 2 [lsort -integer -index 1 $down]] {
      lappend order [lindex $entry 0]
    }
    set number [lindex $chains $c]
    if {[dict exists $end_flop $number]} {
      lappend order [dict get $end_flop $number]
    }
    set chain_order {}
    foreach name $order {
      lappend chain_order $name
      while {[dict exists $follower $name]} {
        set name [dict get $follower $name]
        lappend chain_order $name
      }
    }

    # Stitch: scan_in buffer, SI from the previous QN, scan_out buffer
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]
    set port_net [$scan_in getNet]
    if {$port_net eq "NULL"} {
      set port_net [odb::dbNet_create $block "scan_in_$number"]
      $scan_in connect $port_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$number"]
    place_beside $buffer $scan_in
    [$buffer findITerm A] connect $port_net
    set previous [odb::dbNet_create $block "scan_chain_${number}_head"]
    [$buffer findITerm Y] connect $previous

    foreach name $chain_order {
      set inst [sta::sta_to_db_inst [dict get $flop $name]]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
    }

    set old_net [$scan_out getNet]
    $scan_out disconnect
    if {$old_net ne "NULL"} {
      remove_dangling $old_net
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$number"]
    place_beside $buffer $scan_out
    [$buffer findITerm A] connect $previous
    set port_net [odb::dbNet_create $block "scan_out_$number"]
    [$buffer findITerm Y] connect $port_net
    $scan_out connect $port_net
    puts "Scan chain $number: $clock, [llength $chain_order] flops"
  }
}

puts "Scan stitch: [dict size $domain] flops, [dict size $follower] crossing flops kept ahead of their only load"
