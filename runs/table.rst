==========
Run table
==========

Every run that reached a stage of the flow, newest last. Timing is setup at SS (0.63 V, 100 C)
with 5% derates, 27 ps uncertainty, scan flops and clock gates; hold is at FF. Up to placement
the clocks are ideal, after the tree they are propagated, with placement parasitics at the tree
and global-route parasitics at global routing. Figures of the top rest on the partition's
abstract and on the typical-only SRAM views, so they are estimates. The pictures in
``pictures/`` are made by ``scripts/layout_picture.py`` from each level's database (registers
coloured by unit).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - 1
     - 14b2568
     - partition
     - synthesis (SUBTRACTORS 2, 3, 4)
     - not timed
     - not timed
     - not run
     - not run
     - not run
     - 5,452 (4)
     - :doc:`r01_first_synthesis`
   * - 2
     - 14b2568
     - partition
     - detailed placement
     - -77.8
     - -17,798
     - not run
     - not run
     - not run
     - not kept
     - :doc:`r02_partition_placement`
   * - 3
     - 9564267
     - partition
     - placement with repair
     - -2.2 (-25.1 before repair)
     - -8.5
     - 0.0 (250 buffers)
     - not run
     - not run
     - 6,126
     - :doc:`r02_partition_placement`
   * - 4
     - ad7a50c
     - top
     - placement with repair
     - 0.0 (-27.0 before repair)
     - 0.0
     - clean
     - not run
     - not run
     - 59,606 (with partitions)
     - :doc:`r03_top_placement`
   * - 5
     - 0a92fa5
     - partition
     - clock tree (repair stopped), trial global route
     - -254.8 (tree, before repair)
     - -8,982
     - -50.5 at FF
     - 22
     - not run
     - not kept
     - :doc:`r04_partition_cts_trial`
   * - 6
     - 636d97c
     - partition
     - clock tree trial, clones of 32 (stopped)
     - -434.3 (before repair)
     - -25,023
     - -37.0
     - not run
     - not run
     - not kept
     - :doc:`r05_clock_gate_trials`
   * - 7
     - 636d97c
     - partition
     - clock tree trial, ICGx4 clones of 24, tree on core_clk (stopped)
     - -368.6 (before repair)
     - -21,846
     - -57.0
     - not run
     - not run
     - not kept
     - :doc:`r05_clock_gate_trials`
   * - 8
     - 75b84c9
     - partition
     - detailed routing (failed, DRT-0255)
     - +0.26 (global route)
     - 0
     - +10.0
     - 0
     - not finished
     - 6,426 (placed)
     - :doc:`r06_partition_route`
   * - 9
     - 9af65bc
     - partition
     - global route (failed, GRT-0116)
     - -9.1 (tree)
     - -9.1
     - +10.0
     - 76
     - not run
     - not kept
     - :doc:`r06_partition_route`
   * - 10
     - fb586b2
     - partition
     - detailed routing (failed, DRT-0255)
     - +0.23 (global route)
     - 0
     - +10.0
     - 0
     - 9,709 open at 70% of the first pass
     - not kept
     - :doc:`r06_partition_route`
   * - 11
     - 6980cc9
     - top
     - placement with repair
     - +3.1 (estimate)
     - 0
     - +0.07
     - not run
     - not run
     - not kept
     - this table
   * - 12
     - 2cc5314
     - partition
     - detailed routing (running at the end of the session; first pass 24,058 violations, past the point where runs 8 and 10 failed)
     - +0.01 (global route; -3.9 at the tree)
     - 0
     - +10.0
     - 0
     - not finished
     - not kept
     - :doc:`r06_partition_route`
   * - 13
     - 2cc5314
     - top
     - placement with repair
     - +3.1 (estimate)
     - 0
     - +0.07
     - not run
     - not run
     - 62,709 with partitions and SRAMs
     - this table
   * - 14
     - b9d8307 to 723e80e
     - top
     - clock tree trials a to h on run 13's placement, partition views from run 12's global route
     - -83.3 (trial g after repair)
     - -543 (trial g)
     - -161.2 (trial g)
     - not read
     - not run
     - not kept
     - :doc:`r07_top_clock_trials`
   * - 15
     - 723e80e
     - top
     - clock tree and repair; global routing stopped in overflow
     - -69.3 (tree, repaired)
     - -385
     - -0.43
     - over 20,000 congested cells after 5 extra iterations
     - not run
     - not kept
     - :doc:`r09_top_first_route`
   * - 16
     - 2cc5314 (route of run 12)
     - partition
     - detailed routing from run 12's global route, capped at 6 iterations; GDS
     - -44.9 (final report, extracted)
     - -2,246
     - +2.5
     - 0
     - 1,893 (router); sign-off: 1,411 shorts, 4 opens
     - 6,799 standard cells (52%)
     - :doc:`r08_partition_pin_channels`
   * - 17
     - 6583de2
     - top
     - global routing with congestion allowed; detailed routing (capped at 1 iteration) stopped on DRT-0255, no GDS
     - -62.0 (global route)
     - -3,997
     - -47.7 (global route)
     - 22,333
     - detailed routing stopped (DRT-0255) at 50,315 open in its first iteration
     - not kept
     - :doc:`r09_top_first_route`
   * - 18
     - da9ff6e
     - top
     - placement without rows in all four channels, clock tree, global routing (trial, routed partition views)
     - -195.9 (tree, repaired)
     - -24,524
     - -0.01
     - 9,004 (egress SRAM read data)
     - not run
     - not kept
     - :doc:`r09_top_first_route`
   * - 19
     - e333dd9
     - top
     - placement without rows in the three channels between partitions, clock tree, global routing (trial)
     - -141.7 (tree, repaired)
     - -965
     - -0.02
     - 3,255 (egress SRAM read and write data, x 440-520, y 0-60)
     - not run
     - not kept
     - :doc:`r09_top_first_route`
   * - 20
     - 03ae4e8
     - partition
     - SRAM pairs back to back, pins facing the logic: tree, global routing, detailed routing stopped after 8 iterations
     - -11.2 (global route, repaired)
     - not kept
     - +8.1 (tree, repaired)
     - 0
     - 1,947 router violations after 8 iterations, all at the SRAM pin columns
     - 6,922
     - :doc:`r11_partition_pin_grid`
   * - 21
     - 30cdb1f
     - top
     - trial on early partition views: tree stage stopped in legalization (DPL-0036)
     - -1,587.7 (tree, before repair)
     - -352,306
     - -286.5 (before repair)
     - not run
     - not run
     - not kept
     - :doc:`r12_top_trials_early_views`
   * - 22
     - 03c494e
     - top
     - trial on early partition views, egress SRAM clock buffers: tree stage stopped in legalization (DPL-0036)
     - -378.7 (tree, repaired)
     - -96,880
     - -15.4 (repaired)
     - not run
     - not run
     - not kept
     - :doc:`r12_top_trials_early_views`
   * - 23
     - 613bde8
     - top
     - trial on early partition views, channel port nets kept from repair: tree, global routing (stopped in repair)
     - -378.8 (tree, repaired); -323.7 functional
     - -96,752
     - -41.0 (channel inputs)
     - 0
     - not run
     - not kept
     - :doc:`r12_top_trials_early_views`
   * - 24
     - c1df7c1
     - top
     - trial on early partition views, gate enables repaired: tree, global routing
     - -190.6 (tree, repaired); -83.9 functional
     - -1,843
     - -36.5 (channel inputs)
     - 0
     - see record
     - not kept
     - :doc:`r12_top_trials_early_views`
   * - 25
     - fd60d01; fill 95daf11
     - partition
     - SRAMs on the M4 pitch: tree, global routing, detailed routing clean after 5 iterations, fill, GDS, views, two sign-off runs
     - -18.8 (final report and sign-off, extracted)
     - -70.8
     - +6.3 (sign-off, FF)
     - 0
     - 0 router violations; sign-off: 1 DRC marker (V1.S.2), LVS clean after the fill fix
     - 6,958 (53%)
     - :doc:`r11_partition_pin_grid`
   * - 26
     - 827b6de
     - top
     - trial on early partition views, egress SRAMs on the M4 pitch: tree, global routing
     - -275.5 (tree, repaired)
     - not kept
     - -35.9 (channel inputs)
     - see record
     - not run
     - not kept
     - :doc:`r12_top_trials_early_views`
   * - 27
     - 621926c
     - top
     - placement on views written from run 25's global route; superseded by run 29
     - -98.7 (placement, repaired)
     - -643
     - not run
     - not run
     - not run
     - not kept
     - :doc:`r13_top_routed_views`
   * - 28
     - 621926c
     - top
     - trial on run 27's placement: tree, global routing; its repair stopped (DPL-0036)
     - -147.2 (tree, repaired)
     - -16,105
     - -33.5 (channel inputs)
     - 0
     - not run
     - not kept
     - :doc:`r13_top_routed_views`
   * - 29
     - 621926c; north edge 575e4af
     - top
     - routed partition views: placement, tree, global routing (repair stopped, DPL-0036, then passed with the north edge blocked), detailed routing clean after 5 iterations at twelve threads, fill, GDS, sign-off
     - -31.5 (sign-off, extracted); -85.9 in the final report
     - -62.6 (sign-off)
     - -46.0 (sign-off, FF, channel inputs)
     - 0
     - 0 router violations; sign-off DRC and LVS fail on the merged partition cell, see record
     - 63,181 with partitions and SRAMs (67%)
     - :doc:`r13_top_routed_views`
   * - 30
     - 621926c placement; trials of 1f1f453
     - top
     - tree-stage trials on run 29's placement: clock wire estimate, clock gate clones, SRAM clock buffers, tree builder options
     - -49.2 (trial 4, tree, repaired)
     - -177.5
     - -26.6 (trial 4, channel inputs)
     - not run
     - not run
     - not kept
     - :doc:`r14_tree_trials_eco`
   * - 31
     - 3e015c9; pending list 2fe9c0c
     - partition
     - ``make signoff`` from a clean checkout at twelve threads: synthesis to GDS, views and sign-off; the same as run 25 (views identical byte for byte)
     - -18.8 (sign-off, extracted)
     - -70.8
     - +6.3 (sign-off, FF)
     - 0
     - 0 router violations after 5 iterations; sign-off: 1 DRC marker (V1.S.2)
     - 6,958 (53%)
     - :doc:`r15_clean_signoff`
   * - 32
     - 3e015c9; pending list 2fe9c0c
     - top
     - ``make signoff`` from a clean checkout at twelve threads, on run 31's views: the same layout as run 29, merged with the renamed partition via cells; sign-off OPEN
     - -31.5 (sign-off, extracted); -85.9 in the final report
     - -62.6 (sign-off)
     - -46.0 (sign-off, FF, channel inputs)
     - 0
     - 0 router violations after 5 iterations; sign-off: M7.S.2 (112), V7.M7.EN.1 (229), V1.S.2 (2); LVS passes
     - 63,181 with partitions and SRAMs (67%)
     - :doc:`r15_clean_signoff`
   * - 33
     - a401125
     - partition
     - ``make -j2 signoff`` from a clean checkout at twelve threads, with the tree, hold margin and grid changes of run 30 and the renamed via cells in the partition's own GDS; reached GDS, then the machine was shut down during the partition's sign-off and views
     - -27.5 in the final report (tree +0.03 after repair, global routing -11.6)
     - -1,613 in the final report
     - +8.9 after the tree's repair; routed figure lost
     - 0
     - router violations 3,352, 94, 13, 9, 9, 0; sign-off not finished
     - lost
     - :doc:`r18_clean_signoff_eco`
   * - 34
     - a401125
     - top
     - the top of the same ``make``; stopped by the shutdown before its GDS, no figure kept
     - lost
     - lost
     - lost
     - lost
     - lost
     - lost
     - :doc:`r18_clean_signoff_eco`
   * - 35
     - 14b834f
     - both
     - threshold-voltage ECO stage on copies of runs 31 and 32 (routed, row-filled)
     - partition -18.82 to +3.51 in 62 swaps; top -85.9 unchanged in 29 swaps
     - partition -70.7 to 0; top -714.1 to -445.6
     - partition +6.26 unchanged
     - not run
     - no cell moved, no wire changed
     - unchanged
     - :doc:`r17_vt_eco`
   * - 36
     - 14b834f
     - partition
     - the ECO stage on a copy of run 33's routed partition; lost with the machine before a figure was kept
     - lost
     - lost
     - lost
     - not run
     - not run
     - lost
     - :doc:`r18_clean_signoff_eco`
   * - 37, 38
     - fe697df
     - both
     - ``make -j2 signoff`` from a clean checkout at twelve threads; the machine was shut down about an hour in, and its log went with it
     - lost
     - lost
     - lost
     - lost
     - lost
     - lost
     - :doc:`r18_clean_signoff_eco`
   * - 39
     - fe697df
     - partition
     - ``make -j2 signoff`` from a clean checkout at twelve threads: synthesis to GDS with the ECO stage, views and sign-off (SIGNOFF FAIL: the ECO stage left 753 nets without wires; two pending rows no longer failed)
     - -27.5 before the ECO stage; sign-off figures rest on the missing wires and are not kept
     - -1,613 before the ECO stage, -68.6 after it
     - +3.2 in the ECO stage's report (SS)
     - 0
     - router violations 20,600 to 0 in eight iterations; sign-off: 753 opens, no DRC marker in 36 windows
     - 6,959 (53%)
     - :doc:`r18_clean_signoff_eco`
   * - 41
     - 680a53f
     - partition
     - the mended ECO stage on run 39's routed partition, its final report and GDS, sign-off of routing, LVS, parasitics, timing, clocks, electrical and DRC
     - -14.6 (sign-off, extracted); -23.9 at ``scan_out[0]``
     - -32.4 (sign-off)
     - +3.3 (sign-off, FF)
     - 0
     - routing and LVS pass (no open); no DRC marker in 36 windows
     - 6,959 (53%)
     - :doc:`r18_clean_signoff_eco`
   * - 40
     - fe697df
     - top
     - the top of the same ``make``: placement to GDS on run 39's views, with the ECO stage; sign-off FAIL (53 opens from the ECO stage, VSS drop, partition level); own checks of both levels
     - +1.5 in the flow after 20 swaps; sign-off figures rest on the missing wires
     - 0 in the flow
     - -14.5 in the flow (SS)
     - 0
     - router violations 14,465 to 0 in eight iterations; sign-off: V7.M7.EN.1 (480), V1.S.2 (1), 53 opens
     - 62,849 with partitions and SRAMs (66%)
     - :doc:`r18_clean_signoff_eco`
   * - 42
     - 680a53f
     - top
     - the mended ECO stage on run 40's routing, with run 41's partition GDS, final report and GDS; sign-off of routing, LVS, parasitics, timing, clocks, electrical and DRC
     - register setup met; -14.0 at ``scan_out[38]`` (sign-off, extracted)
     - -55.4 at the outputs (sign-off)
     - -14.5 (sign-off, FF, 190 endpoints)
     - 0
     - routing and LVS pass (no open)
     - 62,849 with partitions and SRAMs (66%)
     - :doc:`r18_clean_signoff_eco`
   * - 43
     - work tree on 2462785
     - top
     - buffer ECO on run 40's routing, routing the touched nets alone; the router stopped in its third pass on DRT-1231
     - -14.45 before the ECO (flow, extracted)
     - -62.9 (flow)
     - -14.47 before, +5.03 after the repair (flow, new nets estimated)
     - 0
     - router 1,371 and 338, then stopped
     - 
     - :doc:`r19_eco_route_pdn_ends`
   * - 44
     - work tree on 2462785
     - partition
     - setup repair after routing on run 39's routing: with buffering RSZ-0074; sizing alone stopped by the wire guard
     - -27.49 before, -23.22 after sizing (flow, new nets estimated)
     - -1,613 before, -345 after sizing (flow)
     - +3.17 (flow)
     - 0
     - 
     - 
     - :doc:`r19_eco_route_pdn_ends`
   * - 45
     - work tree on 2462785
     - partition and top
     - partition: ECO (slew, hold) on run 39's routing, final, views, sign-off OPEN on slack alone; top: synthesis to global routing with no south halo, GRT-0116
     - partition -14.4 at SS on 9 endpoints, ``scan_out[0]`` -24.0 (sign-off)
     - partition -31.2 (sign-off)
     - partition +5.4 (sign-off, FF)
     - partition 0; top 394 (342 on M6)
     - partition: DRC passes
     - partition 6,959
     - :doc:`r19_eco_route_pdn_ends`
   * - 46
     - work tree on 2462785
     - partition
     - ECO with sizing and port buffers on run 39's routing, to the swaps; stopped before the final report
     - -20.07 to registers, outputs met (flow, extracted)
     - -83.7 (flow)
     - +5.4 (flow)
     - 0
     - router 2,090 to 0 in five passes
     - 
     - :doc:`r19_eco_route_pdn_ends`
   * - 47
     - 520bc2c
     - top
     - ECO with every wire routed again on run 40's routing, swaps, final report and GDS with run 48's views; sign-off of routing, LVS, parasitics, timing, clocks, electrical, equiv, placement, power, grid, DRC and IR
     - register setup met; -48.5 at ``scan_out[24]`` on 9 outputs (sign-off)
     - -116.7 at the outputs (sign-off)
     - -3.1 (sign-off, FF, 2 endpoints)
     - 0
     - router 14,507 to 0 in seven passes; DRC: V7.M7.EN.1 (470, run 40's power grid), V1.S.2 (1)
     - 62,898 with partitions and SRAMs (66%)
     - :doc:`r19_eco_route_pdn_ends`
   * - 48
     - 520bc2c
     - partition
     - ECO (4 hold buffers, 2 port buffers, 431 swaps) on run 39's routing, final report, views, sign-off OPEN on slack alone
     - -14.4 at SS on 8 of 12,015 endpoints; outputs met (sign-off)
     - -33.1 (sign-off)
     - +5.4 (sign-off, FF)
     - 0
     - router 66 to 0 in four passes; DRC passes
     - 6,960 (53%)
     - :doc:`r19_eco_route_pdn_ends`
   * - 49
     - 6a464b1
     - both
     - flat timing of runs 47 and 48 with sign-off's constraints of each mode, at SS and FF
     - -180.0 at ``scan_out[25]`` (functional, SS)
     - -2,316.7 (functional, SS)
     - -31.4 (functional, FF)
     - 
     - 
     - 
     - :doc:`r22_fanout_split_views`
   * - 50
     - 79deae1
     - partition
     - synthesis to GDS and views with the split select register (8 threads), ECO (14 swaps), sign-off
     - +3.1 at SS, outputs +0.35 at ``scan_out[6]`` (sign-off)
     - 0
     - +3.8 (sign-off, FF)
     - 0
     - router 18,859 to 0 in six passes; sign-off: V1.S.2 (2) in 36 of 143 windows
     - 6,883 (52%)
     - :doc:`r22_fanout_split_views`
   * - 51
     - 7bdd737 (branch ``top-tree``)
     - top
     - clock tree stage on run 47's placement, seven trials of the tapped trunk; two probes of global routing stopped with congestion (GRT-0116, 89 and 71 overflows)
     - -56.9 at SS at ``u_part3/scan_in[6]`` (tree stage, placement parasitics)
     - -1,095.1 (tree stage)
     - +0.04 (tree stage, 525 hold buffers)
     - 71 after 30 extra iterations (probe of trial 7)
     - not routed
     - not read
     - :doc:`r20_top_clock_tree`
   * - 52
     - bb83ab7
     - top
     - power grid to GDS on run 47's floorplan and partition views, without the ECO stage (7 threads)
     - not read (run 47's partition views)
     - 
     - 
     - 0
     - router 14,797 to 0 in seven passes; sign-off: DRC clean in 198 of 990 windows, IR passes (VDD 1.66%, VSS 1.60%), LVS passes
     - 
     - :doc:`r22_fanout_split_views`
   * - 53
     - de7d880 (branch ``north-strip``, not kept)
     - top
     - north strip: floorplan to global routing from run 47's netlist with run 48's partition views; placed without the row blockages of ``channel_rows.tcl``; seven tries of global routing
     - -25.1 at SS at ``scan_out[29]`` after the tree (functional constraints, placement parasitics); -47.0 in the flow's constraints
     - -52.2 (flow)
     - -0.20 after the tree's repair (flow); channel inputs +33.8 at FF
     - not converged in seven tries (96 and 75 overflows at the end of tries 1 and 2, 169 of try 5; partition 3's north corners)
     - 
     - 62,780 with partitions and SRAMs (66%), die 97,088
     - :doc:`r21_top_north_strip`
   * - 54
     - 87d9288
     - partition, top
     - clean ``make -j2 signoff`` at twelve threads, meant as the release run; partition to sign-off, top stopped at global routing
     - partition: +3.1 to registers, output ``scan_out[6]`` -3.37 at SS (sign-off); top: -142.6 after the tree's repair (flow)
     - partition -3.37 (sign-off)
     - partition +3.8 at FF (sign-off); top -0.09 after the tree's repair (flow)
     - partition 0; top 194 after 30 extra iterations and three rounds with a trunk rule dropped (GRT-0116), between partition 3 and the egress array
     - partition clean (V1.S.2 gone)
     - partition 5,698 cells (52.3%)
     - :doc:`r23_release_attempt`
   * - 55
     - branch ``top-tree`` with main merged, 100 extra global-route iterations
     - top
     - tapped tree on run 50's partition, synthesis to GDS at four threads; sign-off ``--only timing,layout`` and LVS (passes)
     - -116.5 at SS, ``u_part3/scan_out[0]`` to ``scan_out[24]`` (sign-off)
     - 
     - +3.2 at FF (sign-off)
     - 0 after 28 extra iterations; router 14,478 to 0
     - routing: one M4 Corner_Spacing
     - 96,202 die, 66.5%
     - :doc:`r23_release_attempt`
   * - 56
     - branch ``port-margin``
     - partition
     - ECO stage with the port margin on run 54's routing, full reroute, four threads; sign-off ``--only``
     - -6.1 at SS on 3 register endpoints; outputs pass
     - -11.4
     - +1.8 at FF
     - 0; router 19,154 to 0
     - V0.M1.AUX.3 1
     - 
     - :doc:`r23_release_attempt`
   * - 57
     - 08bd1d3
     - partition
     - sign-off (scratch, ten threads, from run 54's placement, setup margin 10 ps, ECO on the clocked constraints)
     - +5.2 at SS; outputs +9.9
     - 0
     - +4.2 at FF
     - 0; router 19,054 to 0, ECO reroute to 0
     - clean
     - 5,706 (cells), die 13,656
     - :doc:`r24_partition_margin_top_taps`
   * - 58
     - 93f60b6
     - top
     - global routing on run 55's placement (tree with kept buffers, four threads)
     - -227.5 (flow's ``scan_en`` timing)
     - -911.1
     - +0.02
     - 0
     - 
     - 
     - :doc:`r24_partition_margin_top_taps`
   * - 59
     - ce97891
     - top
     - GDS and sign-off ``--only timing`` (twelve threads, on run 57's views; tapped tree with kept buffers, test ports below their partitions)
     - sign-off: output -93.0 at ``scan_out[38]``, 1 endpoint; port skew 41.9, clock slew 40.7
     - 
     - +4.0 at FF
     - 0; router 14,446 to 0, ECO reroute 14,703 to 0
     - 
     - 
     - :doc:`r24_partition_margin_top_taps`
   * - 60
     - 3118a44
     - partition, top
     - release 1.0: clean ``make -j2 signoff`` at twelve threads; partition SIGNOFF PASS, top SIGNOFF FAIL (slack; electrical open)
     - partition +5.2; top -23.3 at ``u_port_tx.u_gate_output.gate/ENA``, 3 endpoints (sign-off)
     - top -57.5
     - partition +4.2, top +3.7 at FF (sign-off); flat -4.0 at FF
     - 0; partition router 0, top router 14,504 to 0, ECO reroute 14,740 to 0
     - clean at both levels
     - partition 5,706 (cells), die 13,656; top 96,202 die, 66.4%
     - :doc:`r25_release_1_0`
   * - 61
     - bee9ae2 (scratch)
     - partition
     - detailed routing of run 60's global route with the trunk guides moved back to M5-M6 (three threads, scratch)
     - 
     - 
     - 
     - router 0; trunk shapes off M5-M6: 86 on 23 nets (run 60's route: 110 on 22)
     - 
     - 
     - :doc:`r25_release_1_0`
   * - 62
     - 49b517a (scratch)
     - partition
     - synthesis to global placement at three threads with ``SCAN_END_AT_PORT=1`` set by hand, before run 60, to run the new chain-end code once
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r25_release_1_0`
   * - 63
     - 7af3e25
     - partition, top
     - clean ``make -j2 signoff`` at twelve threads; lost with its machine in the partition's ECO stage, no results kept
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`r26_eco_functional_setup`
   * - 64
     - 0ffdc9f (partition), 3f4e255 (top)
     - partition, top
     - clean ``make -j2 signoff``; partition at twelve threads to SIGNOFF PASS (its sign-off at three); the top's first placement stopped on DPL-0036 and the top ran again from synthesis at ``3f4e255``; its global routing did not converge and the run was stopped there
     - partition +3.05 (sign-off); top -210.7 after the tree (flow constraints)
     - 
     - partition +2.58 at FF (sign-off); top +0.02 after the tree (flow)
     - partition 0, router 0; top not converged (58 congested cells at the egress array's southwest corner after 60 passes of the second round)
     - partition clean
     - partition 13,656 die
     - :doc:`r26_eco_functional_setup`
   * - 65
     - 463d585
     - partition, top
     - ``make views-part`` then ``make -j2 signoff`` in an empty build folder, partition at twelve threads (its sign-off at three), top at twelve; partition SIGNOFF PASS, top SIGNOFF OPEN (setup, port buffers)
     - partition +3.05, top -2.41 (sign-off)
     - top -2.99
     - partition +2.58, top +0.14 at FF (sign-off)
     - top 0 after 3 extra passes
     - 0 at both levels, router 0
     - partition 13,656, top 96,202 die
     - :doc:`r27_sampler_credit_loop`
