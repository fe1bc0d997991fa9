# Clock gate cloning
# The tree builder clocks each gate early by the insertion delay of the tree below it, and the
# gate enable loses that much of its cycle. A gate of 584 registers spread over 60 um was clocked
# 100 to 170 ps early. So every gate is split here into clones of CLOCK_GATE_MASTER with at most
# CLOCK_GATE_SINKS registers each, grouped by location and placed at the middle of their group.
# The clones drive their registers without a tree of their own, and sit on the tree beside them.
# The groups come from recursive bisection, compact and of even size: k-means groups of 2 to 29
# registers were clocked through 26 to 64 ps.
proc cluster_sinks {sinks count} {
  set points {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend points [list $x $y $sink]
  }
  set result {}
  foreach group [bisect_points $points $count] {
    set sum_x 0
    set sum_y 0
    foreach point $group {
      set sum_x [expr {$sum_x + [lindex $point 0]}]
      set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set center [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    lappend result [list $center [lmap point $group {lindex $point 2}]]
  }
  return $result
}

# Recursive bisection across the longer side of the points' box, in proportion to the groups
# that each side will hold, so that the groups are compact and differ in size by one at most.
proc bisect_points {points count} {
  if {$count <= 1} {
    if {[llength $points] < 2 || ![too_wide $points]} {
      return [list $points]
    }
    set count 2
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set low [expr {$count / 2}]
  set cut [expr {int(round(double([llength $sorted]) * $low / $count))}]
  return [concat [bisect_points [lrange $sorted 0 [expr {$cut - 1}]] $low] \
    [bisect_points [lrange $sorted $cut end] [expr {$count - $low}]]]
}

# Where CLOCK_GATE_SPAN is set (the top), a group whose box is wider and taller than that many um
# together is split again: a top gate's registers can lie far apart, and one clone over 176 um of
# them drove its clock pins at 167 ps of slew at SS.
proc too_wide {points} {
  if {![info exists ::env(CLOCK_GATE_SPAN)]} {
    return 0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [expr {[ord::dbu_to_microns $span] > $::env(CLOCK_GATE_SPAN)}]
}

set block [ord::get_db_block]
set limit $::env(CLOCK_GATE_SINKS)
set master [[ord::get_db] findMaster $::env(CLOCK_GATE_MASTER)]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set clones 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  $gate swapMaster $master
  if {[llength $sinks] < 2} continue
  set count [expr {int(ceil(double([llength $sinks]) / $limit))}]
  set groups [cluster_sinks $sinks $count]
  if {[llength $groups] < 2} continue

  set clock [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set index 0
  foreach group $groups {
    lassign $group center members
    lassign $center x y
    if {$index == 0} {
      set clone $gate
    } else {
      set name "[$gate getName]_clone$index"
      set clone [odb::dbInst_create $block $master $name]
      [$clone findITerm CLK] connect $clock
      [$clone findITerm ENA] connect $enable
      [$clone findITerm SE] connect $test_enable
      set net [odb::dbNet_create $block "[$gated getName]_clone$index"]
      [$clone findITerm GCLK] connect $net
      foreach sink $members {
        $sink disconnect
        $sink connect $net
      }
      incr clones
    }
    $clone setLocation [expr {int($x)}] [expr {int($y)}]
    $clone setPlacementStatus PLACED
    incr index
  }
}
global_connect
puts "Split [llength $gates] clock gates with $clones clones, at most $limit registers each"
