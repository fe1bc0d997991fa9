# Top clock tree hook: the egress SRAMs' own clock buffers, the channel port nets kept out of
# repair, design repair of the gate enables, then the repair shared with the partition (partition
# clock, padding, timing repair).
source [file join [file dirname [info script]] sram_clock_buffers.tcl]

# Channel port nets
# A sub-core channel port is wired straight to its partition pin 2.16 um away (channel_ports.tcl),
# where no row stands. Hold repair after the tree buffered 2,484 such nets at FF with 5,957
# buffers that the legalizer could not place (DPL-0036, trial with early partition views), and
# global routing takes such buffers out again. The nets are kept from repair here; their hold at
# FF follows the balance of the partition clock against the top's tree.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} continue
  set straight 1
  foreach iterm [$net getITerms] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set straight 0
      break
    }
  }
  if {$straight} {
    $net setDoNotTouch 1
    incr kept
  }
}
puts "Kept $kept channel port nets from repair"

# Enable nets of the clock gate clones
# The clones split before the tree share their gate's enable net, which then spans their groups:
# the sampler port's output gate drove 70 clones over the egress column through one inverter,
# 1,229 ps of slew at SS and a setup miss of 324 ps that timing repair did not mend (trial 3 with
# early partition views). Slew, capacitance and fanout are repaired here, ahead of timing repair.
estimate_parasitics -placement
repair_design_helper

source [file join [file dirname [info script]] clock_tree_repair.tcl]
