# Engineering change on the routed and filled database: setup repair by threshold-voltage swaps
# alone (openroad, through the flow's run target, after extract_routed.tcl with
# EXTRACT_SOURCE=5_3_fillcell). A cell takes its faster twin of the same footprint and pins, so
# no cell moves; the stage stops if any other change is made.
# It reads 5_3_fillcell.odb with its extracted wires (5_3_fillcell.spef) and writes the swaps it
# chose to 5_4_eco_swaps.txt, not a database: the resizer drops the wires of every net on a
# swapped cell (753 nets for 314 swaps in run 39), so eco_apply.tcl makes the same swaps on the
# routed database in a session of its own, where the wires stay.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
source [file join [file dirname [info script]] eco_procs.tcl]
# ECO_SETUP_SDC_FILES, when given, are sign-off's constraints of the mode that setup binds in: the
# top's flow constraints leave scan_en free at the core period, where its paths read -142.7 ps
# that neither sign-off mode has (it is held in the functional mode, and shift runs at 10 ns),
# and the swaps never reached the functional misses behind them (run 60).
set setup_sdc_files {}
if {[env_var_exists_and_non_empty ECO_SETUP_SDC_FILES]} {
  set setup_sdc_files $::env(ECO_SETUP_SDC_FILES)
}
load_routed 5_3_fillcell.odb 5_3_fillcell.spef $setup_sdc_files
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc connections {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  return $nets
}

report_eco "before the change, on the extracted wires"
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [connections $inst] [$inst getLocation]]
}

# The resizer tells the global router of every cell it swaps, so the router needs its grid.
global_route -start_incremental
if {![env_var_exists_and_non_empty ECO_SETUP_MARGIN]} {
  set ::env(ECO_SETUP_MARGIN) 3
}
repair_timing -setup -sequence vt_swap -setup_margin $::env(ECO_SETUP_MARGIN) -match_cell_footprint \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
report_eco "after the swaps"

# Every change must be a swap to a master of the same footprint, on the same nets and place.
set swapped 0
set swaps {}
set problems {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend problems "new instance $name"
    continue
  }
  lassign [dict get $before $name] master nets location
  if {[connections $inst] ne $nets} {
    lappend problems "$name changed its connections"
  }
  if {[$inst getLocation] ne $location} {
    lappend problems "$name moved"
  }
  if {[$inst getMaster] ne $master} {
    if {[footprint [$inst getMaster]] ne [footprint $master]} {
      lappend problems "$name: [$master getName] to [[$inst getMaster] getName], another footprint"
    }
    incr swapped
    lappend swaps $name [$master getName] [[$inst getMaster] getName]
    puts "eco_vt: $name [$master getName] -> [[$inst getMaster] getName]"
  }
}
if {[llength [$block getInsts]] != [dict size $before]} {
  lappend problems "[expr {[dict size $before] - [llength [$block getInsts]]}] instances removed or added"
}
stop_on_problems $problems "eco_vt: [llength $problems] changes that are not swaps of one footprint:" \
  "eco_vt: the change is not a threshold-voltage swap alone"
puts "eco_vt: $swapped cells swapped to a faster twin of the same footprint"
set out [open $::env(RESULTS_DIR)/5_4_eco_swaps.txt w]
foreach {name from to} $swaps {
  puts $out "$name $from $to"
}
close $out
