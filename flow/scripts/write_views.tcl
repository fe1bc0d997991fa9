# Partition views for the top: one corner a session, because with several corners loaded every
# view gets the slow corner's clock to output.
set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)
file mkdir $views

foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/$::env(VIEW_SOURCE).odb

# write_timing_model counts a port's driving cell into every arc, so the drivers of the SDC are
# left out here.
rename ::set_driving_cell ""
proc ::set_driving_cell {args} {}
read_sdc $::env(SDC_FILE)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) \
  $views/$::env(DESIGN_NAME)_$corner.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(DESIGN_NAME).lef
}
