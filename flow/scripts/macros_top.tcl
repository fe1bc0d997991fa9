set block [ord::get_db_block]

# Partitions against the north edge in sub-core order
set partitions {}
set egress {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    qdp_part { lappend partitions [$inst getName] }
    fakeregfile_64x64 { lappend egress [$inst getName] }
  }
}
if {[llength $partitions] != 4 || [llength $egress] != 16} {
  error "expected 4 partitions and 16 egress SRAMs, found [llength $partitions] and [llength $egress]"
}

set y [ord::microns_to_dbu $::env(PARTITION_Y)]
foreach name [lsort -dictionary $partitions] x $::env(PARTITION_X) {
  set partition [$block findInst $name]
  $partition setOrient R0
  $partition setLocation [ord::microns_to_dbu $x] $y
  $partition setPlacementStatus FIRM
}

# Egress array east of partition 3: group g on SRAM row g from the south, SRAM i of the group in
# column i from the west, all with their pins facing west
foreach name $egress {
  set indices [regexp -all -inline {\d+} $name]
  if {[llength $indices] != 2} {
    error "egress SRAM $name does not name one group and one SRAM"
  }
  lassign $indices group sram
  set x [lindex $::env(EGRESS_SRAM_X) $sram]
  set y [lindex $::env(EGRESS_SRAM_Y) $group]
  set inst [$block findInst $name]
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
}
