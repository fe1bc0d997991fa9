# North edge above the partitions
# The horizontal layers are blocked between each partition's north edge and the die's. Global
# routing sent egress SRAM write data from the strip up a channel, east along this gap and down
# again (run 28), and the repair after global routing then buffered those nets in the gap, where
# no row stands (DPL-0036). The sub-core channel ports cross the gap on M5.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die_top [[$block getDieArea] yMax]
set blocked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qdp_part"} continue
  set box [$inst getBBox]
  foreach layer {M2 M4 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMax] [$box xMax] $die_top
  }
  incr blocked
}
puts "Blocked the horizontal layers above $blocked partitions"
