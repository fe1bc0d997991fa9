# Staging SRAMs in bank order along the south edge, above the link_tx strip. Each pair faces its
# pins (west edge in R0) into one channel: banks 0 and 2 are mirrored, banks 1 and 3 are not.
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
foreach bank $banks x $::env(STAGING_SRAM_X) orientation {MY R0 MY R0} {
  set sram [$block findInst $bank]
  $sram setOrient $orientation
  $sram setLocation [ord::microns_to_dbu $x] $y
  $sram setPlacementStatus FIRM
}
