# SRAM clock pins onto the register tree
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
  $sram_pin connect [$nearest getNet]
  puts "[[$sram_pin getInst] getName]/[[$sram_pin getMTerm] getName] on [[$nearest getNet] getName]"
}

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
repair_timing_helper

# Legalization
source [file join [file dirname [info script]] padding.tcl]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Timing after repair
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
