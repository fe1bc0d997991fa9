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
