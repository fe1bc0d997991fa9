# Register insertion of the routed partition from its clock pin, as flat timing reads it
# The partition's routed parasitics are read from its SPEF, with an ideal edge at the clock pin and
# no derates. The views' own figure (write_views.tcl) comes from the constraints, with their
# derates, and is printed beside this one.
foreach library $::env(INSERTION_LIBS) {
  read_liberty $library
}
read_db $::env(INSERTION_ODB)
read_spef $::env(INSERTION_SPEF)
create_clock -name core_clk -period 909 [get_ports core_clk]
set_propagated_clock [all_clocks]

set arrivals {}
foreach pin [all_registers -clock_pins] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival ne ""} {
    lappend arrivals $arrival
  }
}
if {![llength $arrivals]} {
  puts "partition_insertion: no register arrival"
  exit 1
}
set arrivals [lsort -real $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "insertion %.1f %.1f %.1f %d" [lindex $arrivals 0] $mean [lindex $arrivals end] [llength $arrivals]]
