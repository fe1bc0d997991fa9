===========================================
Release 1.0: clean run at commit 3118a44
===========================================

Run 60 is ``make -j2 signoff PART_CORES=12 TOP_CORES=12`` from a clean clone of commit
``3118a44`` with an empty build folder, the release run. Beside it, at three threads, two scratch
probes looked at the partition's clock trunk layers on the run's own databases (run 61).

Changes before the run
======================

Commit ``49b517a`` ends each of the top's chains on the flop of its clock nearest its
``scan_out`` port (``SCAN_END_AT_PORT`` in the top's configuration, ``scan_stitch.tcl``). In run 59
the slab of chain 38 was the east column, and its last flop, ``u_port_tx.smp_data[129]``, stood
about 500 um from its port at the west end of the south edge: ``scan_out[38]`` missed by 93.0 ps
at SS. The end flop is taken out of the slabs before they are cut, so the long wire now lies
between two flops of the chain and is timed at the shift clock. A synchronizer's first stage
never ends a chain. The code path was first run on the partition (run 62: scratch, three threads, to global
placement, with ``SCAN_END_AT_PORT=1`` set by hand): each of the eight chains ended 2.1 to 3.7 um
from its port. The partition's configuration does not set it, so the partition is stitched as
before.

Commit ``3118a44`` removes the pending rows ``qdp_top:slack`` and ``qdp_top:levels``: the first for
the change above, the second because the top's ``levels`` check follows from the partition's pass,
which run 57 had shown at the same partition flow.

Partition
=========

The partition reproduced run 57 stage by stage, though run 57 ran at ten threads from run 54's
placement:

- tree: setup +10.31 ps and hold +5.40 ps after repair (run 57: +10.3, +5.4)
- global routing: +8.50 ps after repair (run 57: +8.5)
- ECO: 4 hold buffers, every signal wire routed again, then 2 threshold-voltage swaps to +5.17 ps
  (run 57: the same)

Its sign-off (``--record``)::

    SIGNOFF PASS qdp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Partition, run 60, sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup, SS / TT / FF (ps)
     - +5.17 / +74.48 / +107.13
   * - hold, SS / TT / FF (ps)
     - +26.88 / +13.01 / +4.15
   * - clock insertion at SS / TT / FF (ps)
     - 218.1 / 161.1 / 129.3
   * - clock skew, port skew (ps)
     - 51.65, 41.46 (limit 45.45)
   * - clock slew at TT (ps)
     - 32.3 (limit 60)
   * - IR drop
     - 0.37% (2.59 mV)
   * - power at TT (mW)
     - 59.12, of which clock 5.54 and leakage 0.59
   * - DRC, LVS
     - 0 violations in 36 of 143 windows; LVS passes
   * - cells, area
     - 36,517 synthesised cells, 5,671 registers; 5,706 um2 of cells in 13,656 um2 of die

Paths through the staging SRAMs use their typical-only views, and the power and IR figures rest on
the SRAMs' stated power, so those figures are estimates. The equivalence of RTL and netlist was
compared with ``scan_en`` and ``test_mode`` at 0, and 321 of 18,525 compare points rest on 20,000
random cycles rather than a proof (sign-off's note).

The partition reached its views 1 h 47 min into the run (mean register insertion 203.4 ps at SS in
the views' session).

Top
===

The top started synthesis beside the partition, and its placement once the views were written.

- scan stitch: chains 32 to 38 end on ``u_reg_port`` flops 9.6 to 13.1 um from their ports, chain
  39 (``reg_clk``) 5.6 um from its port
- tree: tap groups within 11.7 ps of a target of 529.3 ps (run 59: 12.2 ps of 527.6 ps)
- global routing: 0 overflows after 18 extra passes
- detailed routing: 14,504 violations to 0 in seven passes
- ECO: 326 hold buffers and 12 repair buffers, every signal wire routed again, 14,740 violations to
  0; no threshold-voltage swap reached a real miss (below)
- GDS 3 h 29 min into the run

Its sign-off (``--record``)::

    FAIL  slack        35 of 36 items passed, 516 s
            fail setup/func/SS: -0.023344 ns (at least 0), u_core_reset_sync.stable$_DFF_P_/QN to u_port_tx.u_gate_output.gate/ENA; 3 of 13402 endpoints miss, by 0.05746 ns in all
    SIGNOFF FAIL qdp_top (not signed off): 27 passed; failed: slack; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record

The ``electrical`` check is open under its pending row: ``port_buffers`` on the 1,296 channel
ports, as before, and the max slew at SS on the two enables of ``u_port_tx.u_gate_output``
(326.2 and 325.3 ps against 320 ps). Both misses lie on one net: the synchronized core reset runs
from the reset synchronizer at the west end through 17 repeater stages to the output clock gate
of the port transmitter and its clone in the east column, and its last stage, a ``BUFx2`` placed
by repair, drives 38.7 fF at a 222 ps slew, which arrives at 326 ps. In run 59 the same path
passed; the chains' new ends changed the stitched nets and with them the placement after global
placement. The top's ECO stage times with the flow's constraints, in which the ``scan_en`` paths
read -142.7 ps from the clock edge (sign-off holds ``scan_en`` by case analysis), so its swaps went
to those paths. ``scan_out[38]`` and every other output pass.

.. list-table:: Top, run 60, sign-off figures
   :header-rows: 1

   * - Figure
     - Value
   * - setup, SS / TT / FF (ps)
     - -23.34 / +107.64 / +147.31
   * - hold, SS / TT / FF (ps)
     - +15.02 / +10.07 / +3.69
   * - ``core_clk`` insertion at SS / TT / FF (ps)
     - 524.1 / 401.4 / 331.2
   * - clock skew, sampler port skew (ps)
     - 74.95, 33.77 (limit 45.45)
   * - clock slew at TT (ps)
     - 38.6 (limit 60)
   * - IR drop
     - 1.67% (11.7 mV; limit 2%)
   * - power at TT (mW)
     - 413.5, of which 382.6 in the macros (the four partitions at 59.12 mW each and the SRAMs)
   * - DRC, LVS, levels
     - 0 violations in 198 of 990 windows; LVS passes; ``levels`` passes (153,982 cells at all levels)
   * - cells, area, utilization
     - 24,299 synthesised cells, 5,229 registers; 4,287 um2 of cells, 66.4% with the partitions and SRAMs

Paths through the egress SRAMs use their typical-only views, the partitions are timed by their
views, and power and IR rest on the SRAMs' stated power: those figures are estimates.

Own checks and flat timing
==========================

``make signoff`` ran the project's own checks beside the top's sign-off and flat timing after it.
The step ``own-checks`` failed on the rule report alone; ``flat-timing`` failed on slack:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - passes: partition 8 chains, longest 709; top 40 chains, 27,913 flops, longest 741 (1,582
       shift cycles)
   * - four-state reset simulation
     - passes: 6 control outputs of the partition and 12 of the top known after reset
   * - figures
     - pass: SLVT share 14.0% (partition) and 2.4% (top), aspects 1.199 and 3.104, channels
       10.368 um
   * - negative tests of the own checks
     - each bad input fails as it should
   * - rule report, partition
     - fails: 107 trunk shapes off M5-M6 on 21 nets; padding passes
   * - rule report, top
     - fails: 236 trunk shapes off M6-M7 on 46 nets (633 on 31 in run 47); reserved tracks and
       padding pass
   * - flat timing, functional mode, SS
     - setup -23.3 ps (the reset path above, -131.4 ps in all), hold +15.0 ps; ``core_clk``
       insertion 484.2 to 576.2 ps (mean 511.1), skew 92.1 ps; ``reg_clk`` skew 19.4 ps
   * - flat timing, functional mode, FF
     - setup +147.3 ps; hold -4.0 ps (-17.4 ps in all) from ``u_part1/u_link.link_data[237]`` to
       ``u_link_rx1.data_stage1[237]``; ``core_clk`` insertion at most 386.4 ps, skew 95.3 ps
   * - flat timing, shift mode
     - setup passes; hold +15.0 ps at SS and -4.0 ps at FF (the same path)

Rule report excerpt (``make rules`` within ``make signoff``, on the two ``6_final.odb``)::

    qdp_part: build/qdp_part/results/asap7/qdp_part/base/6_final.odb, 41083 routed nets
    (a) not a check of this level: no reserved tracks
    PASS (b) row neighbours closer than their padding: 0
    PASS (c) clock nets above the leaf buffers: 103
    FAIL (c) trunk shapes off M5-M6 away from pins: 107 on 21 nets
    qdp_top: build/qdp_top/results/asap7/qdp_top/base/6_final.odb, 34194 routed nets
    PASS (a) shapes on reserved M7 tracks: none
    PASS (b) row neighbours closer than their padding: 0
    PASS (c) clock nets above the leaf buffers: 261
    FAIL (c) trunk shapes off M6-M7 away from pins: 236 on 46 nets

Flat insertion (576.2 ps against 600) and skew (92.1 and 95.3 ps against 100) now pass at both
corners; run 49 had 188.9 and 137.2 ps of skew on the tree that the tapped tree replaced. The hold
miss at FF is a partition output read by the top's link receiver: the top's sign-off reads it as
met (+3.7 ps) on the partition's views, and flat timing reads it 4 ps short, as the closing notes
of the sign-off tool warn for hold inside and across a block.

The whole run took 4 h 1 min 55 s (``/usr/bin/time``); ``make`` ended with exit status 2 and
printed::

    make signoff: exit status of each step
      signoff-part: 0
      signoff-top: 1
      own-checks: 2
      flat-timing: 2

Hand-off views
==============

``make handoff CORES=12`` on the release databases took 12 min and passed its completeness check
at both levels::

    PASS hand-off of qdp_part: 18 views, 671 signal ports alike in the abstract, the netlist and 3 timing models
    PASS hand-off of qdp_top: 18 views, 2579 signal ports alike in the abstract, the netlist and 3 timing models, 2135 reserved M7 tracks open

``make handoff-timing`` (1 min 20 s) times each level from those files alone and gives the
sign-off figures: partition setup +5.17 ps at SS and hold +4.15 ps at FF, top setup -23.34 ps at
SS on 3 endpoints (-57.46 ps in all) and hold +3.69 ps at FF. With the hand-off partition models in
place of the flow's views (``HANDOFF_PART_MODELS=build/handoff/qdp_part``) the top's figures are the
same. The clock arrivals of the hand-off sessions are in the integration notes (section Clocks).

Pictures: ``pictures/qdp_part_release.png`` and ``pictures/qdp_top_release.png``, made by
``scripts/layout_picture.py`` from the two ``6_final.odb``.

Run 61: clock trunk layers in the partition
===========================================

Scratch probes at two and three threads on run 60's partition, beside the run. The rule report of
run 60's detailed routing (``scripts/rule_report.py`` on ``5_2_route.odb``, before the ECO stage)
gives 110 trunk shapes off M5-M6 away from pins on 22 nets. Two causes:

- The global router puts trunk segments on M4 and M3 guides. A session that reads the tree
  stage's database and constraints and routes with the flow's layer settings keeps the trunk on M5
  and M6 when it stops after its first pass (``-congestion_iterations 0``, 1,607 overflows left),
  and moves horizontal runs to M4 in the passes that remove overflow: ``clknet_2_1_0_core_clk``
  ends with 43.4 um on M4 and none on M6. The block keeps its clock layer range (``M5``-``M6``
  read back from the database); the overflow passes do not hold to it. Re-routing the trunk nets
  alone in an incremental pass did not change their guides.
- The detailed router leaves the guides' layer where a trunk net runs straight along a row or a
  column between pins: ``clknet_5_4__leaf_core_clk_regs`` runs 9 um on M3 between two buffers in
  one column inside an M5 guide, and ``clknet_5_31__leaf_core_clk_regs`` 21 um on M4 from a pin,
  outside its guides.

``clock_guides.tcl`` (commit ``bee9ae2``, after the release commit) moves each trunk segment guide
below the trunk layers to the lowest trunk layer of its direction after global routing, with via
stacks where segments end or pins stand. On run 60's global route it moved 35 segments of 5 nets.
Detailed routing of that database at three threads (the flow's route stage alone, 2 h) reached
0 violations in five passes (run 60's route: 0 in six), and the rule report then gives 86 shapes on 23 nets, none
of them inside a guide (an openroad probe of each shape against its net's guides; 17 of the
probe's 59 long segments lay inside a guide before). The rest are the detailed router's own runs,
most of them M4 from a buffer pin for 2 to 10 um. A second probe removed the 103 trunk nets'
wires from that routing and routed them again with the block's layers set to M5-M6 and via access
from M1: the router stopped on ``DRT-0255`` (no path to a pin of ``clknet_leaf_1_core_clk``), since
the other nets' wires fill M2 to M4 above the pins. On run 60's top global route the same script
moves 117 segments of 29 nets. The ECO stage sources it after its own global routing pass, where
on the probe's routing it moved nothing.
