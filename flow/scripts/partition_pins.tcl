# Partition edge pins, shared by the partition and the top so that each sub-core pin of the top
# stands straight above its partition pin.

# Bits of a bus, least significant first
proc bus_bits {pattern} {
  set bits {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    regexp {\[(\d+)\]$} $name -> index
    lappend bits [list $index $name]
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Names of the north edge pins, west to east, with an optional prefix (sc2_ at the top)
proc channel_pin_names {{prefix ""}} {
  set names [list ${prefix}desc_valid]
  lappend names {*}[bus_bits "${prefix}desc_data\[*\]"]
  lappend names ${prefix}desc_ready ${prefix}opnd_valid
  lappend names {*}[bus_bits "${prefix}opnd_data\[*\]"]
  lappend names ${prefix}opnd_ready
  return $names
}

# x of each north edge pin from the partition's west edge, centred at the widest pitch on M5 tracks
proc channel_pin_offsets {width count} {
  set track_offset 0.012
  set track_pitch 0.048
  set edge_margin 1.0
  set pitch [expr {floor(($width - 2 * $edge_margin) / $count / $track_pitch) * $track_pitch}]
  set first [expr {($width - ($count - 1) * $pitch) / 2}]
  set first [expr {$track_offset + round(($first - $track_offset) / $track_pitch) * $track_pitch}]
  set offsets {}
  for {set i 0} {$i < $count} {incr i} {
    lappend offsets [expr {$first + $i * $pitch}]
  }
  return $offsets
}
