========================================
Top: a north strip for the port buffers
========================================

The flow of this run was kept on branch ``north-strip`` (commit ``de7d880``), which this
repository no longer holds: this record is what remains of its changes. Main keeps the ports wired
straight to the partitions (section Global routing).

Until run 47 the 1,296 sub-core channel ports of the top were wired straight to their partition
pins 2.16 um below them, since no row stood between the partitions and the north edge, and
sign-off's electrical check failed on them (``port_buffers``). Run 53 builds the top with a row
strip along the north edge, in which each channel port gets a buffer of its own straight above
its partition pin. It also puts a top buffer beside each partition's scan_out pin and ends each
of the top's own chains beside its scan_out port. The run went from run 47's synthesis netlist and
run 48's partition views through floorplan, placement, clock tree and global routing, at three
threads (two for the first global routing), on commit ``7fecae8`` with the changes of this record.
Global routing did not converge in seven tries; detailed routing and sign-off were not run.

The strip
=========

The strip is six rows (1.62 um) above the 1.08 um row halo of the partitions. The partitions,
the egress array and the port column stay where they stood, and the die grows north:

.. list-table::
   :header-rows: 1

   * - 
     - run 47
     - run 53
   * - die (um)
     - 546.480 x 176.040
     - 546.480 x 177.660
   * - die area (um2), goal at most 98,000
     - 96,202
     - 97,088
   * - aspect
     - 3.10:1
     - 3.08:1
   * - partition north edge to die edge (um)
     - 2.16
     - 3.78
   * - rows north of the partitions
     - none
     - six, full width

At BUFx2's 0.27 um, a partition's 324 channel buffers take 87 um of row under a 0.288 um pin pitch,
so they need two rows. Six rows let the buffers of neighbouring ports take four rows in turn, so
that buffers in one row stand 1.15 um apart and clear of the taps. The goal on die area would
allow at most 3.24 um of strip, and the placement density is set on the core below the strip, so
it stays at 0.22.

Power in the strip
------------------

With the partition grid's north halo cut from 1.2 to 0.3 um, so that the core grid covers the
strip, pdngen stopped::

    [WARNING PDN-0178] Remaining channel (1.4080, 174.2120) - (109.9840, 176.5890) on M7 for nets: VSS
    [ERROR PDN-0179] Unable to repair all channels.

No M8 VSS strap crosses the strip (the nearest lie at y 172.28 and 182.28 um), so the core's M7
VSS straps there had nothing to reach. An M7 obstruction over the strip above each partition,
made with the partitions' placement, keeps them out. The grid then passed, and over partition 0
the strip holds 49 M5 straps of each net, 147 and 196 via stacks from M2 to M5, a VDD M6 strap at
y 174.62 um across the die and VSS M6 straps at 175.62 um that pdngen added, which reach the
channels' M7 straps (5 V6 vias of each net in the channel east of partition 0). Static drop in
the strip was not computed.

Channel port buffers
====================

``channel_ports.tcl`` now replaces the flow's port buffer on each channel port with one buffer in
the strip, straight below the port: a ``BUFx2`` (LVT) on each input, a ``BUFx4f`` on each output.
They are fixed, and the buffers and their nets are kept from repair. At detailed placement::

    Channel ports: 1296, 1296 buffers placed in the north strip (1296 flow buffers removed,
    centres at most 0.021 um from their ports), 0 kept
    Other movable cells in the north strip: 0

Global placement had put the 1,296 flow port buffers and no other cell in the strip. The drop from
a top port to its partition pin, which the partition's budgets allow 30 ps (440 ps in and 485 ps
out against the top's 410 and 455), was, with placement parasitics after the tree:

.. list-table::
   :header-rows: 1

   * - path
     - SS, max
     - FF, min
   * - ``sc0_desc_valid`` to ``u_part0/desc_valid`` (BUFx2)
     - 26.1 ps (port wire 1.9, buffer 24.1, pin wire 0.1)
     - 11.3 ps
   * - ``u_part0/opnd_ready`` to ``sc0_opnd_ready`` (BUFx2, trial 1)
     - 31.0 ps, 4.4 fF
     - 
   * - ``u_part0/opnd_ready`` to ``sc0_opnd_ready`` (BUFx4f)
     - 24.3 ps
     - 

A ``BUFx2`` on the outputs took the 4 fF port load past the 30 ps, so the outputs have a
``BUFx4f``. Hold at the channel inputs after the tree's repair was +33.8 ps at FF (placement
parasitics), with the buffer's 10.4 ps in the path; the channel nets were kept from that repair.

The row blockages under the partitions
--------------------------------------

Commit ``7fecae8`` made ``channel_rows.tcl`` lay a placement blockage over the last row under each
partition, which keeps that row's tap and end cells. The placement check fails on a fixed cell in a
placement blockage. A probe session that laid those blockages on run 47's placement got::

    [WARNING DPL-0004] Placed in rows check failed (34).
     PHY_EDGE_ROW_161_Left_3052
     TAP_TAPCELL_ROW_161_9364
    [ERROR DPL-0033] detailed placement checks failed.

