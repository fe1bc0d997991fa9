=====================
Top's first routing
=====================

Runs 15, 17 and 18 took the top from run 13's placement (runs 15, 17) or a new placement (run 18)
through the clock tree and global routing, with the partition views written from run 12's
global-routed database (mean register insertion 237.7 ps at SS with placement parasitics). The
routed partition of run 16 later gave 139.7 ps at SS, 82.2 ps at FF and 103.0 ps at TT from
extracted parasitics, so the top's tree in these runs waits about 100 ps too long; the next top
run takes the routed figure.

Run 15: clock tree, then overflow over the partitions
=====================================================

Commit ``723e80e``, six threads. The tree gave the partition pins 346.8 ps and the top registers
589.1 ps after one delay stage; repair took setup from -1,513.5 to -69.3 ps (TNS -385 ps) and
hold from -68.9 to -0.43 ps. Global routing then went into extra iterations and did not clear.
After five of them the congestion report held 20,000 cells (its limit), over the north half of
the partitions, on the sub-core channel nets::

    violation type: Horizontal congestion
        srcs: net:sc1_opnd_data[199] net:sc1_opnd_data[173] net:net1569 net:net1594 net:net1614
        comment: capacity:0 usage:5 overflow:5
        bbox = (217.1700, 166.4400) - (217.7400, 167.0100) on Layer -

The channel ports' input buffers had no row above the partitions (1.08 um between their north
edge and the core's, all of it macro halo) and stood in the channels between them, so a port at
x 202.7 reached its partition pin at x 202.7 through a buffer at x 228.6, across the partition
where only M7 is free. Fix (commit ``6583de2``): chains of port and hold buffers between a
channel port and a partition pin within 10 um of it are removed before global routing (1,296
ports, 1,706 buffers).

Run 17: overflow in the channels, hold at the partition inputs
==============================================================

Commit ``6583de2``. Global routing still overflowed, now inside the partitions' outline at
x 240 to 440 um, y 40 to 120 um::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1021216        312042           30.56%             6 /  0 / 15479
    M4              961775        313749           32.62%             9 /  0 / 6151
    M6              641638        237263           36.98%             5 /  0 / 583
    Total          5255013       1299483           24.73%            20 / 12 / 22333

The placer had put link and egress logic in the 10.4 um channels between the partitions, and a
net between neighbouring channels could only go across a partition::

    net14781: place14782/Y (BUFx2) at 234, 62  ->  u_link_rx2.beat_data[48]/D at 347, 62

With congestion allowed and one extra iteration (a one-off global routing script for this run:
pin access, ``global_route -congestion_iterations 1 -allow_congestion``, no repair after it),
setup was -62.0 ps (TNS -3,997 ps) and hold -47.7 ps (TNS -36,489 ps). The hold misses are at the
partitions' channel inputs at FF, where the removed hold buffers had been::

    405.4   data arrival time      (port, 0 ps after the top's mean of 404.3 ps)
    323.4   u_part0/core_clk       (clock network delay)
    130.1   library hold time      (the partition's view)
    -56.0   slack (VIOLATED)       u_part0/opnd_data[254]

The partition pins' trunk is wire-bound: it arrives at 323 ps at FF against 347 ps at SS (93%),
while the top's registers (404 against 589 ps, 69%) and the partition's insertion (67%) scale
with the cells. Balanced at SS, the partition registers run 79 ps behind the top's mean at FF.
This is open: the trunk needs stages whose delay scales like the tree's, or the balance must
hold at both corners.

Detailed routing, capped at one iteration, stopped 36 minutes in at 70% of its first iteration
(50,315 violations open)::

    [ERROR DRT-0255] Maze Route cannot find path of net clknet_leaf_4_core_clk in worker of
    routeBox ( 474810 127680 ) ( 478800 131670 ).

That box is the pin column of the first egress SRAM column (x 476.496 um), whose 16 SRAM pin
columns stand at four different offsets from the 0.432 um grid on which the partition's SRAM
pins became routable (run 12): 0.000, 0.108, 0.162 and 0.270 um. The top has no GDS yet.

Run 18: no rows in the channels
===============================

Commits ``c3d51c0`` to ``cd7de53``, three threads, from the top's floorplan. A placement blockage
over the channels left their tap and end cells off the rows in the placer's check (DPL-0033,
3,643 cells), and the channel ports' buffers had no legal site near their ports (DPL-0036). The
row segments in the four channels (1,731) now go with their tap and end cells ahead of the power
grid, the channel ports lose their buffers before detailed placement, and the legalizer may
move a cell up to 1,500 x 300 um.

Run 18 read the routed partition's views (mean insertion 139.7 ps at SS). The tree gave::

    Partition pins 339.2 ps, partition insertion 139.7 ps, top registers 595.7 ps over 5151 pins after 1 delay stages

so the top's own tree, one delay stage and all, comes 116 ps after the partition registers:
the rest of the tree is slower than the partition pins plus the partition's insertion, and the
delay chain can only add. Repair left setup at -195.9 ps (TNS -24,524 ps) and hold at -0.01 ps.
Global routing overflowed 9,004 times (M4 3,888, M2 2,196, M6 1,425), now at x 400 to 520 um,
y 0 to 60 um, on the egress SRAMs' read and write data: the rows removed between partition 3 and
the egress SRAM array had held the egress logic west of the array. Those rows stay from commit
``e333dd9`` (run 19).

Run 19: rows west of the egress array kept
==========================================

Commit ``e333dd9``, six threads, same settings as run 18 otherwise. The tree gave the partition
pins 339.2 ps and the top registers 592.8 ps after one delay stage; repair left setup at
-141.7 ps (TNS -965 ps) and hold at -0.02 ps. Global routing overflowed 3,255 times (M4 1,883,
M2 620, M6 616), all at x 440 to 520 um, y 0 to 60 um, on the egress SRAMs' write data (514
congested cells) and read data (507): the bottom SRAM row and the strip's east end, where the
four links meet the array. That is open, with the top's detailed routing.

Commit ``3cfd5ff`` puts every egress SRAM 0.108 um past the 0.432 um grid, the offset of the
partition's R0 SRAMs whose pins routed, against the failure of run 17; only the next detailed
route can judge it. The die grows from 538.272 to 538.704 um.
