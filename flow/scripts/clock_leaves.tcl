# Leaf pins of the built tree
# The register and clock gate clock pin nearest a point (in database units), as a list of the
# pin and its distance. The clock pin lists are those of clock_tree.tcl.
proc nearest_leaf_pin {x y} {
  set nearest ""
  set shortest inf
  foreach leaf_pin [concat $::register_clock_pins $::gate_clock_pins] {
    lassign [$leaf_pin getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $shortest} {
      set shortest $distance
      set nearest $leaf_pin
    }
  }
  return [list $nearest $shortest]
}
