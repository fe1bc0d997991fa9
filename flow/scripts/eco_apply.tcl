# Engineering change, second session (openroad, through the flow's run target): the
# threshold-voltage swaps that eco_vt.tcl chose (5_4_eco_swaps.txt), made on 5_3_fillcell.odb by
# the database alone, so that every wire stays as the router left it. The stage stops on a swap
# to another footprint and on any signal net whose wire length or entry count differs from before. It reports timing on the
# extracted wires (5_3_fillcell.spef, still those of the routed database) and writes 5_4_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
source [file join [file dirname [info script]] eco_procs.tcl]
load_routed 5_3_fillcell.odb 5_3_fillcell.spef

set db [ord::get_db]
set block [ord::get_db_block]
set wires_before [wire_signatures $block]

set swapped 0
set problems {}
set in [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt]
while {[gets $in line] >= 0} {
  lassign $line name from to
  set inst [$block findInst $name]
  set master [$db findMaster $to]
  if {$inst eq "NULL" || $master eq "NULL"} {
    lappend problems "$name or $to is not in the database"
    continue
  }
  if {[[$inst getMaster] getName] ne $from} {
    lappend problems "$name is [[$inst getMaster] getName], not $from"
    continue
  }
  if {[footprint $master] ne [footprint [$inst getMaster]]} {
    lappend problems "$name: $from to $to, another footprint"
    continue
  }
  $inst swapMaster $master
  incr swapped
}
close $in

dict for {net signature} [wire_signatures $block] {
  if {$signature ne [dict get $wires_before $net]} {
    lappend problems "$net: wire [dict get $wires_before $net] became $signature"
  }
}
stop_on_problems $problems "eco_apply: [llength $problems] problems:" \
  "eco_apply: the swaps were not made on the routed wires alone"
puts "eco_apply: $swapped cells swapped, the wires of [dict size $wires_before] signal nets unchanged"
report_eco "on the routed database after the swaps"
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
