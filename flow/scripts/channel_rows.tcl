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
# along M1 and M2 (VSS dropped 9.0% there, run 47). Placement blockages keep cells off the row
# under each partition and one M5 pitch beyond its sides. They leave out the row's tap cells,
# which the legalizer's check would otherwise count as cells in a blockage (DPL-0033, run 51).
set halo [ord::microns_to_dbu 1.08]
set pitch [ord::microns_to_dbu 2.16]
set blockages 0
foreach inst $partitions {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] > [$box yMin] - $halo || [$row_box yMax] <= [$box yMin] - $halo - [$row_box dy]} continue
    set west [expr {[$box xMin] - $pitch}]
    set east [expr {[$box xMax] + $pitch}]
    set taps {}
    foreach cell [$block getInsts] {
      set cell_box [$cell getBBox]
      if {[$cell_box yMin] == [$row_box yMin] && [$cell_box xMax] > $west && [$cell_box xMin] < $east} {
        lappend taps [list [$cell_box xMin] [$cell_box xMax]]
      }
    }
    foreach tap [lsort -integer -index 0 $taps] {
      lassign $tap left right
      if {$left > $west} {
        odb::dbBlockage_create $block $west [$row_box yMin] $left [$row_box yMax]
        incr blockages
      }
      set west [expr {max($west, $right)}]
    }
    if {$west < $east} {
      odb::dbBlockage_create $block $west [$row_box yMin] $east [$row_box yMax]
      incr blockages
    }
  }
}
puts "Blocked placement on the row under each partition with $blockages blockages around its tap cells"
