# Every fourth M7 track over the whole die is kept for the shader core's crossing buses. Track 0
# is the first track of the die's M7 grid (x = 0.016 um); each reserved track gets an obstruction
# one wire wide over the full height, which the router and the grid both respect.
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set die [$block getDieArea]
set grid [$block findTrackGrid $m7]
set origin [lindex [$grid getGridX] 0]
set pitch [expr {[lindex [$grid getGridX] 1] - $origin}]
set half_width [expr {[$m7 getWidth] / 2}]

set reserved 0
for {set x $origin} {$x <= [$die xMax]} {incr x [expr {4 * $pitch}]} {
  odb::dbObstruction_create $block $m7 [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
puts "Reserved $reserved M7 tracks from x [ord::dbu_to_microns $origin] um at a pitch of [ord::dbu_to_microns [expr {4 * $pitch}]] um"

# Channels between the partitions
source [file join [file dirname [info script]] channel_rows.tcl]
