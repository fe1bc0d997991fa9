# Procedures of the engineering change stage (eco_route.tcl, eco_vt.tcl and eco_apply.tcl)

# Loads DATABASE from the results folder with the extracted wires of SPEF for each corner, then
# the constraint files SDC_FILES (the design's clocked constraints when empty) with propagated
# clocks. The port budgets refer to the register
# clock pin nearest the mean arrival, which is chosen when the constraints are read: the written
# constraints of the global route kept the pin chosen at the tree, and sign-off, which reads them
# on the routed wires, chose another (scan_out[6] read +5.4 ps here and -3.37 ps in sign-off,
# run 54).
proc load_routed {database spef {sdc_files {}}} {
  source_env_var_if_exists PLATFORM_TCL
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$database
  if {[env_var_exists_and_non_empty LAYER_PARASITICS_FILE]} {
    source $::env(LAYER_PARASITICS_FILE)
  } else {
    source $::env(PLATFORM_DIR)/setRC.tcl
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$spef
  }
  set ::clock_tree_built 1
  if {![llength $sdc_files]} {
    set sdc_files [list $::env(CLOCKED_SDC_FILE)]
  }
  foreach sdc $sdc_files {
    uplevel #0 [list source $sdc]
  }
  set_propagated_clock [all_clocks]
}

proc report_eco {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 2
  report_tns -digits 2
  report_worst_slack -min -digits 2
  report_tns -min -digits 2
}

# A master's footprint: its size and each pin's shapes
proc footprint {master} {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [$mterm getName] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  return $shapes
}

# A routed net's wire, as its length and its count of entries; none for a net without wires
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return [list [$wire length] [$wire count]]
}

# The signal nets of the block with two pins or more, each with its wire's signature
proc wire_signatures {block} {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
      continue
    }
    dict set signatures [$net getName] [wire_signature $net]
  }
  return $signatures
}

# Stops the stage when PROBLEMS is not empty, with HEADING, the first twenty problems and MESSAGE
proc stop_on_problems {problems heading message} {
  if {![llength $problems]} {
    return
  }
  puts "$heading"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
  error $message
}
