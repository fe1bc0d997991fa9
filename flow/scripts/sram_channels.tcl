# SRAM pin channels
# The placer fills the channels that the SRAM pins face with cells, and the router then finds no
# way out of some pins (DRT-0255 beside staging bank 2). A placement blockage is laid along the pin
# edge of every SRAM, from SRAM_CHANNEL_MARGIN (past the row halo and end caps) to
# SRAM_CHANNEL_WIDTH from its edge, and the cells in it are moved out.
set block [ord::get_db_block]
set width [ord::microns_to_dbu $::env(SRAM_CHANNEL_WIDTH)]
set margin [ord::microns_to_dbu $::env(SRAM_CHANNEL_MARGIN)]
set channels 0
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  # Pins stand on the west edge in R0 and on the east edge when mirrored
  if {[$inst getOrient] eq "MY"} {
    set x0 [expr {[$box xMax] + $margin}]
    set x1 [expr {[$box xMax] + $width}]
  } else {
    set x0 [expr {[$box xMin] - $width}]
    set x1 [expr {[$box xMin] - $margin}]
  }
  odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
  incr channels
}
puts "Blocked the pin channels of $channels SRAMs"
detailed_placement
check_placement -verbose
