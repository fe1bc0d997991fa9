# Engineering change on the routed partition, before row fill (openroad, through the flow's run
# target, after extract_routed.tcl with EXTRACT_SOURCE=5_2_route). It reads 5_2_route.odb and
# writes 5_3_fillcell.odb, which the flow's 5_route stage copies.
#   1. The routed wires' parasitics (5_2_route.spef, from extract_routed.tcl), read for each corner.
#   2. SRAM clock pins that share a leaf net with registers get a leaf buffer of their own, fed
#      from the net above that leaf: the two clock pins of an SRAM weigh about as much as forty
#      register pins, and the registers beside them missed the clock slew limit at TT.
#   3. Setup repair on the extracted wires; hold is checked and repaired after it.
#   4. Only new and resized cells move in legalization; the wires of every net whose pins were
#      touched are removed, and global and detailed routing run again on them.
#   5. Row fill.
source $::env(SCRIPTS_DIR)/load.tcl
# The hold margin of the flow's repairs, which the route stage's variables leave out
set hold_margin $::env(HOLD_SLACK_MARGIN)
erase_non_stage_variables route
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# 1. Parasitics of the routed wires
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
proc report_eco {label} {
  puts "eco_part: $label"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}
report_eco "before the change, extracted"

# The placement and connections before any change: instance name -> master and location, and
# instance name -> its nets, pin by pin
proc pin_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}
set before [dict create]
set before_nets [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  dict set before_nets [$inst getName] [pin_nets $inst]
}
global_route -start_incremental

# 2. SRAM clock pins on leaf buffers of their own
set buffered 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set by_net [dict create]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
    dict lappend by_net [$net getName] $iterm
  }
  dict for {net_name sram_pins} $by_net {
    set net [$block findNet $net_name]
    set shared 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[[[$iterm getInst] getMaster] getType] ne "BLOCK"} {
        incr shared
      }
    }
    if {$shared == 0} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "eco_part: clock net $net_name of [$inst getName] has no driver"
    }
    set feed [[[$driver getInst] findITerm A] getNet]
    set buffer_name "clkbuf_eco_sram_[regsub -all {[^A-Za-z0-9]+} [$inst getName] _]"
    set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] $buffer_name]
    set out [odb::dbNet_create $block "${buffer_name}_out"]
    $out setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $out
    set sx 0
    set sy 0
    foreach pin $sram_pins {
      lassign [$pin getAvgXY] found x y
      set sx [expr {$sx + $x / [llength $sram_pins]}]
      set sy [expr {$sy + $y / [llength $sram_pins]}]
      $pin connect $out
    }
    $buffer setLocation [expr {int($sx)}] [expr {int($sy)}]
    $buffer setPlacementStatus PLACED
    incr buffered
    puts "eco_part: [$inst getName] clock pins moved from $net_name ($shared register and gate pins)\
      to $buffer_name, fed from [$feed getName]"
  }
}
puts "eco_part: $buffered SRAM clock nets split"

# 3. Repair on the extracted wires, new nets estimated from placement
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
repair_design
if {![env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
  set ::env(ECO_SETUP_MARGIN) 5
}
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN)
repair_timing -hold -hold_margin $hold_margin
report_eco "after repair, before legalization"

# 4. Legalization of the new and resized cells alone
source [file join [file dirname [info script]] padding.tcl]
set moved {}
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend moved $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
# Nets to route again: those of new, moved or resized cells, and those that gained or lost a pin
set ::eco_touched [dict create]
proc touch {name} {
  if {$name eq ""} return
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::eco_touched $name $net
  }
}
foreach inst $moved {
  foreach name [pin_nets $inst] {
    touch $name
  }
}
# The nets of the cells beside a new or moved one too: a moved cell can take the only access
# point of a neighbour's pin, and the router then stops on a net it does not route (DRT-1231 on
# u_link.g_slot[4].header[20]/SE in the trial on run 25).
set margin [ord::microns_to_dbu 2.0]
set bucket [ord::microns_to_dbu 10.0]
set cells [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend cells "[expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $bucket}]" $inst
}
set neighbours 0
foreach inst $moved {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  for {set bx [expr {$x0 / $bucket - 1}]} {$bx <= $x1 / $bucket} {incr bx} {
    for {set by [expr {$y0 / $bucket - 1}]} {$by <= $y1 / $bucket} {incr by} {
      if {![dict exists $cells "$bx,$by"]} continue
      foreach other [dict get $cells "$bx,$by"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1 || [$other_box yMax] < $y0 ||
            [$other_box yMin] > $y1 || [[$other getMaster] getType] eq "BLOCK"} continue
        foreach name [pin_nets $other] {
          touch $name
        }
        incr neighbours
      }
    }
  }
}
puts "eco_part: nets of $neighbours cells beside the new or moved ones are routed again"
dict for {name nets} $before_nets {
  set inst [$block findInst $name]
  set now [expr {$inst eq "NULL" ? {} : [pin_nets $inst]}]
  if {$now ne $nets} {
    foreach net_name [concat $nets $now] {
      touch $net_name
    }
  }
}
dict for {name net} $::eco_touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco_part: [llength $moved] new, resized or moved cells; wires of [dict size $::eco_touched] nets removed"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# The router routes every net that has guides, so only the touched nets keep theirs; the others
# keep their wires as they are.
set guided 0
set cleared 0
foreach net [$block getNets] {
  if {[dict exists $::eco_touched [$net getName]]} {
    if {[llength [$net getGuides]] > 0} {
      incr guided
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "eco_part: net [$net getName] lost its wires and has no guides"
    }
  } elseif {[llength [$net getGuides]] > 0} {
    $net clearGuides
    incr cleared
  }
}
puts "eco_part: $guided touched nets with guides; guides of $cleared other nets cleared"

set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)]
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend route_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend route_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "eco_part: nets left unrouted"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb

# 5. Row fill
source [file join [file dirname [info script]] fill.tcl]
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
