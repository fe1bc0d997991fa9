# Row fill after routing and the buffer change (openroad, through the flow's run target): reads
# 5_2_eco.odb and writes 5_3_fillcell.odb.
# Fillers only: the kit's decap cells carry M1 inside, and placed after routing they shorted the
# M1 wires that the router had laid over empty sites (1,200 shorts in the partition's sign-off of
# run 25). The SRAM pin channels are placement blockages, which filler placement leaves empty, so
# the rows between two channels kept n-wells without a tap (62 wells); the blockages go first.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables route
load_design 5_2_eco.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set blockages [$block getBlockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts "Removed [llength $blockages] placement blockages ahead of fill"

filler_placement [join [lmap vt {R L SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
check_placement
report_design_area
orfs_write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
