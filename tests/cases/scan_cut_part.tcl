# Partition chain 3 cut at its 100th flop, whose scan input is left open
source [file join [file dirname [info script]] scan_walk.tcl]

set flop [chain_flop 3 99]
[$flop findITerm SI] disconnect
puts "scan_cut_part: SI of [$flop getName] open"
