# Engineering change with buffers on the routed database, ahead of fill (openroad, through the
# flow's run target, after extract_routed.tcl with EXTRACT_SOURCE=5_2_route): slew and capacitance
# repair on the global routes' wire estimate, then hold repair and a buffer for each output port
# that misses setup behind a shared net, on the extracted wires of 5_2_route.spef. Only the new
# and resized cells are legalized; every other cell is locked. The wires of each net whose pins
# changed are taken out, and the router lays them again. Writes 5_2_eco.odb, which fill reads.
# Without it, the flow left slew over the limit on long routed nets (a BUFx12f driving 109
# scan-enable pins at 0.50 ns at SS, run 42) and hold misses that no repair after routing had seen
# (-14.5 ps at FF on 190 endpoints, run 42). Setup is left to the threshold-voltage swaps that
# follow: sizing here, and routing the nets of the sized cells again, left the partition's setup
# to registers at -20.1 ps after the swaps against -14.4 ps without it, on the flow's extraction
# (runs 46 and 45).
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
source [file join [file dirname [info script]] eco_procs.tcl]
load_routed 5_2_route.odb 5_2_route.spef
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Each signal net's pins, so that the nets the repair changes are found
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set block [ord::get_db_block]
report_eco "before the change, on the extracted wires"
set pins_before [dict create]
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [$inst getMaster] [$inst getPlacementStatus]]
}
set wires_before [wire_signatures $block]

# Repair
if {![env_var_exists_and_non_empty ECO_HOLD_MARGIN]} {
  set ::env(ECO_HOLD_MARGIN) 5
}
if {![env_var_exists_and_non_empty ECO_PORT_BUFFER]} {
  set ::env(ECO_PORT_BUFFER) BUFx4f_ASAP7_75t_SL
}
if {![env_var_exists_and_non_empty ECO_SLEW_MARGIN]} {
  set ::env(ECO_SLEW_MARGIN) 0
}
global_route -start_incremental
# The resizer judges slew and capacitance on its own wire estimate, never on the extracted wires:
# without an estimate it counted pin loads alone, and left a BUFx2 driving 38.7 fF of routed wire
# at 326 ps of slew at SS against the 320 ps limit (the port transmitter's output gate enable,
# run 60). The global routes give that net 273 ps against 328 ps extracted, so the repair aims
# under the limit by ECO_SLEW_MARGIN. Hold is then repaired on the extracted wires again.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin 0 -verbose
# The resizer splits a long net with the smallest buffer that its own sizing allows: on run 60's
# global routes it put a BUFx2 on that enable net, which the estimate then read at 318.6 ps,
# against 256 ps for the margin (a probe of this stage; an SDC limit of 256 ps gave 275.8 ps). A
# buffer or inverter whose load pins the estimate still puts within the margin of their limit
# takes the next drive strength of its kind, for up to six rounds.
set strengths {
  BUF {2 3 4f 6f 8 10 12f 16f 24}
  INV {1 2 3 4 5 6 8 11 13}
}
proc slow_pins {margin} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_count 2000
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)} $line -> pin limit slew]} {
      if {$slew > $limit * (1 - $margin / 100.0)} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
for {set round 1} {$round <= 6} {incr round} {
  set sized 0
  set drivers {}
  foreach pin [slow_pins $::env(ECO_SLEW_MARGIN)] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins $pin]] \
        -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      if {$name in $drivers} {
        continue
      }
      lappend drivers $name
      # Clock tree cells keep their sizes.
      if {[string match clk* $name]} {
        continue
      }
      if {![regexp {^(BUF|INV)x([0-9a-z]+)_(ASAP7_75t_[A-Z]+)$} [get_property $inst ref_name] -> kind size flavor]} {
        continue
      }
      set ladder [dict get $strengths $kind]
      set index [lsearch -exact $ladder $size]
      if {$index < 0 || $index == [llength $ladder] - 1} {
        continue
      }
      set next [lindex $ladder [expr {$index + 1}]]
      replace_cell $inst [lindex [get_lib_cells */${kind}x${next}_$flavor] 0]
      puts "eco_route: $name ${kind}x${size} -> ${kind}x${next}_$flavor for the slew at $pin"
      incr sized
    }
  }
  if {!$sized} {
    break
  }
}
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_route.spef
}
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# With ECO_SETUP_HELD_PORTS, setup is repaired here too, in sign-off's functional mode: those
# ports are held at 0 as there, and released again for a second hold repair. At the top, the
# synchronized core reset reached the enables of the port transmitter's output clock gate 23.3 ps
# late at SS (run 60), and the threshold-voltage swaps that follow only change a cell's flavor.
if {[env_var_exists_and_non_empty ECO_SETUP_HELD_PORTS]} {
  if {![env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
    set ::env(ECO_SETUP_MARGIN) 3
  }
  set held [get_ports $::env(ECO_SETUP_HELD_PORTS)]
  set_case_analysis 0 $held
  report_eco "in the functional mode, before setup repair"
  # Removing a buffer merges two nets, which the incremental global router could not follow
  # (GRT-0013 on run 60's routing).
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -skip_buffer_removal \
    -verbose
  report_eco "in the functional mode, after setup repair"
  unset_case_analysis $held
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
}

# An output port that misses setup behind a driver with other loads gets a buffer beside that
# driver, in front of its port buffer: a chain-end scan flop 50 um from its port drove the wire
# and its functional load at a 242 ps slew (scan_out[0], -24.0 ps at SS in the sign-off of run
# 45); scan flops are kept from sizing.
set port_buffers 0
foreach port [get_ports -filter "direction == output"] {
  set slack [get_property $port slack_max]
  if {$slack eq "" || $slack >= 0} {
    continue
  }
  set port_net [[$block findBTerm [get_full_name $port]] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![[$port_buffer getMaster] isCore] || [$port_buffer findITerm A] eq "NULL"} {
    continue
  }
  set input_net [[$port_buffer findITerm A] getNet]
  set source ""
  set loads 0
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set source [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$source eq "" || $loads < 2} {
    continue
  }
  lassign [$source getLocation] x y
  incr port_buffers
  insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -load_pins [get_pins [$port_buffer getName]/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name eco_port_buffer_$port_buffers -net_name eco_port_net_$port_buffers
  puts "eco_route: [get_full_name $port] ([format %.1f $slack] ps): a buffer beside [$source getName]"
}
report_eco "after the repair, new nets estimated"

# Legalization of the new and resized cells alone
set changed_cells 0
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name]} {
    incr new_cells
    continue
  }
  lassign [dict get $cells_before $name] master status
  if {$status ni {PLACED}} {
    continue
  }
  if {[$inst getMaster] ne $master} {
    incr changed_cells
  } else {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco_route: $new_cells new cells, $changed_cells resized cells to legalize"
# The padding of the placement stages holds here too: without it, new hold buffers were legalized
# against padded flops (59 pairs in the rule report of run 47).
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name]} {
    $inst setPlacementStatus [lindex [dict get $cells_before $name] 1]
  }
}
check_placement

