# Clock trunk guides on the trunk layers
# The global router keeps the clock nets on MIN_CLK_ROUTING_LAYER and above in its first pass, but
# its passes that remove overflow move trunk segments to lower layers: in the partition one trunk
# net had 43 um of its horizontal runs on M4 guides and none on M6. Each segment guide of a net above
# the leaf buffers that lies below the trunk layers moves to the lowest trunk layer of its
# direction, and each global routing cell where segments end or pins stand gets a via stack from
# the lowest to the highest layer that meets there. Stacks at the pins are kept as routed.
# A net lies above the leaf buffers when every load is a buffer or inverter, a clock gate's clock
# pin or a master of CLOCK_GUIDE_BLOCKS (a partition at the top), as in the rule report.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set min_level [[$tech findLayer $::env(MIN_CLK_ROUTING_LAYER)] getRoutingLevel]
set max_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set guide_blocks [expr {[info exists ::env(CLOCK_GUIDE_BLOCKS)] ? $::env(CLOCK_GUIDE_BLOCKS) : ""}]

set layer_of {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set layer_of [$layer getRoutingLevel] $layer
  }
}
# Lowest trunk layer of each direction
set trunk_layer {}
for {set level $min_level} {$level <= $max_level} {incr level} {
  set direction [[dict get $layer_of $level] getDirection]
  if {![dict exists $trunk_layer $direction]} {
    dict set trunk_layer $direction $level
  }
}

proc above_leaf_buffers {net guide_blocks} {
  if {[$net getSigType] ne "CLOCK"} {
    return 0
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      return 0
    }
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} continue
    incr loads
    set master [[$iterm getInst] getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
      if {$name ni $guide_blocks} {
        return 0
      }
    } elseif {![regexp {^(BUF|HB[0-9]|INV|CKINV|CLKBUF)} $name] &&
              !([string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK")} {
      return 0
    }
  }
  return [expr {$loads > 0}]
}

set moved_nets 0
set moved_segments 0
foreach net [$block getNets] {
  if {![above_leaf_buffers $net $guide_blocks]} continue
  set guides [$net getGuides]
  if {[llength $guides] == 0} continue

  # Cells with a pin keep their guides; segments below the trunk layers move up.
  set terminal_cells {}
  foreach guide $guides {
    if {[$guide isConnectedToTerm]} {
      set box [$guide getBox]
      dict set terminal_cells [list [$box xMin] [$box yMin]] 1
    }
  }
  set segments {}
  set stacks {}
  set moved 0
  foreach guide $guides {
    set box [$guide getBox]
    set level [[$guide getLayer] getRoutingLevel]
    set coords [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$guide getViaLayer] eq [$guide getLayer]} {
      if {$level < $min_level} {
        set level [dict get $trunk_layer [[$guide getLayer] getDirection]]
        incr moved
      }
      lappend segments [list $level $coords]
    } elseif {[dict exists $terminal_cells [lrange $coords 0 1]]} {
      lappend stacks [list $level $coords]
    }
  }
  if {$moved == 0} continue
  incr moved_nets
  incr moved_segments $moved

  # Layers that meet in each cell at a segment's end or at a pin
  set cell_levels {}
  foreach segment $segments {
    lassign $segment level coords
    lassign $coords x0 y0 x1 y1
    foreach stack $stacks {
      lassign $stack stack_level stack_coords
      lassign $stack_coords sx0 sy0 sx1 sy1
      if {$sx0 >= $x0 && $sx1 <= $x1 && $sy0 >= $y0 && $sy1 <= $y1} {
        dict lappend cell_levels $stack_coords $level
      }
    }
  }
  foreach stack $stacks {
    lassign $stack level coords
    dict lappend cell_levels $coords $level [expr {$level + 1}]
  }
  foreach segment $segments {
    lassign $segment level coords
    lassign $coords x0 y0 x1 y1
    set size [expr {min($x1 - $x0, $y1 - $y0)}]
    foreach end [list [list $x0 $y0] [list [expr {$x1 - $size}] [expr {$y1 - $size}]]] {
      lassign $end ex ey
      dict lappend cell_levels [list $ex $ey [expr {$ex + $size}] [expr {$ey + $size}]] $level
    }
  }

  foreach guide $guides {
    odb::dbGuide_destroy $guide
  }
  foreach segment $segments {
    lassign $segment level coords
    set layer [dict get $layer_of $level]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$coords] 0
  }
  dict for {coords levels} $cell_levels {
    set low [tcl::mathfunc::min {*}$levels]
    set high [tcl::mathfunc::max {*}$levels]
    for {set level $low} {$level < $high} {incr level} {
      set guide [odb::dbGuide_create $net [dict get $layer_of $level] [dict get $layer_of [expr {$level + 1}]] \
        [odb::new_Rect {*}$coords] 0]
      if {[dict exists $terminal_cells [lrange $coords 0 1]] && $level == $low} {
        $guide setIsConnectedToTerm 1
      }
    }
  }
}
puts "Clock trunk guides: $moved_segments segments of $moved_nets nets moved to the trunk layers"
