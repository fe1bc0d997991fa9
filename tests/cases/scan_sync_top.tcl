# The core reset synchronizer's two flops in reverse order on their chain, so that the first
# stage is followed by a flop of another register
source [file join [file dirname [info script]] scan_walk.tcl]

set block [ord::get_db_block]
set capture [$block findInst {u_core_reset_sync.capture$_DFF_P_}]
set stable [$block findInst {u_core_reset_sync.stable$_DFF_P_}]
set capture_in [[$capture findITerm SI] getNet]
set stable_out [[$stable findITerm QN] getNet]
set next [lindex [scan_step $stable_out] 0]

[$stable findITerm SI] disconnect
[$stable findITerm SI] connect $capture_in
[$capture findITerm SI] disconnect
[$capture findITerm SI] connect $stable_out
$next disconnect
$next connect [[$capture findITerm QN] getNet]
puts "scan_sync_top: [$stable getName] now ahead of [$capture getName]"
