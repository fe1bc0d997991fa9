# Staging SRAMs in bank order along the south edge. The two SRAMs of a pair stand back to back with
# their pins (west edge in R0) facing the logic: banks 1 and 3 are mirrored, banks 0 and 2 are not.
set block [ord::get_db_block]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend banks [$inst getName]
  }
}
set banks [lsort -dictionary $banks]
if {[llength $banks] != 4} {
  error "expected four staging SRAMs, found [llength $banks]"
}

set y [ord::microns_to_dbu $::env(STAGING_SRAM_Y)]
foreach bank $banks x $::env(STAGING_SRAM_X) orientation {R0 MY R0 MY} {
  set sram [$block findInst $bank]
  $sram setOrient $orientation
  $sram setLocation [ord::microns_to_dbu $x] $y
  $sram setPlacementStatus FIRM
}
