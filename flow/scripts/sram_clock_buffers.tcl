# SRAM clock buffers, at both levels
# The top's egress SRAMs stand between pin channels that hold no cells, up to 56 um from the nearest
# leaf pin of the register tree. Hung on those leaf nets, their 64 clock pins loaded five leaf
# buffers with long wires and were clocked 880 to 930 ps at SS, over 400 ps after the registers
# that write them (trial of the spread egress rows). Each SRAM gets a buffer of its own instead,
# placed at its clock pins and fed from the net above the nearest leaf buffer, so that it is
# clocked like a leaf of the tree. The shared hook in clock_tree_repair.tcl then has no SRAM pin
# left to hang.
source [file join [file dirname [info script]] clock_leaves.tcl]
set block [ord::get_db_block]
set master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
set by_sram [dict create]
foreach pin $::sram_clock_pins {
  dict lappend by_sram [[$pin getInst] getName] $pin
}
dict for {name pins} $by_sram {
  set sx 0
  set sy 0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set sx [expr {$sx + $x / [llength $pins]}]
    set sy [expr {$sy + $y / [llength $pins]}]
  }
  lassign [nearest_leaf_pin $sx $sy] nearest shortest
  # The net above the leaf buffer that drives the nearest leaf pin
  set leaf_net [$nearest getNet]
  set feed $leaf_net
  set driver [$leaf_net getFirstOutput]
  if {$driver ne "NULL"} {
    set input [[$driver getInst] findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set feed [$input getNet]
    }
  }
  set buffer_name "clkbuf_sram_[regsub -all {[^A-Za-z0-9]+} $name _]"
  set buffer [odb::dbInst_create $block $master $buffer_name]
  set net [odb::dbNet_create $block "${buffer_name}_out"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    $pin connect $net
  }
  $buffer setLocation [expr {int($sx)}] [expr {int($sy)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s clock pins on %s, fed from %s above leaf net %s, %.1f um from its leaf pin" \
    $name $buffer_name [$feed getName] [$leaf_net getName] [ord::dbu_to_microns $shortest]]
}
set ::sram_clock_pins {}
global_connect
