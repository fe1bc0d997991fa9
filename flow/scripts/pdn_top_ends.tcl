# M7 strap ends of the top's power grid, after pdngen
# pdngen ends an M7 strap flush with the M8 strap that it meets last, and its V7 array then stops
# 4 nm inside the strap's end, where the deck asks 11 nm (V7.M7.EN.1: 480 markers at the partitions'
# south edge in the sign-off of run 40). It also ends the core grid's straps 32 nm short of a
# partition grid's strap on the same track (M7.S.2 in the sign-off of run 29). Each strap end at a
# V7 array gets an M7 piece of the strap's width reaching END_EXTENSION past the array, and two
# straps of one net on one track closer than JOIN_GAP are joined. A strap end of one net left
# nearer than the deck's 40 nm to another net's stops the stage.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
set dbu [$tech getDbUnitsPerMicron]
set end_extension [expr {round(0.016 * $dbu)}]
set join_gap [expr {round(0.2 * $dbu)}]
set end_space [expr {round(0.040 * $dbu)}]

# Straps by track (the key is the strap's left and right edge) and V7 arrays by the centre of the
# track they sit on
set straps [dict create]
set arrays [dict create]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M7"} {
          continue
        }
        dict lappend arrays [expr {([$box xMin] + [$box xMax]) / 2}] [list $name [$box yMin] [$box yMax]]
      } elseif {[$box getTechLayer] eq $m7} {
        dict lappend straps [list [$box xMin] [$box xMax]] [list $name [$box yMin] [$box yMax] $swire]
      }
    }
  }
}

set extended 0
set joined 0
set problems {}
dict for {track pieces} $straps {
  lassign $track x0 x1
  set centre [expr {($x0 + $x1) / 2}]
  set track_arrays [expr {[dict exists $arrays $centre] ? [dict get $arrays $centre] : {}}]
  # Ends that meet an array flush are moved past it.
  set spans {}
  foreach piece $pieces {
    lassign $piece name y0 y1 swire
    set new0 $y0
    set new1 $y1
    foreach array $track_arrays {
      lassign $array array_name a0 a1
      if {$array_name ne $name} continue
      if {$a0 - $y0 < $end_extension && $a1 > $y0} {
        set new0 [expr {min($new0, $a0 - $end_extension)}]
      }
      if {$y1 - $a1 < $end_extension && $a0 < $y1} {
        set new1 [expr {max($new1, $a1 + $end_extension)}]
      }
    }
    if {$new0 < $y0} {
      odb::dbSBox_create $swire $m7 $x0 $new0 $x1 $y0 STRIPE
      incr extended
    }
    if {$new1 > $y1} {
      odb::dbSBox_create $swire $m7 $x0 $y1 $x1 $new1 STRIPE
      incr extended
    }
    lappend spans [list $new0 $new1 $name $swire]
  }
  # Neighbouring pieces along the track: one net's are joined across a short gap, and two nets'
  # keep the deck's end spacing.
  set spans [lsort -integer -index 0 $spans]
  for {set i 1} {$i < [llength $spans]} {incr i} {
    lassign [lindex $spans [expr {$i - 1}]] lower0 lower1 lower_name lower_swire
    lassign [lindex $spans $i] upper0 upper1 upper_name
    set gap [expr {$upper0 - $lower1}]
    if {$gap <= 0} continue
    if {$lower_name eq $upper_name && $gap < $join_gap} {
      odb::dbSBox_create $lower_swire $m7 $x0 $lower1 $x1 $upper0 STRIPE
      incr joined
    } elseif {$lower_name ne $upper_name && $gap < $end_space} {
      lappend problems "M7 $lower_name and $upper_name ends [expr {double($gap) / $dbu}] um apart at x [expr {double($x0) / $dbu}] um, y [expr {double($lower1) / $dbu}] um"
    }
  }
}
puts "M7 strap ends: $extended extended past their V7 arrays, $joined gaps of one net joined"
if {[llength $problems]} {
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  error "[llength $problems] M7 strap ends of two nets nearer than the deck's end spacing"
}
