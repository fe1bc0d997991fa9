=============================
Partition clock tree and route
=============================

The partition was taken from synthesis through the clock tree, global routing and detailed
routing with the enables of run 7 (commit ``d217604``) and the constraints of commit ``d7f6bf5``,
at eight threads.

Run 8 reached detailed routing and stopped there. Clock tree and global routing were clean:

======================  ==============  ==============  ==========
Stage                   Setup WNS (ps)  Hold WNS (ps)   Overflow
======================  ==============  ==============  ==========
Placement, repaired     +1.2            not timed       not run
Clock tree, repaired    +0.04           +9.8 (FF)       not run
Global route, repaired  +0.26           +10.0 (FF)      0
======================  ==============  ==============  ==========

The clock gate clones (22 gates split into 116 clones) and the tree built on ``core_clk`` alone
left the gate enables with positive slack. Register arrivals at SS ranged from 184 to 302 ps,
a mean of 263 ps, against the plan's 220 ps mean and 60 ps spread. Detailed routing then failed
70% into its first iteration, with 8,262 violations open::

    Failed to find a path between pin u_staging.g_bank\[2\].u_sram.regfile/wdata_in[62] and source aps
    [ERROR DRT-0255] Maze Route cannot find path of net sram_write_data\[190\] in worker of
    routeBox ( 67830 15960 ) ( 71820 19950 ).

The placer had filled the 6 um channel between staging banks 2 and 3, which both of their pin
edges face, with a column of inverters 1.2 to 3.1 um from bank 2's pins. Global routing does not
model pin access, so it showed no overflow there.

Fix (commit ``75b84c9``): before the tree, a placement blockage covers every SRAM's pin edge from
1.7 um (past the row halo and end caps) to 4.0 um from the macro, and the cells in it are moved
out by detailed placement (largest move 13.9 um). The same step runs at the top, whose egress
SRAMs face 6 um pin channels too. Run 9 repeats the tree and routing with it.
