# Flat timing of the top with its four partitions at one corner (sta)

set max_insertion 600.0
set max_skew 100.0
set failures {}

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "flat_timing: $name is not set"
    exit 1
  }
  return $::env($name)
}

proc check {condition message} {
  puts "[expr {$condition ? {PASS} : {FAIL}}] $message"
  if {!$condition} {
    lappend ::failures $message
  }
}

proc must_exist {path} {
  if {![file isfile $path]} {
    puts "flat_timing: $path is missing"
    exit 1
  }
}

proc format_ps {value} {
  return [format %.1f $value]
}

set corner [need FLAT_CORNER]
set top_netlist [need FLAT_TOP_NETLIST]
set part_netlist [need FLAT_PART_NETLIST]
set libraries [need FLAT_LIBS]
set constraints [need FLAT_SDC]
set partition [need FLAT_PARTITION]
set report [need FLAT_JSON]
# One SPEF for the whole hierarchy (scripts/merge_spef.py), or none
set spef [expr {[info exists ::env(FLAT_SPEF_FILE)] ? $::env(FLAT_SPEF_FILE) : ""}]
foreach path [concat $top_netlist $part_netlist $libraries $constraints $spef] {
  must_exist $path
}

set_cmd_units -time ps -capacitance fF

# Views
foreach library $libraries {
  if {[read_liberty $library] eq ""} {
    puts "flat_timing: cannot read $library"
    exit 1
  }
}
read_verilog $part_netlist
read_verilog $top_netlist
link_design qdp_top

set copies {}
foreach cell [get_cells -filter "ref_name == $partition"] {
  lappend copies [get_full_name $cell]
}
puts "partition copies: $copies"
if {[llength $copies] != 4} {
  puts "flat_timing: expected four instances of $partition, found [llength $copies]"
  exit 1
}

# Leaf instances without a Liberty cell would time as open wires.
set unlinked 0
foreach cell [get_cells -hierarchical *] {
  if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
    incr unlinked
  }
}
if {$unlinked} {
  puts "flat_timing: $unlinked leaf instances have no Liberty cell"
  exit 1
}

# Parasitics
set estimate [expr {$spef eq ""}]
if {$estimate} {
  puts "NOTE no SPEF: wires carry no parasitics, so every figure below is an estimate"
} elseif {![read_spef $spef]} {
  puts "flat_timing: cannot read $spef"
  exit 1
}

# Constraints
# Sign-off's constraints of one mode, as its timing run wrote them out (in ns), with the port
# budgets referenced to register clock pins and the mode's case analysis.
set mode [need FLAT_MODE]
set_cmd_units -time ns -capacitance fF
foreach sdc $constraints {
  read_sdc $sdc
}
set_cmd_units -time ps -capacitance fF
set_propagated_clock [all_clocks]
if {$mode eq "func" && [llength [get_ports -quiet scan_en]] && [sta::pin_sim_logic_value [sta::get_port_pin [get_ports scan_en]]] ne "0"} {
  puts "flat_timing: scan_en is not held at 0 in the functional mode"
  exit 1
}

# A driver without parasitics that has loads means a SPEF that did not match the netlist.
set unannotated {}
if {!$estimate} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    if {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } elseif {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } else {
      puts "flat_timing: unparsed line of the annotation report: $line"
      exit 1
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend unannotated $name
    }
    # A SPEF of another netlist would list every driver; a hundred is enough to tell.
    if {[llength $unannotated] >= 100} {
      break
    }
  }
  check [expr {[llength $unannotated] == 0}] \
    "drivers with loads and no or partial parasitics: [llength $unannotated][expr {[llength $unannotated] >= 100 ? { or more} : {}}] [lrange $unannotated 0 4]"
}

# Slack
set slack {}
foreach {side label} {max setup min hold} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
  dict set slack $label [dict create worst_ps $worst total_negative_ps $total]
  puts "$corner $label: worst slack [format_ps $worst] ps, total negative slack [format_ps $total] ps"
  check [expr {$worst >= 0.0}] "$mode $corner $label slack [format_ps $worst] ps (at least 0)"
}
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1

