# Tap balance of the top's clock tree
# Each tap of clock_taps.tcl gets delay stages ahead of its buffer until its group arrives within
# PARTITION_CLOCK_TOLERANCE_PS of the latest group. A top group arrives at the mean of its
# register clock pins, behind the clock gates for a gate group. A partition group is balanced so
# that the top's earliest registers come with the partition's earliest, measured on the routed
# partition at SS (partition_insertion.tcl): flat skew is then the partition's own spread, and the
# top registers come as early against the partition pins as that allows. The partition's views put
# its registers earlier than its SPEF does (run 51), so every picosecond later costs hold buffers on
# the links from the partitions.
set ::env(INSERTION_LIBS) $::env(SLOW_LIB_FILES)
set ::env(INSERTION_ODB) $::env(PARTITION_ODB)
set ::env(INSERTION_SPEF) $::env(PARTITION_SPEF)
set measured [exec $::env(OPENROAD_EXE) -no_init -threads 1 -exit \
  [file join [file dirname [info script]] partition_insertion.tcl] 2>@1]
if {![regexp -line {^insertion ([0-9.]+) ([0-9.]+) ([0-9.]+) ([0-9]+)} $measured all earliest ::partition_insertion latest count]} {
  error "partition_clock: no insertion from partition_insertion.tcl:\n$measured"
}
puts [format "Partition registers %.1f to %.1f ps from the clock pin at SS, mean %.1f ps over %d (views: %s ps)" \
  $earliest $latest $::partition_insertion $count $::env(PARTITION_INSERTION_PS)]

proc subtree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} continue
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master]} {
      set output [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
      set below [[$inst findITerm $output] getNet]
      if {$below ne "NULL"} {
        set sinks [concat $sinks [subtree_sinks $below]]
      }
    } else {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $sinks
}

proc group_arrival {tap} {
  lassign $tap kind net label
  if {$kind eq "partition"} {
    return [expr {[get_property [get_pins $label/core_clk] arrival_max_rise] + $::partition_offset}]
  }
  set total 0.0
  set pins [dict get $::tap_sinks $net]
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# How far a top group's earliest register comes before its mean
proc group_lead {tap} {
  set arrivals [lmap pin [dict get $::tap_sinks [lindex $tap 1]] {get_property [get_pins $pin] arrival_max_rise}]
  return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
}

proc pad_stage {tap_buffer index} {
  set block [ord::get_db_block]
  set input [$tap_buffer findITerm A]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::env(CLOCK_PAD_BUFFER)] \
    "[$tap_buffer getName]_pad$index"]
  # The net takes a name of its own: a net named as its driver stopped yosys on the routed netlist
  # and left the nets without parasitics in sign-off (run 55).
  set net [odb::dbNet_create $block "[$tap_buffer getName]_pad${index}_out"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$input getNet]
  [$buffer findITerm Y] connect $net
  $input disconnect
  $input connect $net
  $buffer setLocation {*}[$tap_buffer getLocation]
  $buffer setPlacementStatus PLACED
}

