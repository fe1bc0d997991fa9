=====================================================
Partition setup margin, kept top tree, test ports
=====================================================

Run 57 rebuilds the partition from its tree with a setup margin and with the ECO stage reading
the port budgets as sign-off does. Run 58 takes the tapped top tree through the tree stage and
global routing on run 55's placement, with its buffers kept from sizing. Run 59 builds the top on
run 57's views with the merged tree and the test ports moved. All three are scratch runs in one
clone at branch ``part-margin``.

Routed tap arrivals of run 55
=============================

Design review case T1 asks how the taps, balanced on placement estimates, arrive once routed. An
openroad session on run 55's final database and SPEF at SS (with the constraints' derates; not a
sign-off check) gives the mean register arrival under each tap:

.. list-table:: Run 55, mean register arrival by tap at SS, routed (ps)
   :header-rows: 1

   * - Tap
     - Registers
     - Mean
     - Spread
   * - region 0 gates / registers
     - 96 / 10
     - 523.5 / 528.2
     - 5.5 / 1.5
   * - region 1 gates / registers
     - 888 / 160
     - 470.0 / 518.3
     - 29.8 / 24.1
   * - region 2 gates / registers
     - 1,478 / 160
     - 530.3 / 520.6
     - 29.2 / 12.4
   * - region 3 gates / registers
     - 918 / 290
     - 558.8 / 543.8
     - 25.2 / 8.3
   * - east column gates / registers
     - 1,144 / 7
     - 562.9 / 564.0
     - 50.0 / 23.7
   * - partition clock pins 0 to 3
     - 4
     - 306.3, 295.5, 302.9, 328.0
     -

At the tree stage every group came within 9.9 ps of the target. Routed, region 1's gate group comes
50 to 90 ps before the others. Its tap and all ten delay stages, and the first two trunk stages,
are ``BUFx12_ASAP7_75t_SL`` in ``4_cts.odb``, while the balance placed ``_L`` stages: the setup
repair that follows the balance in the same stage swapped them. Routed, each of those stages takes
20.2 ps against 23.2 ps for an ``_L`` stage. Region 1's gates carry 32 ``smp_header`` registers (at
x = 205 um, behind two clones of ``u_port_tx.u_gate_output``), the sampler port registers that
sign-off found up to 71.7 ps early (33 of 1,132 over the limit). The groups of region 3 and the
east column come 20 to 40 ps after those of regions 0 and 2. The trunk's routed stage delays grow
eastward (61, 69, 78 and 92 ps a stage).

Fix: the tree's buffers are kept from sizing once the taps are balanced
(``partition_clock.tcl``). Keeping the clock gates too stopped the tree stage, since the hold
repair buffers their enables (``ODB-0370``); every ICG master is left out of sizing anyway.

Run 57: partition with a setup margin
=====================================

Two changes, both at their cause. The setup repair at the tree and after global routing now aims
10 ps above the limit (``SETUP_SLACK_MARGIN``), since run 54's extracted wires read 9.7 ps worse
than the global route's estimate on the subtractor's first stage (-0.46 to -10.18 ps). The ECO
stage now loads the routed database with its extracted wires first and reads the design's
clocked constraints after them (``load_routed`` in ``eco_procs.tcl``), so that the register
nearest the mean arrival, to which the port budgets refer, is chosen on the routed wires as in
sign-off. On run 54's database ``scan_out[6]`` then reads -3.07 ps in the flow (sign-off: -3.37
ps), where the written constraints of the global route gave +5.4 ps.

The run started from run 54's placement at ten threads. Its stages:

- tree: setup -143.5 ps before repair, +10.3 ps after it (156 cells resized, 6 buffers); hold +5.4
  ps
- global routing: setup +8.5 ps after repair (114 buffers, 114 cells resized); run 54: -0.48 ps
- detailed routing: 19,054, 3,928, 3,193, 122, 16 and 0 violations (57 min)
- ECO: -16.13 ps on one endpoint on the extracted wires (``u_xbar.sram_write_data[27]``, a
  ``NOR2x1`` driving 12.5 fF at a 196 ps slew), 4 hold buffers, so every wire was laid again and
  the router ended at 0 violations; on the new wires -18.69 ps on one endpoint, and two
  threshold-voltage swaps (``_45225_`` ``NOR2x1`` and ``_58063_`` ``AO22x1`` to SLVT) gave +5.17 ps

A second make, started by mistake in the same folder while the ECO stage routed, ran extraction
and the ECO session again and was stopped in its first router pass, before it wrote a database.
It overwrote the logs ``5_2_extract.log`` and ``5_2_eco.log`` and rewrote ``5_2_route.spef``,
which the first session had already read. The figures above for the first session's ECO are
those it printed before that, and the rest of the stage ran after it.

