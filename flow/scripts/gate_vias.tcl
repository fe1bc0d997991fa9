# V1 keep-out around the clock gates' own cuts
# The deck asks 23 nm corner to corner between two V1 cuts with M2 end caps (V1.S.2), while the
# technology LEF gives the router only the 18 nm edge spacing. Each V1 of a gate, among its
# obstructions and on its pins, gets an obstruction 5 nm larger on every side, so the router keeps
# its own cuts 23 nm from those. With the obstructions' cuts alone, run 50 kept both markers,
# each between a router cut and a V1 of an ICGx8DC clock pin, 4 to 10 nm apart in x and 18 nm
# in y.
set block [ord::get_db_block]
set v1 [[ord::get_db_tech] findLayer V1]
set grow [ord::microns_to_dbu 0.005]

# A cut of the master, placed as the instance is, with its keep-out
proc gate_via_keepout {block layer inst box grow} {
  set cell [$inst getBBox]
  set orient [$inst getOrient]
  set x0 [$box xMin]
  set x1 [$box xMax]
  set y0 [$box yMin]
  set y1 [$box yMax]
  if {$orient in {MY R180}} {
    lassign [list [expr {[$cell xMax] - $x1}] [expr {[$cell xMax] - $x0}]] x0 x1
  } else {
    lassign [list [expr {[$cell xMin] + $x0}] [expr {[$cell xMin] + $x1}]] x0 x1
  }
  if {$orient in {MX R180}} {
    lassign [list [expr {[$cell yMax] - $y1}] [expr {[$cell yMax] - $y0}]] y0 y1
  } else {
    lassign [list [expr {[$cell yMin] + $y0}] [expr {[$cell yMin] + $y1}]] y0 y1
  }
  odb::dbObstruction_create $block $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
    [expr {$x1 + $grow}] [expr {$y1 + $grow}]
}

set gates 0
set keepouts 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match ICG* [$master getName]]} continue
  set boxes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend boxes {*}[$mpin getGeometry]
    }
  }
  foreach box $boxes {
    if {[$box getTechLayer] ne $v1} continue
    gate_via_keepout $block $v1 $inst $box $grow
    incr keepouts
  }
  incr gates
}
puts "V1 keep-outs: $keepouts around the cuts of $gates clock gates"
