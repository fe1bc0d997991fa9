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

First fix (commit ``75b84c9``): before the tree, a placement blockage covers every SRAM's pin
edge from 1.7 um (past the row halo and end caps) to 4.0 um from the macro, and the cells in it
are moved out by detailed placement (largest move 13.9 um). The same step runs at the top, whose
egress SRAMs face 6 um pin channels too.

Run 9 then overflowed in global routing, on 76 edges in the 20 um gap between the two SRAM
pairs and along the south edge, where the link pins leave and the moved cells had gone::

    M6              213744         33521           15.68%             2 /  0 / 55
    Total          1547149        505710           32.69%             4 /  2 / 76
    [ERROR GRT-0116] Global routing finished with congestion.

Letting global routing go on with congestion (``-allow_congestion``) did not help, because the
flow's incremental route after repair does not take the flag. Run 10 gave global routing alone a
capacity adjustment of 0.15 above M1 (the floorplan's 0.25, which placement reads, was kept), and
routed with no overflow, setup +0.23 ps, hold +10.0 ps and no antenna violation. Its detailed
route failed exactly as run 8 did, on bank 2's pins, although the channel was now empty::

    Failed to find a path between pin u_staging.g_bank\[2\].u_sram.regfile/wdata_in[3] and source aps:
    [ERROR DRT-0255] Maze Route cannot find path of net sram_write_data\[131\] in worker of
    routeBox ( 67830 7980 ) ( 71820 11970 ).

So the cells were not the cause. The SRAM pins are 24 nm squares on M4 at the macro edge, and
whether a track of M3 or M5 crosses one depends on where the macro stands. The two mirrored
banks differ only in that: bank 0 stands on the 0.432 um grid (a multiple of the site, M3 and M5
pitches) and routed, bank 2 stands 0.108 um off it and failed twice. The unmirrored banks 1 and
3 routed at 0.108 and 0.216 um off the grid.

Second fix (commit ``2cc5314``, run 12): the floorplan puts the mirrored SRAMs on the
0.432 um grid (bank 2 moves from x = 63.180 to 63.072 um, bank 3 with it to 77.436 um). The pin
channel blockage and the routing capacity of run 10 stay.

Run 12 placed and built the tree again with the SRAMs on the grid (setup -3.9 ps and hold
+9.4 ps after the tree's repair), routed globally with no overflow, setup +0.01 ps, hold
+10.0 ps and no antenna violation, and passed the point of the first detailed routing pass where
runs 8 and 10 had stopped, with no DRT-0255. Its first pass ended with 24,058 violations, which
the later passes were still working on at the end of the session. Its result, GDS and the full
sign-off of the partition are the next entries of this record.

The placement of run 12, with the SRAM row on the core's south edge and the mirrored banks on the
grid, is in ``pictures/qdp_part_place.png``.