Sign-off (``signoff run signoff/qdp_part.toml -j 10``, without ``--record``, 25 min)::

    FAIL  slack        36 of 37 items passed, 436 s
            fail pending/*: nothing fails under the pending row qdp_part:slack: remove the row
    SIGNOFF FAIL qdp_part (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Every check passes, and the only failure is the pending row, which is gone since. With it gone,
``signoff run signoff/qdp_part.toml --only slack -j 2`` gives ``PASS  slack        36 of 36 items
passed`` (SIGNOFF PARTIAL, as for any ``--only`` run).

.. list-table:: Partition, runs 54 and 57, sign-off
   :header-rows: 1

   * - Figure
     - Run 54
     - Run 57
   * - setup to registers, SS (ps)
     - +3.1
     - +5.2
   * - output setup, SS (ps)
     - -3.37 (``scan_out[6]``)
     - +9.9 (``scan_out[0]``)
   * - hold, FF (ps)
     - +3.8
     - +4.2
   * - port skew, clock slew TT (ps)
     - 23.9, 38.2
     - 41.5 (limit 45.45), 32.3
   * - IR, DRC, LVS
     - 0.37%, clean, pass
     - 0.37%, clean, pass

Port skew rose from 23.9 to 41.5 ps and is now within 4 ps of its limit; its cause was not looked
into.

Run 58: kept tree on run 55's placement
=======================================

Run 58 ran the tree stage and global routing of the merged branch (tapped tree with kept buffers)
on run 55's placed top, four threads. The taps came within 9.9 ps of 524.4 ps as in run 55, 320
buffers were kept, and no clock buffer is SLVT in its ``4_cts.odb`` (15 in run 55). Global
routing ended with no overflow (30 min). Its setup after repair, -227.5 ps at ``u_part2/scan_en``,
is the flow's own view: the flow's constraints time ``scan_en`` from the clock edge, and sign-off
holds it at 0 in the functional mode.

Top test ports
==============

Run 55's worst output, ``scan_out[24]`` at -116.5 ps, launches in ``u_part3`` and crosses about
400 um of repeated wire (307 ps at SS) to a port at x = 34 um: every test port stood in the first
42 um of the south edge. The partition's scan budgets allow 190 ps of such wire. Each partition's
chains now leave the south edge below its scan pins, or at the east end of the west half for
partitions 2 and 3 (``pins_top.tcl``), so ``u_part3``'s chains run about 140 um.

Run 59: top on run 57's views
=============================

Run 59 is ``make final-top TOP_CORES=12`` in the same clone at commit ``ce97891`` (the flow of
``93f60b6`` and the test ports of ``8c8856a``), on run 57's views (mean partition insertion 193.8
ps at SS on its SPEF, 203.4 ps in the views), from the top's floorplan on. Test ports of partitions
0 to 3 start at x = 54.9, 172.0, 256.9 and 265.0 um, against scan pins centred at 58.5, 175.6,
292.7 and 409.7 um.

- tree: the partition groups at their pin plus 211.9 ps, all taps within 12.2 ps of 527.6 ps at
  SS (tolerance 8 ps, closing check 16 ps), 318 buffers kept from sizing; setup after repair
  -182.6 ps, hold +0.05 ps
- global routing: no overflow, no non-default rule dropped (no GRT-0273), 22 min; setup after
  repair -145.3 ps at ``u_part2/scan_en`` (the flow's own timing of ``scan_en``)
- detailed routing: 14,446, 2,140, 994, 11, 2, 2 and 0 violations (33 min)
- ECO: -148.9 ps on the extracted wires, 375 hold buffers and 12 slew buffers, so every wire was
  laid again

The
taps came within 12.2 ps rather than 9.9 ps: the closing check allows twice the tolerance, and
design review case T3 (trim combination never timed) stands.

After the ECO reroute (14,703 to 0 violations) the threshold-voltage swaps left the flow's worst
setup at -153.8 ps (the flow's ``scan_en`` timing), and the top reached GDS at 21:07 after 2 h
31 min. Sign-off ``--only timing`` (12 threads, 17 min)::

    OPEN  electrical   12 of 13 items passed
            fail port_buffers: 1296 ports meet logic with no buffer or pad between
    OPEN  slack        34 of 36 items passed
            fail output_setup/func/SS: -0.093002 ns (at least 0), u_port_tx.smp_data[129]$_SDFF_PN0_/QN to scan_out[38]; 1 of 1202 endpoints miss
            fail output_setup/func/TT: -0.011827 ns (at least 0), u_port_tx.smp_data[129]$_SDFF_PN0_/QN to scan_out[38]; 1 of 1202 endpoints miss
    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row qdp_top:clocks: remove the row

.. list-table:: Top, sign-off timing, runs 55 and 59
   :header-rows: 1

   * - Figure
     - Run 55
     - Run 59
   * - sampler port skew, SS (ps, limit 45.45)
     - 71.7, 33 of 1,132 over
     - 41.9, none over
   * - clock slew, TT (ps, limit 60)
     - 38.5
     - 40.7
   * - output setup, SS (ps)
     - -116.5 at ``scan_out[24]`` (``u_part3``), 7 endpoints
     - -93.0 at ``scan_out[38]``, 1 endpoint
   * - hold, FF (ps)
     - +3.2
     - +4.0

The clocks now pass, and the pending row for them is gone. Every partition scan output passes.
The one output miss is the end of chain 38, one of the top's own chains, at a sampler data
register in the east column, about 500 um from its port at the west end of the south edge. The
channel ports' buffers stay open. Power, IR, DRC, LVS and the other checks of the top were not
run on this database, nor flat timing or the rule report.

.. image:: pictures/qdp_top_taps_route.png