# The wires of the nets whose pins changed or whose cells moved go; new nets have none.
set destroyed 0
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [net_pins $net] ne [dict get $pins_before $name]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set before [dict get $cells_before [$inst getName]]
      if {[$inst getMaster] ne [lindex $before 0]} {
        set changed 1
        break
      }
    }
  }
  if {!$changed} {
    continue
  }
  lappend touched $name
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "eco_route: [llength $touched] nets touched, $destroyed wires taken out"

# The resizer's incremental global routing takes out the wires of the nets it touched, also of
# cells sized and sized back; the router lays every net without a wire, and the stage stops below
# if one is left.
set unwired 0
dict for {net signature} [wire_signatures $block] {
  if {$signature eq "none" && [dict exists $wires_before $net] && [dict get $wires_before $net] ne "none"} {
    incr unwired
  }
}
puts "eco_route: $unwired nets lost their wires and are routed again"

# With ECO_REROUTE_ALL, every signal wire goes once any net has changed, and the router lays the
# whole block again on its global routes. At the top, routing the touched nets alone stopped in
# the router's third pass on a pin of an untouched net that had no access point (DRT-1231, run
# 43), and the partition's router, started again on its routing, stopped the same way (run 50).
set nets_changed [expr {[llength $touched] > 0 || $unwired > 0}]
if {$nets_changed && [env_var_equals ECO_REROUTE_ALL 1]} {
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr cleared
    }
  }
  puts "eco_route: every signal wire taken out ($cleared nets), routed again on the global routes"
}

global_route -end_incremental
# The clock trunks' guides back on their layers, as after the flow's global routing
source [file join [file dirname [info script]] clock_guides.tcl]

# Detailed routing of the touched nets, with the flow's settings
# With no net changed, the routing stands: the router, started on run 50's unchanged partition,
# found 28 violations in the routing that its own last pass had left clean and then stopped on a
# pin without an access point (DRT-1231).
set arguments ""
append_env_var arguments dbProcessNode -db_process_node 1
append_env_var arguments OR_SEED -or_seed 1
append_env_var arguments OR_K -or_k 1
append_env_var arguments VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var arguments VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var arguments DISABLE_VIA_GEN -disable_via_gen 0
append_env_var arguments REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var arguments DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
if {$nets_changed} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt {*}$arguments -verbose 1
} else {
  puts "eco_route: no net changed, the routing stands"
}
check_antennas -report_file $::env(REPORTS_DIR)/5_2_eco_antennas.log
if {![design_is_routed]} {
  error "eco_route: nets left unrouted"
}
report_eco "after routing, new nets estimated"
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
