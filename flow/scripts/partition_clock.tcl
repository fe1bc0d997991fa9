# Partition clock pins and the top's insertion
# The partitions' clock pins come off the built tree onto a balanced tree of their own: a
# repeated trunk from the port to the middle of the row, two branches, and a tap buffer under each
# pin. The rest of the top's tree then goes behind a delay chain, until its registers arrive at
# the partition pins' mean arrival plus the partition's own mean insertion (PARTITION_INSERTION_PS).
# Where the rest comes later than that, the partition trunk gets the delay chain instead.
proc clock_buffer {name input x y {net ""}} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(PARTITION_CLOCK_BUFFER)] $name]
  if {$net eq ""} {
    set net [odb::dbNet_create $block "${name}_out"]
    $net setSigType CLOCK
  }
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

set block [ord::get_db_block]
set root [$block findNet core_clk]

# Trunk and branches along the strip, just below the partitions
set partition [[lindex $::partition_clock_pins 0] getInst]
set part_y [expr {[ord::dbu_to_microns [[$partition getBBox] yMin]] - 3.0}]
set xs {}
foreach pin $::partition_clock_pins {
  lassign [$pin getAvgXY] found x y
  lappend xs [ord::dbu_to_microns $x]
}
set xs [lsort -real $xs]
set middle [expr {([lindex $xs 0] + [lindex $xs end]) / 2}]
set net $root
set step $::env(PARTITION_CLOCK_STEP)
set stages [expr {int(ceil($middle / $step))}]
for {set k 1} {$k <= $stages} {incr k} {
  set net [clock_buffer "clkbuf_part_trunk_$k" $net [expr {$middle * $k / $stages}] $part_y]
}
set trunk $net
set west [clock_buffer clkbuf_part_west $trunk [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] $part_y]
set east [clock_buffer clkbuf_part_east $trunk [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}] $part_y]
set taps {}
foreach pin $::partition_clock_pins {
  lassign [$pin getAvgXY] found x y
  set branch [expr {[ord::dbu_to_microns $x] < $middle ? $west : $east}]
  set tap [clock_buffer "clkbuf_tap_[[$pin getInst] getName]" $branch [ord::dbu_to_microns $x] $part_y]
  $pin connect $tap
  lappend taps "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}

# Delay chain ahead of the rest of the tree
set rest {}
foreach iterm [$root getITerms] {
  if {[[$iterm getInst] getName] ne "clkbuf_part_trunk_1"} {
    lappend rest $iterm
  }
}
set chain [odb::dbNet_create $block core_clk_delayed]
$chain setSigType CLOCK
foreach iterm $rest {
  $iterm disconnect
  $iterm connect $chain
}
clock_buffer clkbuf_delay_0 $root 3.0 3.0 $chain
global_connect

set ::clock_tree_built 1
source $::env(CLOCKED_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Registers of core_clk, ungated and behind the clock gates, as the partition's mean counts them
set registers {}
foreach pin $::register_clock_pins {
  lappend registers "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
}
foreach gate $::gate_clock_pins {
  foreach pin [[[[$gate getInst] findITerm GCLK] getNet] getITerms] {
    if {[$pin isInputSignal]} {
      lappend registers "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
    }
  }
}
set pins [mean_arrival $taps]
set target [expr {$pins + $::env(PARTITION_INSERTION_PS)}]
set stage 0
while {[mean_arrival $registers] < $target - $::env(PARTITION_CLOCK_TOLERANCE_PS)} {
  incr stage
  set input [[[$block findInst clkbuf_delay_[expr {$stage - 1}]] findITerm A] getNet]
  set net [clock_buffer clkbuf_delay_$stage $input 3.0 [expr {3.0 + 0.27 * $stage}]]
  [[$block findInst clkbuf_delay_[expr {$stage - 1}]] findITerm A] connect $net
  global_connect
  estimate_parasitics -placement
  if {$stage > 40} {
    error "partition_clock: no balance after 40 delay stages"
  }
}

# Delay ahead of the partition trunk, where the rest of the tree comes later than the partitions
set first [$block findInst clkbuf_part_trunk_1]
set lead 0
while {[mean_arrival $registers] > [mean_arrival $taps] + $::env(PARTITION_INSERTION_PS) + $::env(PARTITION_CLOCK_TOLERANCE_PS)} {
  incr lead
  set net [clock_buffer clkbuf_part_lead_$lead [[$first findITerm A] getNet] 6.0 [expr {3.0 + 0.27 * $lead}]]
  [$first findITerm A] connect $net
  global_connect
  estimate_parasitics -placement
  if {$lead > 40} {
    error "partition_clock: no balance after 40 stages ahead of the partition trunk"
  }
}
puts [format "Partition pins %.1f ps after %d lead stages, partition insertion %s ps, top registers %.1f ps over %d pins after %d delay stages" \
  [mean_arrival $taps] $lead $::env(PARTITION_INSERTION_PS) [mean_arrival $registers] [llength $registers] [expr {$stage + 1}]]
