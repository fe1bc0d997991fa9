# SRAM clock pins
# Each SRAM clock pin joins the leaf net of the nearest ungated register or clock gate, so that it
# is clocked with the tree's leaves around it. Around the top's egress SRAMs every register is
# behind a clock gate, and a buffer of its own on the net above an ungated register's leaf put
# all 32 SRAM pins on one net, far behind the registers.
source [file join [file dirname [info script]] clock_leaves.tcl]
foreach sram_pin $::sram_clock_pins {
  lassign [$sram_pin getAvgXY] found sram_x sram_y
  lassign [nearest_leaf_pin $sram_x $sram_y] nearest shortest
  $sram_pin connect [$nearest getNet]
  puts [format "%s/%s on %s, %.1f um from its leaf pin" [[$sram_pin getInst] getName] \
    [[$sram_pin getMTerm] getName] [[$nearest getNet] getName] [ord::dbu_to_microns $shortest]]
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
