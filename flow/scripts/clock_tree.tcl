# Cell padding
source [file join [file dirname [info script]] padding.tcl]

# SRAM pin channels
source [file join [file dirname [info script]] sram_channels.tcl]

# Clock wire estimate
# Clock nets above the leaf buffers route on M5 and M6, which have under half the resistance of
# the platform's clock wire estimate.
set_wire_rc -clock -layer M5

# Clock gates split by location
source [file join [file dirname [info script]] clock_gates.tcl]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked apart from the
# registers. Their clock pins leave core_clk here and get leaf buffers of their own once the tree
# is built.
set ::sram_clock_pins {}
set ::register_clock_pins {}
foreach iterm [[[ord::get_db_block] findNet core_clk] getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[string match fakeregfile* [$master getName]]} {
    lappend ::sram_clock_pins $iterm
  } elseif {[$iterm isInputSignal] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
    lappend ::register_clock_pins $iterm
  }
}
foreach iterm $::sram_clock_pins {
  $iterm disconnect
}
puts "Took [llength $::sram_clock_pins] SRAM clock pins off core_clk"

# Partition clock pins off the tree
# At the top they get a balanced tree of their own once the tree is built (partition_clock.tcl).
set ::partition_clock_pins {}
if {[info exists ::env(PARTITION_INSERTION_PS)]} {
  foreach iterm [[[ord::get_db_block] findNet core_clk] getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && ![string match fakeregfile* [[[$iterm getInst] getMaster] getName]]} {
      lappend ::partition_clock_pins $iterm
    }
  }
  foreach iterm $::partition_clock_pins {
    $iterm disconnect
  }
  puts "Took [llength $::partition_clock_pins] partition clock pins off core_clk"
}
