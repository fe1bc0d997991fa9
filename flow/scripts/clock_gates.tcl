# Clock gate cloning
# The tree builder clocks each gate early by the insertion delay of the tree below it, and the
# gate enable loses that much of its cycle. A gate of 584 registers spread over 60 um was clocked
# 100 to 170 ps early. So every gate is split here into clones of CLOCK_GATE_MASTER with at most
# CLOCK_GATE_SINKS registers each, grouped by location and placed at the middle of their group.
# The clones drive their registers without a tree of their own, and sit on the tree beside them.
proc cluster_sinks {sinks count} {
  set points {}
  foreach sink $sinks {
    lassign [$sink getAvgXY] found x y
    lappend points [list $x $y $sink]
  }

  # Start from evenly spaced points along the longer side, then refine by k-means
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 0 : 1}]
  set sorted [lsort -real -index $axis $points]
  set centers {}
  for {set k 0} {$k < $count} {incr k} {
    set point [lindex $sorted [expr {int(($k + 0.5) * [llength $sorted] / $count)}]]
    lappend centers [lrange $point 0 1]
  }

  for {set iteration 0} {$iteration < 12} {incr iteration} {
    set groups [lrepeat $count {}]
    foreach point $points {
      lassign $point x y
      set best 0
      set shortest inf
      set k 0
      foreach center $centers {
        lassign $center cx cy
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $shortest} {
          set shortest $distance
          set best $k
        }
        incr k
      }
      lset groups $best [concat [lindex $groups $best] [list $point]]
    }
    set centers {}
    foreach group $groups {
      if {[llength $group] == 0} {
        lappend centers {0 0}
        continue
      }
      set sum_x 0
      set sum_y 0
      foreach point $group {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
      }
      lappend centers [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
    }
  }

  set result {}
  foreach group $groups center $centers {
    if {[llength $group] > 0} {
      lappend result [list $center [lmap point $group {lindex $point 2}]]
    }
  }
  return $result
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
  set count [expr {int(ceil(double([llength $sinks]) / $limit))}]
  if {$count < 2} continue

  set clock [[$gate findITerm CLK] getNet]
  set enable [[$gate findITerm ENA] getNet]
  set test_enable [[$gate findITerm SE] getNet]
  set index 0
  foreach group [cluster_sinks $sinks $count] {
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
