# Partition views for the top: one corner a session, because with several corners loaded every
# view gets the slow corner's clock to output.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# Constraints with the built tree
# write_timing_model counts a port's driving cell into every arc, so the drivers of the SDC are
# left out here.
rename ::set_driving_cell ""
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Parasitics of the routed wires
source $::env(PLATFORM_DIR)/setRC.tcl
extract_parasitics -ext_model_file $::env(RCX_RULES)
# The timer reads extracted wires only from a SPEF: without this, 42,005 drivers had no
# parasitics and the views of run 48 gave a mean insertion of 138.8 ps against 194.6 ps with the
# routed wires.
set spef $::env(RESULTS_DIR)/views_$corner.spef
write_spef $spef
read_spef $spef

# Mean register insertion, which the top's tree gives each partition clock pin
set total 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq ""} continue
  set total [expr {$total + $arrival}]
  incr count
}
set insertion [open $views/$::env(DESIGN_NAME)_insertion_$corner.txt w]
puts $insertion [format %.1f [expr {$total / $count}]]
close $insertion
puts [format "Mean insertion at %s over %d clock pins: %.1f ps" $corner $count [expr {$total / $count}]]

write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
