# Top clock trunk and taps
# The top's core clock runs on one trunk from the clock port along the strip under the
# partitions. Every partition clock pin and every group of top sinks hangs on a tap buffer of its
# own, fed from the last trunk stage before it. A group is the register clock pins or the clock
# gate clones of one region: the strip under each partition, and the column east of the last one.
# Each group gets a subtree of its own below its tap, and partition_clock.tcl then delays the taps
# until every group arrives with the partition registers.
source [file join [file dirname [info script]] clock_tree.tcl]

proc tap_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $buffer setPlacementStatus PLACED
  return $net
}

set block [ord::get_db_block]
set root [$block findNet core_clk]
set master $::env(PARTITION_CLOCK_BUFFER)

# Subtree of a group
# The group's clock pins get leaf buffers of at most `leaf` pins each, grouped by bisection as the
# clock gate clones are and split again until CLOCK_GATE_SPAN wide, then the buffers the same way,
# CLOCK_TREE_FANOUT to a buffer, level by level up to the tap. The tree builder puts no leaf
# buffers among clock gate pins: in the east column it hung 8 to 14 clones on each of its last
# buffers over up to 65 fF, 225 ps from the tap to the registers at SS. Among registers, its
# leaf clusters took in registers 90 um away, at 70 ps of slew at TT.
proc pins_too_wide {pins} {
  set points {}
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    lappend points [list $x $y $pin]
  }
  return [expr {[llength $points] > 1 && [too_wide $points]}]
}

proc group_tree {tap pins prefix leaf} {
  set level 0
  set span $::env(CLOCK_GATE_SPAN)
  set fanout $leaf
  while {[llength $pins] > $fanout || ($level == 0 && [pins_too_wide $pins])} {
    incr level
    set count [expr {int(ceil(double([llength $pins]) / $fanout))}]
    set inputs {}
    set index 0
    foreach group [cluster_sinks $pins $count] {
      lassign $group center members
      lassign $center x y
      set net [tap_buffer "${prefix}_${level}_$index" $::env(PARTITION_CLOCK_BUFFER) $tap \
        [ord::dbu_to_microns [expr {int($x)}]] [ord::dbu_to_microns [expr {int($y)}]]]
      foreach pin $members {
        $pin disconnect
        $pin connect $net
      }
      lappend inputs [[$net getFirstOutput] getInst]
      incr index
    }
    set pins [lmap inst $inputs {$inst findITerm A}]
    # The span limit holds for the leaf buffers alone.
    unset -nocomplain ::env(CLOCK_GATE_SPAN)
    set fanout $::env(CLOCK_TREE_FANOUT)
  }
  set ::env(CLOCK_GATE_SPAN) $span
  foreach pin $pins {
    $pin disconnect
    $pin connect $tap
  }
  return $level
}

# Regions along the strip
set partitions [lsort -real -index 1 [lmap pin $::partition_clock_pins {
  list $pin [ord::dbu_to_microns [[[$pin getInst] getBBox] xMin]] [ord::dbu_to_microns [[[$pin getInst] getBBox] xMax]]
}]]
set ::clock_bounds {}
for {set k 0} {$k < [llength $partitions] - 1} {incr k} {
  lappend ::clock_bounds [expr {([lindex $partitions $k 2] + [lindex $partitions [expr {$k + 1}] 1]) / 2}]
}
lappend ::clock_bounds [lindex $partitions end 2]
set bounds $::clock_bounds
set south [ord::dbu_to_microns [[[[lindex $partitions 0 0] getInst] getBBox] yMin]]
set trunk_y [expr {$south / 2}]

proc region_of {x} {
  set region 0
  foreach bound $::clock_bounds {
    if {$x < $bound} {
      return $region
    }
    incr region
  }
  return $region
}

# Sinks by region and kind
set groups [dict create]
foreach iterm [$root getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "registers"}]
  dict lappend groups "[region_of [ord::dbu_to_microns $x]]_$kind" $iterm
}

# Trunk stages every CLOCK_TRUNK_STEP um from the port to the east column
set port [lindex [$root getBTerms] 0]
set port_x [ord::dbu_to_microns [[$port getBBox] xMax]]
set east_x [lindex $bounds end]
set count [expr {int(ceil(($east_x - $port_x) / $::env(CLOCK_TRUNK_STEP)))}]
set net $root
set stages {}
for {set k 0} {$k <= $count} {incr k} {
  set x [expr {$port_x + 2.0 + ($east_x - $port_x - 2.0) * $k / $count}]
  set net [tap_buffer "clkbuf_trunk_$k" $master $net $x $trunk_y]
  lappend stages [list $x $net]
}

# A tap is fed from the last stage at or before it, so that no branch runs back along the trunk.
proc feeding_stage {x} {
  upvar stages stages
  set feed [lindex $stages 0 1]
  foreach stage $stages {
    if {[lindex $stage 0] <= $x + 1.0} {
      set feed [lindex $stage 1]
    }
  }
  return $feed
}

# Partition taps below their clock pins
set ::clock_taps {}
foreach entry $partitions {
  set pin [lindex $entry 0]
  lassign [$pin getAvgXY] found x y
  set x [ord::dbu_to_microns $x]
  set tap [tap_buffer "clkbuf_tap_[[$pin getInst] getName]" $master [feeding_stage $x] $x [expr {$south - 3.0}]]
  $pin disconnect
  $pin connect $tap
  lappend ::clock_taps [list partition [$tap getName] [[$pin getInst] getName]]
}

# Group taps at the middle of their sinks
dict for {key pins} $groups {
  lassign [split $key _] region kind
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] found x y
    set sum_x [expr {$sum_x + [ord::dbu_to_microns $x]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns $y]}]
  }
  set x [expr {$sum_x / [llength $pins]}]
  set y [expr {$sum_y / [llength $pins]}]
  set tap [tap_buffer "clkbuf_tap_${region}_$kind" $master [feeding_stage $x] $x $y]
  set leaf [expr {$kind eq "gates" ? $::env(CLOCK_TREE_FANOUT) : $::env(CLOCK_GATE_SINKS)}]
  set levels [group_tree $tap $pins "clkbuf_${region}_$kind" $leaf]
  lappend ::clock_taps [list $kind [$tap getName] $key]
  puts [format "Tap %s: %d %s in region %d at (%.1f, %.1f) um, %d levels" [$tap getName] [llength $pins] $kind $region $x $y $levels]
}
global_connect

# The tree builder builds the other clocks alone
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$::env(CLOCK_TAP_OTHER_NETS)}"
puts "Tree builder: $::env(CTS_ARGS)"
