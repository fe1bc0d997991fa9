source [file join [file dirname [info script]] partition_pins.tcl]

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
set pin_size {0.024 0.192}

# North edge: descriptor and operand channels
set names [channel_pin_names]
foreach name $names x [channel_pin_offsets $width [llength $names]] {
  place_pin -pin_name $name -layer M5 -location [list $x $height] -pin_size $pin_size -force_to_die_boundary
}

# South edge: link data by bank from west to east, core_clk in the middle, control and test pins beside it
set link_data [bus_bits {link_data[*]}]
set link_header [bus_bits {link_header[*]}]
set west [concat [lrange $link_data 0 127] [lrange $link_header 0 31] \
  link_valid link_first link_last issue_valid link_credit link_hdr_credit cfg_default_fine rst_n]
set east [concat scan_en test_mode [bus_bits {scan_in[*]}] [bus_bits {scan_out[*]}] \
  [lrange $link_header 32 63] [lrange $link_data 128 255]]

set slots [expr {max([llength $west], [llength $east]) + 1}]
set pitch [expr {floor(($width / 2 - 1.0) / $slots / 0.048) * 0.048}]
set middle [expr {0.012 + round(($width / 2 - 0.012) / 0.048) * 0.048}]
place_pin -pin_name core_clk -layer M5 -location [list $middle 0] -pin_size $pin_size -force_to_die_boundary
foreach name [lreverse $west] {
  set x [expr {$middle - [incr step_west] * $pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
}
foreach name $east {
  set x [expr {$middle + [incr step_east] * $pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size $pin_size -force_to_die_boundary
}
