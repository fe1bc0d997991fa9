# Partition clock tree hook: the staging SRAMs' own clock buffers, then the repair shared with the
# top (padding, timing repair). Hung on the register tree's leaf nets, the two clock pins of an
# SRAM weighed about as much as forty register pins, and the registers beside them missed the
# clock slew limit at TT (run 25 sign-off: 74.3 ps on 7 pins of the leaf net of staging bank 3).
source [file join [file dirname [info script]] sram_clock_buffers.tcl]
source [file join [file dirname [info script]] clock_tree_repair.tcl]
