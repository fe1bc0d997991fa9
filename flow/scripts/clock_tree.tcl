# Cell padding
source [file join [file dirname [info script]] padding.tcl]

# Clock wire estimate
# Clock nets above the leaf buffers route on M5 and M6, which have under half the resistance of
# the platform's clock wire estimate.
set_wire_rc -clock -layer M5

# Clock gates split by location
source [file join [file dirname [info script]] clock_gates.tcl]

# SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked apart from the
# registers. Their clock pins leave core_clk here and get leaf buffers of their own once the tree
# is built. Hardened partitions stay on the macro tree, which allows for their insertion delay.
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