# Clock arrivals at the registers, without the derates of the constraints
unset_timing_derate
set clocks {}
foreach clock {core_clk reg_clk} {
  set pins [all_registers -clock $clock -clock_pins]
  if {![llength $pins]} {
    check 0 "$clock reaches no register"
    continue
  }
  set period [get_property [get_clocks $clock] period]
  set arrivals {}
  foreach pin $pins {
    set reference [get_property [get_cells -of_objects $pin] ref_name]
    # Flops that capture on the falling edge take the fall arrival, less half a period.
    if {[regexp {^S?DFFL} $reference]} {
      set arrival [expr {[get_property $pin arrival_max_fall] - $period / 2.0}]
    } else {
      set arrival [get_property $pin arrival_max_rise]
    }
    if {$arrival eq "" || ![string is double $arrival] || abs($arrival) > 1e9} {
      check 0 "$clock has no arrival at [get_full_name $pin]"
      continue
    }
    lappend arrivals [list $arrival [get_full_name $pin]]
  }
  set arrivals [lsort -real -index 0 $arrivals]
  set values [lmap item $arrivals {lindex $item 0}]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  set inside {}
  foreach copy $copies {
    dict set inside $copy [llength [lsearch -all -glob [lmap item $arrivals {lindex $item 1}] "$copy/*"]]
  }
  dict set clocks $clock [dict create registers [llength $values] min_ps [lindex $earliest 0] mean_ps $mean \
    max_ps [lindex $latest 0] skew_ps $skew earliest [lindex $earliest 1] latest [lindex $latest 1] in_partitions $inside]
  puts "$corner $clock: [llength $values] register clock pins ([join [lmap {copy count} $inside {format "%s %d" $copy $count}] {, }])"
  puts "  insertion min [format_ps [lindex $earliest 0]] ps at [lindex $earliest 1]"
  puts "  insertion mean [format_ps $mean] ps"
  puts "  insertion max [format_ps [lindex $latest 0]] ps at [lindex $latest 1]"
  puts "  skew [format_ps $skew] ps"
  check [expr {[lindex $latest 0] <= $max_insertion}] "$corner $clock insertion delay [format_ps [lindex $latest 0]] ps (at most 600)"
  check [expr {$skew <= $max_skew}] "$corner $clock skew [format_ps $skew] ps (at most 100)"
}

if {$estimate} {
  lappend failures "no SPEF"
}

# Figures
proc json_string {text} {
  return "\"[string map {\\ \\\\ \" \\\"} $text]\""
}

proc json_object {pairs} {
  set fields {}
  foreach {key value} $pairs {
    lappend fields "[json_string $key]: $value"
  }
  return "{[join $fields {, }]}"
}

set slack_json {}
dict for {label values} $slack {
  lappend slack_json $label [json_object [list worst_ps [dict get $values worst_ps] total_negative_ps [dict get $values total_negative_ps]]]
}
set clock_json {}
dict for {clock values} $clocks {
  set fields {}
  dict for {key value} $values {
    if {$key eq "in_partitions"} {
      set value [json_object $value]
    } elseif {![string is double -strict $value]} {
      set value [json_string $value]
    }
    lappend fields $key $value
  }
  lappend clock_json $clock [json_object $fields]
}
set figures [json_object [list mode [json_string $mode] corner [json_string $corner] estimate [expr {$estimate ? "true" : "false"}] \
  spef [json_string $spef] slack [json_object $slack_json] \
  clocks [json_object $clock_json] unannotated_drivers [llength $unannotated] \
  failures "\[[join [lmap failure $failures {json_string $failure}] {, }]\]"]]
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel $figures
close $channel
puts "wrote $report"

if {$estimate} {
  puts "NOTE estimate without parasitics: this run cannot pass"
}
puts [expr {[llength $failures] ? "[llength $failures] failed" : "flat timing within limits"}]
exit [expr {[llength $failures] ? 1 : 0}]
