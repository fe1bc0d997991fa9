# Row fill after routing
# Fillers only: the kit's decap cells carry M1 inside, and placed after routing they shorted the
# M1 wires that the router had laid over empty sites (1,200 shorts in the partition's sign-off of
# run 25). The SRAM pin channels are placement blockages, which filler placement leaves empty, so
# the rows between two channels kept n-wells without a tap (62 wells); the blockages go first.
set ::env(FILL_CELLS) [join [lmap vt {R L SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]

set block [ord::get_db_block]
set blockages [$block getBlockages]
foreach blockage $blockages {
  odb::dbBlockage_destroy $blockage
}
puts "Removed [llength $blockages] placement blockages ahead of fill"
