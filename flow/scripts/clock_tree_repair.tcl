# SRAM leaf buffers
# Each SRAM clock pin gets a buffer of its own, driven from the net that feeds the leaf buffer of
# the nearest ungated register, so that it sits at the same depth of the tree as the registers.
set block [ord::get_db_block]
set index 0
foreach sram_pin $::sram_clock_pins {
  lassign [$sram_pin getAvgXY] found sram_x sram_y
  set nearest ""
  set shortest inf
  foreach register_pin $::register_clock_pins {
    lassign [$register_pin getAvgXY] found x y
    set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
    if {$distance < $shortest} {
      set shortest $distance
      set nearest $register_pin
    }
  }
  set leaf [[[$nearest getNet] getFirstOutput] getInst]
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      set parent [$iterm getNet]
    }
  }
  set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_sram_$index"]
  set net [odb::dbNet_create $block "core_clk_sram_$index"]
  $net setSigType CLOCK
  foreach iterm [$buffer getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $parent
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $net
    }
  }
  $sram_pin connect $net
  $buffer setLocation [expr {int($sram_x)}] [expr {int($sram_y)}]
  $buffer setPlacementStatus PLACED
  puts "[[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName] on [$net getName] from [$parent getName]"
  incr index
}
global_connect

# Partition clock pins and the delay of the top's own tree
if {[llength $::partition_clock_pins] > 0} {
  source [file join [file dirname [info script]] partition_clock.tcl]
}

source [file join [file dirname [info script]] padding.tcl]
detailed_placement

# Constraints with the built tree
set ::clock_tree_built 1
source $::env(CLOCKED_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Timing before repair
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# Timing repair
repair_timing_helper -setup
repair_timing_helper -hold

# Legalization
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Timing after repair
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
