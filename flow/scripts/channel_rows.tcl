# Channels between the partitions
# Below the partitions' south edge the strip holds the logic. The channels between the partitions
# carry only wires: with rows there, the placer put link and egress logic in them, and nets
# between neighbouring channels had no way east or west but across the partitions, where M1 to M6
# are blocked (22,333 overflows in global routing, run 17). The row segments in the channels go,
# with their tap and end cells.
set block [ord::get_db_block]
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qdp_part"} {
    lappend partitions $inst
  }
}
set partitions [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $partitions]
set south [[[lindex $partitions 0] getBBox] yMin]
set channels {}
foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
  lappend channels [list [[$left getBBox] xMax] [[$right getBBox] xMin]]
}
# East of the last partition the rows stay: the egress logic west of the SRAM array needs them
# (with them gone, global routing overflowed 9,004 times on the SRAMs' read data, run 18).

proc in_channel {box channels south} {
  foreach channel $channels {
    lassign $channel west east
    if {[$box xMin] >= $west && [$box xMax] <= $east && [$box yMin] >= $south} {
      return 1
    }
  }
  return 0
}

set rows 0
foreach row [$block getRows] {
  if {[in_channel [$row getBBox] $channels $south]} {
    odb::dbRow_destroy $row
    incr rows
  }
}
set cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  if {[in_channel [$inst getBBox] $channels $south]} {
    odb::dbInst_destroy $inst
    incr cells
  }
}
puts "Removed $rows row segments and $cells tap and end cells from [llength $channels] channels"

# Last row under each partition
# The VSS rail along the top of that row lies on the edge of the partition grid's 1.08 um south
# halo (pdn_top.tcl), which stops the core's M5 straps short of it, so it reaches a strap only
# along M1 and M2 (VSS dropped 9.0% there, run 47). A placement blockage keeps cells off the row
# under each partition and one M5 pitch beyond its sides; the row keeps its tap and end cells.
set halo [ord::microns_to_dbu 1.08]
set pitch [ord::microns_to_dbu 2.16]
set blockages 0
foreach inst $partitions {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] > [$box yMin] - $halo || [$row_box yMax] <= [$box yMin] - $halo - [$row_box dy]} continue
    set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $pitch}] [$row_box yMin] \
      [expr {[$box xMax] + $pitch}] [$row_box yMax]]
    incr blockages
  }
}
puts "Blocked placement on $blockages rows under the partitions"