set block [ord::get_db_block]
set ::clock_tree_built 1
source $::env(CLOCKED_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# Arrivals without the derates, as flat timing reads them and as the partition's insertion was
# measured. The constraints are read again after this script.
unset_timing_derate

set ::tap_sinks [dict create]
foreach tap $::clock_taps {
  lassign $tap kind net label
  if {$kind ne "partition"} {
    dict set ::tap_sinks $net [subtree_sinks [$block findNet $net]]
  }
}

set lead 0.0
foreach tap $::clock_taps {
  if {[lindex $tap 0] ne "partition"} {
    set lead [expr {max($lead, [group_lead $tap])}]
  }
}
set ::partition_offset [expr {max($earliest + $lead, 0.0)}]
puts [format "Partition groups at their pin plus %.1f ps: the partition's earliest register, and the top's earliest %.1f ps before its group's mean" \
  $::partition_offset $lead]

# Delay stages toward the latest group. The first guess of a stage's delay is on the long side,
# so that no tap passes the target, and later rounds take each tap's own measured stages.
set tolerance $::env(PARTITION_CLOCK_TOLERANCE_PS)
set stages [dict create]
set start [dict create]
foreach tap $::clock_taps {
  dict set stages [lindex $tap 1] 0
  dict set start [lindex $tap 1] [group_arrival $tap]
}
set target [tcl::mathfunc::max {*}[dict values $start]]
for {set round 1} {$round <= 4} {incr round} {
  # An edited net loses its wire estimate until the next estimate, so every tap is read first.
  set arrivals [dict create]
  foreach tap $::clock_taps {
    dict set arrivals [lindex $tap 1] [group_arrival $tap]
  }
  set added 0
  foreach tap $::clock_taps {
    set net [lindex $tap 1]
    set arrival [dict get $arrivals $net]
    set short [expr {$target - $arrival}]
    if {$short <= $tolerance} continue
    set count [dict get $stages $net]
    if {$count} {
      set step [expr {max(5.0, ($arrival - [dict get $start $net]) / $count)}]
      set more [expr {int(round($short / $step))}]
    } else {
      set more [expr {max(1, int($short / 25.0))}]
    }
    set tap_buffer [[$block findNet $net] getFirstOutput]
    for {set k 0} {$k < $more} {incr k} {
      pad_stage [$tap_buffer getInst] [expr {$count + $k + 1}]
    }
    dict set stages $net [expr {$count + $more}]
    incr added $more
  }
  if {!$added} break
  global_connect
  estimate_parasitics -placement
  puts "Round $round: [join [lmap tap $::clock_taps {format %.0f/%d [group_arrival $tap] [dict get $stages [lindex $tap 1]]}]]"
}

# Trim: the last stage of each tap still off by more than TRIM ps takes the buffer size that
# brings it nearest. Every size is tried on all such taps at once, one estimate a size.
proc last_stage {net} {
  set driver [[[[[ord::get_db_block] findNet $net] getFirstOutput] getInst] findITerm A]
  return [[[$driver getNet] getFirstOutput] getInst]
}
set trimmed {}
foreach tap $::clock_taps {
  set net [lindex $tap 1]
  if {[dict get $stages $net] && abs($target - [group_arrival $tap]) > $::env(CLOCK_TRIM_PS)} {
    lappend trimmed $tap
  }
}
set tried [dict create]
foreach master $::env(CLOCK_TRIM_BUFFERS) {
  foreach tap $trimmed {
    [last_stage [lindex $tap 1]] swapMaster [[ord::get_db] findMaster $master]
  }
  estimate_parasitics -placement
  foreach tap $trimmed {
    dict lappend tried [lindex $tap 1] [list [expr {abs($target - [group_arrival $tap])}] $master]
  }
}
foreach tap $trimmed {
  set best [lindex [lsort -real -index 0 [dict get $tried [lindex $tap 1]]] 0 1]
  [last_stage [lindex $tap 1]] swapMaster [[ord::get_db] findMaster $best]
  puts "Trim [lindex $tap 1]: last stage $best"
}
if {[llength $trimmed]} {
  estimate_parasitics -placement
}

foreach tap $::clock_taps {
  lassign $tap kind net label
  puts [format "Tap %-26s %-10s %-22s %6.1f ps after %2d stages (%6.1f before)" $net $kind $label \
    [group_arrival $tap] [dict get $stages $net] [dict get $start $net]]
}
set arrivals [lmap tap $::clock_taps {group_arrival $tap}]
set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
puts [format "Tap groups within %.1f ps, target %.1f ps" $spread $target]
if {$spread > 2 * $tolerance} {
  error "partition_clock: tap groups spread over [format %.1f $spread] ps, more than twice the tolerance"
}

# The tree's buffers keep their masters from here on. The setup repair that follows this stage
# swapped the first two trunk stages and every delay stage of one tap to SLVT, and once routed
# that tap's group came 50 to 90 ps before the others at SS, with 32 sampler header registers
# among them (run 55); the repairs after routing would do the same. The clock gates cannot be kept
# so, since the hold repair buffers their enables, and every ICG master is left out of sizing.
set kept 0
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    $inst setDoNotTouch 1
    incr kept
  }
}
puts "Clock tree: $kept buffers kept from sizing"
