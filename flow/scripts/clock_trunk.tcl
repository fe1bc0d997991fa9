# Cell padding, global routing capacity and the clock gates' V1 keep-outs, as in the partition
# Global routing at the placement's 0.25 above M1 did not converge at the egress array's
# southwest corner, one track over on 58 gcells (run 64).
source [file join [file dirname [info script]] route_capacity.tcl]

# Sub-core channel ports
source [file join [file dirname [info script]] channel_ports.tcl]
source [file join [file dirname [info script]] north_edge.tcl]

# Clock trunk rule
# The deck allows no double-width wire on M6, so the trunk takes 0.16 um with 0.072 um spacing
# there. M7 taps keep the minimum width, the only one that fits between reserved tracks. Nets
# that feed only buffers or partition clock pins are trunk; the rest are leaves.
create_ndr -name clock_trunk -width {M6:0.16} -spacing {M6:0.072}
set trunks 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && ![string match BUF* [$master getName]]} {
        set leaf 1
        break
      }
    }
  }
  if {!$leaf} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    incr trunks
  }
}
puts "Clock trunk rule on $trunks nets"