so detailed placement would stop on them. Run 53 was placed from a floorplan database from which
a probe session had removed the four blockages; the committed flow still lays them.

Partition scan outputs and chain ends
=====================================

Each partition scan_out pin now drives a ``BUFx4f`` beside it, on the rows under the partition.
In trial 1 these buffers were kept from repair, like the channel buffers, and repair then left the
wire they drive as global placement had buffered it for the partition pin. Trial 2 leaves them to
repair (SS, placement parasitics, flow constraints for the first column, functional ones for the
others):

.. list-table::
   :header-rows: 1

   * - 
     - after placement repair, worst
     - after the tree, ``scan_out[29]``
     - after the tree, ``scan_out[24]``
   * - trial 1, kept from repair
     - -26.2 ps at ``scan_out[29]``
     - -44.8 ps
     - +9.7 ps
   * - trial 2, left to repair
     - -5.9 ps at ``scan_out[29]``
     - -25.1 ps
     - +16.8 ps

Run 47's sign-off had ``scan_out[24]`` at -48.5 ps on the routed wires. The path that is left runs
417 um from ``u_part3``'s ``scan_out[5]`` at x 411 um to the test pins at x 37 um, through repeaters
150 um apart that take 118 to 127 ps a stage::

     1    2.9   18.2  254.6  594.6 v u_part3/scan_out[5] (qdp_part)
     1   31.1   17.4   23.8  618.3 v u_part3_scan_out_5_buffer/Y (BUFx12f_ASAP7_75t_SL)
     1   33.2   28.8  117.8  736.1 v place16806/Y (BUFx12f_ASAP7_75t_SL)
     1   11.1   26.3  126.5  862.6 v place16805/Y (BUFx12f_ASAP7_75t_SL)
     1   26.0   17.3   40.0  902.5 v wire5458/Y (BUFx16f_ASAP7_75t_SL)
               142.4   46.9  949.4 v scan_out[29] (out)

