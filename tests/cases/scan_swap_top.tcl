# Top chains 38 (core_clk) and 39 (reg_clk) with the scan inputs of their last flops swapped
source [file join [file dirname [info script]] scan_walk.tcl]

set core_si [[chain_last 38] findITerm SI]
set reg_si [[chain_last 39] findITerm SI]
set core_net [$core_si getNet]
set reg_net [$reg_si getNet]
$core_si disconnect
$reg_si disconnect
$core_si connect $reg_net
$reg_si connect $core_net
puts "scan_swap_top: SI of [[$core_si getInst] getName] and [[$reg_si getInst] getName] swapped"
