# Gate for the placed partition: constraints, macros and supplies. The committed SDC is read
# here, not the flow's copy, so that a name matching nothing shows in this session's log, where
# the Makefile looks for it.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_SOURCE).odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set failures {}

# Constraints
set report $::env(LOG_DIR)/check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock \
  -no_clock -loops -generated_clocks > $report
set unconstrained [string trim [read [set channel [open $report]]]]
close $channel
if {$unconstrained ne ""} {
  lappend failures "check_setup:\n$unconstrained"
}

# Macros: placed, inside the core, on the site grid, apart from each other
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {![$macro isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    lappend failures "macro $name is off the site grid"
  }
  foreach other $macros {
    if {$other eq $macro || [string compare [$other getName] $name] < 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

# Supplies: every supply pin is reached by a global connection rule, and the grid with its fixed
# macros is connected. The rows' own cells are checked against the rails after legalization only.
global_connect
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if {[llength $floating] > 0} {
  lappend failures "[llength $floating] supply pins unconnected, first [lrange $floating 0 4]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures] > 0} {
  puts [join $failures \n]
  error "[llength $failures] placement checks failed"
}
puts "Placement checks passed: constraints, [llength $macros] macros, supplies"
