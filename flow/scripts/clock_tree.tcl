# Cell padding
source [file join [file dirname [info script]] padding.tcl]

# SRAM pin channels
source [file join [file dirname [info script]] sram_channels.tcl]

# Clock wire estimate
# Clock nets above the leaf buffers route on the level's clock layers (M5 and M6 in the partition,
# M6 and M7 at the top), which have under half the resistance of the platform's clock wire
# estimate. CLOCK_WIRE_LAYER names the layer whose resistance and capacitance the estimate takes.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# Clock gates split by location
source [file join [file dirname [info script]] clock_gates.tcl]

# SRAM and partition clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked apart from the
# registers. Their clock pins leave core_clk here and join the register tree once it is built. At
# the top the partition clock pins leave too, for a balanced tree of their own (partition_clock.tcl).
set ::sram_clock_pins {}
set ::register_clock_pins {}
set ::gate_clock_pins {}
set ::partition_clock_pins {}
foreach iterm [[[ord::get_db_block] findNet core_clk] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {![$iterm isInputSignal]} {
    continue
  } elseif {[string match fakeregfile* [$master getName]]} {
    lappend ::sram_clock_pins $iterm
  } elseif {[$master isBlock]} {
    if {[info exists ::env(PARTITION_INSERTION_PS)]} {
      lappend ::partition_clock_pins $iterm
    }
  } elseif {[string match ICG* [$master getName]]} {
    lappend ::gate_clock_pins $iterm
  } else {
    lappend ::register_clock_pins $iterm
  }
}
foreach iterm [concat $::sram_clock_pins $::partition_clock_pins] {
  $iterm disconnect
}
puts "Took [llength $::sram_clock_pins] SRAM and [llength $::partition_clock_pins] partition clock pins off core_clk"