With ``SCAN_END_AT_PORT`` the top's chains each end on the flop of their clock nearest their
scan_out port (neither stage of a synchronizer). Their ends stand 7 to 27 um from their ports
(run 47's placement fed each scan_out buffer through repeaters from farther east), and none of
them is among the twelve worst outputs; ``scan_out[39]`` arrives 167 ps after its clock at SS.
The partition's chains are stitched as before. Hold at FF on the partition scan inputs after the
tree was +29.6 ps at worst (``u_part0/scan_in[4]``, placement parasitics), against -3.1 ps in run
47's sign-off on routed wires.

Global routing
==============

``north_edge.tcl`` had blocked M2, M4 and M6 over each partition up to the die's edge. Over the
strip the buffers need M2 and M4 for their pins and for the jogs around the M5 straps, so the
horizontal layers are now blocked in walls beside the partitions instead.

First try, walls over the channels and west of partition 0 only: 96 overflows, all at the north
end of the channel west of partition 3::

    M6              678831        192360           28.34%             1 /  0 / 82
    Total          5597387       1456694           26.02%             3 /  3 / 96
        srcs: net:net14052
        comment: capacity:0 usage:1 overflow:1
        bbox = (353.9700, 173.2800) - (354.5400, 173.8500) on Layer -

Egress SRAM write data went up that channel, east along partition 3's strip and down beside the
egress array. Second try, with a 1.08 um wall east of partition 3 too: 75 overflows at the same
corner (M6 65, M7 8). The guides showed the nets (``net14052``, ``net18042``, egress
``write_data[55]``) going up the global routing cells that straddle partition 3's west edge (x
352.83 to 353.40 um), east on M2 at y 173.85 to 175.56 um, and down the cells across its east edge
(459.42 to 460.56 um): walls that end at a partition's edge leave the cells across that edge open.
Third try: each wall reaches 2.16 um over the partitions beside it (the first channel port stands
6.8 um inside its partition's edge). After 20 extra passes 57 cells were still congested, now
with capacity 0 in the walls themselves (x 353.40 to 355.68 and 457.71 to 459.42 um, y 173.28 to
176.70 um): routing ran through walls a few cells wide rather than round the south-east corner,
and the try was stopped. Over run 47's partitions the same layers were blocked along the whole
106.7 um of each partition. Fourth try: global routing gets no capacity on M2, M4 and M6 over the
strip above each partition (``set_global_routing_region_adjustment`` of 1.0), which leaves those
layers to the detailed router for the buffers' pins. The channel nets need no horizontal capacity,
since each runs down its own column. The derated M2 resources fell from 1,092,369 to
1,064,452, but after 25 extra passes 71 cells were congested, 43 of them in the walls' parts over
partition 3 (x 353.4 to 355.7 and 457.7 to 459.4 um), and the router began a second round of
extra passes; the try was stopped. Fifth try: the region starts 1.08 um inside the partition, to
take in the routing cells that straddle its edge. It ended after 30 extra passes with 169
overflows (M6 79, M2 57, M3 14, M4 11). The guides of the congested nets, read by a probe
session from the failed database, show the path::

    net18032 pins: place14415/A@473.997,112.455 wire18033/Y@381.796,44.685
      M5:352.83-353.4,0.57-173.28 M4:352.83-354.54,172.71-173.28 M3:353.97-354.54,172.71-174.42
      M2:353.97-355.68,173.85-174.42 M3:355.11-355.68,173.85-177.66 M2:355.11-458.28,176.7-177.66
      M3:457.71-458.28,176.13-177.66

The nets climb the channel west of partition 3 and the 1.04 um column along the partition's west
edge, which its abstract leaves free on every layer over its full height (its obstructions span
x 1.039 to 105.683 um), cross the walls, and run east along the last row of routing cells under
the die's edge (y 176.70 to 177.66 um), which the region misses: a region may not pass the die's
edge (GRT-0067), and one that ends on it leaves that row out. Sixth try: M2 and M6 are blocked in
the band between the core's edge and the die's over each partition, and M4 there too but for a
window over each pair of core M5 straps, so that a port above a strap can still jog to a free
track. After 5 extra passes 482 cells were congested, most of them in the strip on the channel
nets themselves::

    Horizontal capacity:0 usage:1 overflow:1 bbox = (413.8200, 173.8500) - (414.3900, 174.4200)
        srcs: net:channel_sc3_opnd_data_121

A buffer's pins and its port or partition pin often fall in neighbouring routing cells, so each
channel net needs a horizontal step, and without capacity in the strip it has none. The try was
stopped. Seventh try: the region and the band are dropped, and the walls block every routing
layer, so that the partition's edge columns no longer lead into the strip, which keeps all its
capacity for the channel nets.

After 25 extra passes 79 cells were still congested, 41 of them
again in the walls at partition 3's north corners, now with capacity 0 on every layer::

    Horizontal capacity:0 usage:5 overflow:5 bbox = (354.5400, 173.8500) - (355.1100, 174.4200)
        srcs: net:net14048 net:net18172 net:net14168 net:net18032

The try was stopped before its last passes. Global routing of the top with the strip is open:

.. list-table::
   :header-rows: 1

   * - try
     - strip and walls
     - result
   * - 1
     - M2, M4, M6 walls over the channels and west of partition 0
     - 96 overflows at the end, partition 3's northwest corner
   * - 2
     - and a 1.08 um wall east of partition 3
     - 75 overflows at the end, same corner
   * - 3
     - walls 2.16 um over the partitions
     - 57 congested cells after 20 passes, in the walls; stopped
   * - 4
     - and no M2, M4, M6 capacity over the strip
     - 71 after 25 passes, in the walls; stopped in the second round
   * - 5
     - region from 1.08 um inside the partitions
     - 169 overflows at the end, along the last row of cells under the die's edge
   * - 6
     - and M2, M4, M6 blocked above the core's edge
     - 482 after 5 passes, on the channel nets; stopped
   * - 7
     - walls on every layer, no region
     - 79 after 25 passes, 41 in the walls at partition 3; stopped

Every try routes the same egress SRAM write data, from repeaters in the strip under partition 3
(x 380 to 416 um, y 37 to 45 um) to the write data of egress groups 2 and 3 and the repeaters
before them (x 474 to 479 um, y 108 to
138 um), up the channels beside partition 3 and its edge columns and across its north strip, and
prefers to overflow a wall a few cells wide than the congested cells at the egress array's
southwest corner, which the same passes cleared in run 47. There the whole band north of each
partition had no horizontal capacity. The channel nets need a horizontal step in the strip, so
the strip cannot go without capacity, and what is left is either to relieve that corner (the
egress write data routing of runs 18 and 19) or to make the walls much wider than the few routing
cells tried here. The flow as committed has the walls of try 7. Timing after global routing was not
reached, so the slack at the channel ports and scan outputs rests on the placement estimates above.

Not run, and open
=================

- Global routing (above), and with it the repair after it, detailed routing, extraction and
  sign-off of this top. The electrical item ``port_buffers`` is
  expected to pass, since every switching port now has a buffer, but ``signoff run --early`` does
  not judge it and it was not run.
- Static drop in the strip. Its rails reach M5 straps every 2.16 um, but the M6 straps reach M7
  only in the channels, up to 53 um away.
- The walls of ``north_edge.tcl`` now overlap supply wires (rails, M5, M6 and M7 straps) on every
  layer; whether the detailed router and sign-off's routing trace accept that was not seen.
- ``scan_out[29]``, from ``u_part3``, misses by 25.1 ps at SS after the tree on placement
  estimates: 417 um of wire to the test pins through repeaters 150 um apart.
- ``scripts/check_floorplan.py`` holds the partitions within 2.5 um of the north edge, and they now
  stand 3.78 um from it, so ``make check-floorplan-top`` fails on that line until its limit
  follows the strip. CI runs only the partition's floorplan check.
- The row blockages of ``channel_rows.tcl`` (above) stop detailed placement.
