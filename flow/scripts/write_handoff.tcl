# Hand-off views of a routed level, one session a corner or a mode
set design $::env(DESIGN_NAME)
set views $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)
file mkdir $views

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(HANDOFF_SOURCE).odb
set ::clock_tree_built 1

# Constraints of one mode and corner, written out whole
# The committed files source the sign-off tool's port budget helper, which fixes each port delay
# to the register clock pin nearest the mean arrival of the routed tree at the corner loaded.
# write_sdc keeps that pin, so the written file stands alone, and each corner gets its own. The
# corner's SPEF is read first, so that the pin is chosen on the routed wires.
if {[info exists ::env(HANDOFF_MODE)]} {
  read_spef $views/${design}_$corner.spef
  foreach sdc $::env(HANDOFF_MODE_SDC) {
    read_sdc $sdc
  }
  write_sdc -no_timestamp $views/${design}_$::env(HANDOFF_MODE)_$corner.sdc
  exit
}

# Flow constraints with the built tree
# write_timing_model counts a port's driving cell into every arc, so the drivers of the SDC are
# left out here.
rename ::set_driving_cell ""
proc ::set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics
# The kit has one set of extraction rules, so every corner gets the same wires. The SPEF is read
# back because extraction alone leaves the timer's nets without parasitics.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# Clock insertion at the registers and the macro clock pins
set report [open $views/${design}_clocks_$corner.txt w]
puts $report "# late clock arrival with the SDC's derates, ps"
puts $report [format "%-10s %-18s %6s %8s %8s %8s %8s" clock sinks count min mean max spread]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set arrivals [dict create register {}]
  foreach pin [all_registers -clock_pins -clock $name] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} continue
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set kind [expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? $master : "register"}]
    dict lappend arrivals $kind $arrival
  }
  dict for {kind values} $arrivals {
    if {[llength $values] == 0} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "%-10s %-18s %6d %8.1f %8.1f %8.1f %8.1f" $name $kind [llength $values] \
      $low $mean $high [expr {$high - $low}]]
  }
}
close $report

write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# Abstract and netlist, once
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # Reserved tracks open in the abstract
  # The bloated abstract covers each layer that holds metal with one obstruction over the whole
  # block, which would close the M7 tracks kept for the shader core's crossing buses. Where the
  # database holds full-height track reservations on a layer, that layer's obstruction is written
  # again as the strips between them, each one spacing clear of the reserved wire.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set reserved [dict create]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$box getDX] != [$layer getWidth]} continue
    if {[$box yMin] > [$die yMin] || [$box yMax] < [$die yMax]} continue
    dict lappend reserved [$layer getName] [list [$box xMin] [$box xMax]]
  }
  set lef [open $views/$design.lef]
  set text [read $lef]
  close $lef
  set obs_start [string first "\n  OBS\n" $text]
  dict for {layer_name tracks} $reserved {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set spacing [$layer getSpacing]
    set strips {}
    set left [$die xMin]
    foreach track [lsort -integer -index 0 $tracks] {
      lassign $track track_left track_right
      if {$track_left - $spacing > $left} {
        lappend strips [list $left [expr {$track_left - $spacing}]]
      }
      set left [expr {$track_right + $spacing}]
    }
    if {$left < [$die xMax]} {
      lappend strips [list $left [$die xMax]]
    }
    set y0 [format %.3f [ord::dbu_to_microns [$die yMin]]]
    set y1 [format %.3f [ord::dbu_to_microns [$die yMax]]]
    set rectangles ""
    foreach strip $strips {
      lassign $strip x0 x1
      append rectangles [format "     RECT  %.3f %s %.3f %s ;\n" [ord::dbu_to_microns $x0] $y0 [ord::dbu_to_microns $x1] $y1]
    }
    set pattern "\n    LAYER $layer_name ;\n     RECT \[^\n\]*\n"
    if {$obs_start < 0 || ![regexp -indices -start $obs_start $pattern $text span]} {
      error "write_handoff: no $layer_name obstruction in the abstract to open [llength $tracks] reserved tracks in"
    }
    set text [string replace $text [lindex $span 0] [lindex $span 1] "\n    LAYER $layer_name ;\n$rectangles"]
    puts "Abstract: [llength $tracks] reserved $layer_name tracks left open between [llength $strips] obstruction strips"
  }
  set lef [open $views/$design.lef w]
  puts -nonewline $lef $text
  close $lef

  set physical {}
  foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
      if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $views/$design.v
}
