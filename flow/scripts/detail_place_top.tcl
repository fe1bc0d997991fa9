# Top detailed placement: cell padding, and the sub-core channel ports wired straight to their
# partition pins before their port buffers are legalized (they have no row near the ports).
source [file join [file dirname [info script]] padding.tcl]
source [file join [file dirname [info script]] channel_ports.tcl]

# Taps in front of the egress SRAM pins
# The clock tree step blocks each pin channel from SRAM_CHANNEL_MARGIN to SRAM_CHANNEL_WIDTH off
# the SRAM's pin edge, and its placement check fails on a fixed cell there (DPL-0004 on 52 taps in
# a trial with 8 um channels). A tap in that band moves just west of it, on its own row. Since the
# SRAMs stand on the M4 pitch, off the row grid, a tap's row can overlap an SRAM's bottom or top
# edge (DPL-0004 on one tap in trial run 26), so every overlap counts.
set block [ord::get_db_block]
set width [ord::microns_to_dbu $::env(SRAM_CHANNEL_WIDTH)]
set margin [ord::microns_to_dbu $::env(SRAM_CHANNEL_MARGIN)]
set taps {}
foreach inst [$block getInsts] {
  if {[string match TAPCELL* [[$inst getMaster] getName]]} {
    lappend taps $inst
  }
}
set moved 0
foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ne "fakeregfile_64x64"} continue
  set box [$sram getBBox]
  set west [expr {[$box xMin] - $width}]
  set east [expr {[$box xMin] - $margin}]
  foreach tap $taps {
    set tap_box [$tap getBBox]
    if {[$tap_box xMax] <= $west || [$tap_box xMin] >= $east || [$tap_box yMax] <= [$box yMin] || [$tap_box yMin] >= [$box yMax]} continue
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] != [$tap_box yMin] || [$row_box xMin] > $west || [$row_box xMax] < [$tap_box xMax]} continue
      set site [[$row getSite] getWidth]
      set x [expr {[$row_box xMin] + (($west - [$tap_box getDX] - [$row_box xMin]) / $site) * $site}]
      set status [$tap getPlacementStatus]
      $tap setPlacementStatus PLACED
      $tap setLocation $x [$tap_box yMin]
      $tap setPlacementStatus $status
      incr moved
      break
    }
  }
}
puts "Moved $moved taps out of the egress SRAM pin channels"
