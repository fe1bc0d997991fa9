source [file join [file dirname [info script]] partition_pins.tcl]

set block [ord::get_db_block]
set width [ord::dbu_to_microns [[$block getDieArea] dx]]
set height [ord::dbu_to_microns [[$block getDieArea] dy]]
set partition_width [ord::dbu_to_microns [[[ord::get_db] findMaster qdp_part] getWidth]]
set vertical_pin {0.024 0.192}

# North edge: each sub-core channel straight above its partition
foreach x_origin $::env(PARTITION_X) k {0 1 2 3} {
  set names [channel_pin_names sc${k}_]
  foreach name $names offset [channel_pin_offsets $partition_width [llength $names]] {
    set x [expr {$x_origin + $offset}]
    place_pin -pin_name $name -layer M5 -location [list $x $height] -pin_size $vertical_pin -force_to_die_boundary
  }
}

# East edge: sampler port over the whole height, alternately on M4 and M6 tracks
set names [concat smp_credit smp_valid smp_first smp_last [bus_bits {smp_header[*]}] [bus_bits {smp_data[*]}]]
set pitch [expr {($height - 4.0) / [llength $names]}]
foreach name $names {
  set y [expr {2.0 + [incr slot] * $pitch}]
  if {$slot % 2} {
    set y [expr {0.012 + round(($y - 0.012) / 0.048) * 0.048}]
    place_pin -pin_name $name -layer M4 -location [list $width $y] -pin_size {0.192 0.024} -force_to_die_boundary
  } else {
    set y [expr {0.016 + round(($y - 0.016) / 0.064) * 0.064}]
    place_pin -pin_name $name -layer M6 -location [list $width $y] -pin_size {0.192 0.032} -force_to_die_boundary
  }
}

# West edge: core_clk at the southwest corner, resets and the register port above it
place_pin -pin_name core_clk -layer M4 -location {0 2.028} -pin_size {0.192 0.024} -force_to_die_boundary
set names [concat core_rst_n reg_clk reg_rst_n reg_req reg_write [bus_bits {reg_addr[*]}] \
  [bus_bits {reg_wdata[*]}] reg_ack [bus_bits {reg_rdata[*]}]]
foreach name $names {
  set y [expr {2.028 + [incr row] * 0.48}]
  place_pin -pin_name $name -layer M4 -location [list 0 $y] -pin_size {0.192 0.024} -force_to_die_boundary
}

# South edge, west half: test ports
# Each partition's chains (scan_in and scan_out 8k to 8k+7 for partition k) leave the edge below
# that partition's own scan pins, or at the east end of the west half for a partition beyond it,
# so that the wire between port and partition pin stays within the 190 ps of repeated wire that
# the partition's scan budgets allow: with every test port in the first 42 um, u_part3's
# scan_out[0] crossed about 400 um to its port and missed setup by 116.5 ps at SS (run 55). The
# enables and the chains of the top's own registers start at the west end. Ports stand 0.48 um
# apart on M5 tracks.
proc south_track {x} {
  return [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}
set port_pitch 0.48
set names [concat scan_en test_mode [lrange [bus_bits {scan_in[*]}] 32 end] [lrange [bus_bits {scan_out[*]}] 32 end]]
foreach name $names {
  set x [expr {0.012 + 48 * 0.048 + [incr column] * $port_pitch}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size $vertical_pin -force_to_die_boundary
}
set limit [expr {$width / 2 - 1.0}]
set part_master [[ord::get_db] findMaster qdp_part]
for {set k 3} {$k >= 0} {incr k -1} {
  set names {}
  set offsets {}
  foreach kind {scan_in scan_out} {
    for {set chain 0} {$chain < 8} {incr chain} {
      lappend names "$kind\[[expr {8 * $k + $chain}]\]"
      set mpin [lindex [[$part_master findMTerm "$kind\[$chain\]"] getMPins] 0]
      lappend offsets [ord::dbu_to_microns [[lindex [$mpin getGeometry] 0] xMin]]
    }
  }
  set center [expr {[lindex $::env(PARTITION_X) $k] + ([tcl::mathfunc::min {*}$offsets] + [tcl::mathfunc::max {*}$offsets]) / 2}]
  set span [expr {([llength $names] - 1) * $port_pitch}]
  set start [south_track [expr {min($center + $span / 2, $limit) - $span}]]
  foreach name $names {
    place_pin -pin_name $name -layer M5 -location [list $start 0] -pin_size $vertical_pin -force_to_die_boundary
    set start [expr {$start + $port_pitch}]
  }
  set limit [expr {$start - [llength $names] * $port_pitch - 2 * $port_pitch}]
  puts [format "Test ports of partition %d from x = %.3f um, its scan pins centred at %.3f um" $k \
    [expr {$start - [llength $names] * $port_pitch}] $center]
}
