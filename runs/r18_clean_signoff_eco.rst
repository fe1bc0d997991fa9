==============================================================
``make signoff`` from a clean checkout with the ECO stage
==============================================================

Runs 33 to 40: ``make -j2 signoff PART_CORES=12 TOP_CORES=12`` in fresh clones with empty build
folders, after the flow changes of run 30 (the clock trees of both levels, the partition's input
hold margin of 40 ps, the top's M7 straps), the partition's own GDS with the renamed via cells,
and from commit ``14b834f`` the threshold-voltage ECO stage (record :doc:`r17_vt_eco`). Three of
these runs were lost when the machine they ran on was shut down; what they showed before that is
kept here, from the figures noted while they ran, since their logs and databases went with the
machine.

Runs 33 and 34: commit ``a401125``
==================================

The partition reached GDS in about two hours at twelve threads. Its figures, stage by stage:

- clock tree: setup +0.03 ps and hold +8.9 ps after the tree's repair, on placement parasitics;
- global routing: setup -11.6 ps on global-route parasitics;
- detailed routing: 1 h 02 min; violations 3,352, 94, 13, 9, 9 and 0 over six iterations;
- final report: setup -27.49 ps, TNS -1,613 ps;
- ``6_final.gds`` held the 14 renamed via cells ``qdp_part_VIA_*``.

Against run 31 (-18.82 ps, TNS -70.8 ps) the worst setup path lost 8.7 ps and the total grew
twenty-fold. Its paths were not read before the machine went; one cause to look for is the
40 ps hold margin at the partition's inputs, which the repair meets with delay cells. The router converged
faster (3,352 violations after the first iteration against 20,728 in run 31).

The machine was shut down while the partition's sign-off and views ran and before the top's
flow (run 34) had reached its GDS, so neither the partition's verdict nor any top figure exists.

Run 36: the ECO stage on run 33
===============================

The stage of ``14b834f`` was started on a copy of run 33's routed partition to see whether the
swaps alone close -27.5 ps. It was lost with the machine before it reported.

Runs 37 and 38: commit ``fe697df``
==================================

The full ``make signoff`` was started again on the next machine; that machine was shut down about
an hour later, and its log was lost with it. No figure exists.

Runs 39 and 40: commit ``fe697df``
==================================

``make -j2 signoff PART_CORES=12 TOP_CORES=12`` in a fresh clone of ``fe697df`` with an empty
build folder, started at 15:19. With ``-j2`` the partition's sign-off (twelve threads) ran beside
the top's flow (twelve threads), 24 threads on 15 cores; each tool's thread count is pinned, so
the results do not depend on it, only the times.

Run 39: partition
-----------------

Synthesis to GDS took 1 h 45 min. The stages came out as in run 33: setup -11.6 ps after global
routing, detailed routing in 48 min with violations 20,600, 4,252, 3,352, 94, 13, 9, 9 and 0.
The ECO stage then swapped 314 cells::

    eco_vt: before the change, on the extracted wires
    worst slack max -27.49
    tns max -1613.15
    [INFO RSZ-0051] Resized 314 instances: 0 up, 0 up match, 0 down, 314 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    eco_vt: after the swaps
    worst slack max -27.49
    tns max -68.58

The worst path is the output path to ``scan_out[0]``: the chain's last flop
``u_link.link_data[0]`` (``SDFHx1``) drives its functional load and the port buffer, 18.6 fF
with a 242 ps slew. Scan flops are on the flow's dont-use list (``SDF*``), so neither a swap nor
a sizing reaches them.

The sign-off run gave SIGNOFF FAIL::

    SIGNOFF FAIL qdp_part (not signed off): 21 passed; failed: routing, drc, lvs, parasitics, clocks; open: slack
    routing opens 753 of 41754 signal nets open: scan_out_1 (scan_out_buffer_1/Y on M1 at 56.197 2.736 um does not reach port scan_out[1]), ...
    parasitics SS 753 of 41746 loaded nets have no or partial parasitics (unrouted or open?)
    clocks pending/* nothing fails under the pending row qdp_part:clocks: remove the row
    drc pending/* nothing fails under the pending row qdp_part:drc: remove the row

The clocks now pass (slew 31.6 ps at TT against 60, port skew 42.7 ps at SS against 45.45), with
the SRAM clock buffers of commit ``1f1f453``, and the deck's 36 windows of this draw held no
V1.S.2 marker; both pending rows had to go. The opens are the ECO stage's: counted in the
databases, every signal net has wires in ``5_3_fillcell.odb`` and 753 have none in
``5_4_eco.odb``, all on the 314 swapped cells. The same swap made by ``dbInst swapMaster`` in a
plain session keeps the wires, so it is the resizer's session (with the global router's
incremental mode) that drops them. Run 35 had not been judged by sign-off, and its check
compared cells and connections, not wires. The timing of this run rests on those missing
wires and is not kept.

Run 41: the mended ECO stage on run 39
--------------------------------------

Commit ``680a53f`` splits the stage in two sessions: ``eco_vt.tcl`` chooses the swaps and writes
their list, ``eco_apply.tcl`` makes them on ``5_3_fillcell.odb`` by the database alone and stops
if any signal net's wires (length and entry count) differ. On a copy of run 39, at three
threads::

    eco_vt: 314 cells swapped to a faster twin of the same footprint
    eco_apply: 314 cells swapped, the wires of 41746 signal nets unchanged
    worst slack max -27.49
    tns max -68.58

Both guards stop on a bad input: a list with a swap to another footprint (``place7668`` from
``BUFx2_ASAP7_75t_L`` to ``BUFx3_ASAP7_75t_SL``) and a copy of the script that destroys one
wire after its first swap::

    eco_apply: 1 problems:
      place7668: BUFx2_ASAP7_75t_L to BUFx3_ASAP7_75t_SL, another footprint
    eco_apply: 1 problems:
      _19139_: wire 377 175 became none

The final report and GDS were made from that database as ``make final-part`` does, and
``signoff run --only routing,lvs,parasitics,slack,clocks,electrical,drc`` judged them (its own
output folder, three threads)::

    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    OPEN  slack        34 of 36 items passed
        fail output_setup/func/SS: -0.023931 ns (at least 0), u_link.link_data[0]$_SDFF_PN0_/QN to scan_out[0]; 2 of 330 endpoints miss, by 0.02909 ns in all
        fail setup/func/SS: -0.014576 ns (at least 0), u_scheduler.beat_has_groups$_SDFFE_PN0P_/QN to u_deriv.lanes[0].subtractor.stage1_second[2]$_DFFE_PP_/D; 9 of 12015 endpoints miss, by 0.03238 ns in all
    PASS  routing      6 of 6 items passed

Run 40: top
-----------

From the partition's views the top took 2 h (placement 17:29, tree 17:34, global routing with
repair 38 min, detailed routing 30 min with violations 14,465, 2,331, 1,044, 13, 8, 7, 7 and 0,
GDS at 19:03). Its ECO stage took setup from -14.45 ps (TNS -62.9 ps) to +1.49 ps in 20 swaps,
and hold in the flow's view stayed at -14.47 ps. The sign-off run gave SIGNOFF FAIL in 49
minutes; the top's verdict came 4 h 33 min after the start::

    SIGNOFF FAIL qdp_top (not signed off): 20 passed; failed: routing, ir, lvs, parasitics; open: drc, slack, clocks, electrical, levels
    routing opens 53 of 34306 signal nets open: _04681_ (_33039_/B on M1 at 300.267 37.107 um does not reach _31290_/A), ...
    ir drop/VSS 8.771 % (at most 2), 61.4 mV at wire18559 (408.996, 44.82)
    drc rule/V7.M7.EN.1 480 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (458.13, 43.86) ...
    drc rule/V1.S.2 1 of 'Min. corner-to-corner spacing between two V1 instances ...' at (16.37, 60.11)
    levels qdp_part build/signoff/qdp_part/report.json says FAIL

The 53 opens are the ECO stage's, as in run 39. The grid change of commit ``972b470`` removed the
M7.S.2 markers of run 32, but V7.M7.EN.1 grew from 229 to 480 at the same edge, and the VSS drop
beside it, which passed in run 32, is now 8.8%: the shortened M7 straps end with V7 cuts that lack
their M7 end enclosure and leave that strip fed from further away. That reading rests on the
marker and drop locations; the grid has not been changed since.

The own checks ran beside the top's sign-off: scan shift PASS at both levels (8 chains, longest
708; 40 chains, longest 742), reset PASS (6 and 12 control outputs known), figures PASS (SLVT
14.4% and 2.4%, aspect 1.199 and 3.104, channels 10.368 um), rules FAIL at both levels (trunk
shapes off their layers: 119 on 25 nets, 621 on 31 nets; reserved M7 tracks and padding pass),
flat timing FAIL (parasitics partial on the ECO's opens; core_clk insertion 585.5 ps, skew
188.9 ps at SS), and the negative tests of scan shift, reset and the other own checks all
failed on their bad inputs as they must. ``make signoff`` ended at 20:00, 4 h 41 min after the
start, with the status of each step::

    make signoff: exit status of each step
      signoff-part: 1
      signoff-top: 1
      own-checks: 2

Run 42: the mended ECO stage on run 40
--------------------------------------

Run 40's detailed routing went through row fill, extraction and the stage of ``680a53f`` at three
threads, on run 41's partition views (the Liberty and abstract views came out identical to run
39's, only the GDS differs), then the final report and GDS::

    eco_vt: 20 cells swapped to a faster twin of the same footprint
    eco_apply: 20 cells swapped, the wires of 34284 signal nets unchanged

``signoff run --only routing,lvs,parasitics,slack,clocks,electrical,drc`` (own output folder,
three threads)::

    PASS  parasitics   3 of 3 items passed
    OPEN  electrical   6 of 13 items passed
        fail slew/func/SS: 99 pins over; worst u_link_rx1.data_stage1[247]$_DFF_P_/SE 0.4977 ns (at most 0.32)
        fail port_buffers: 1296 ports meet logic with no buffer or pad between
    OPEN  slack        29 of 36 items passed
        fail output_setup/func/SS: -0.014017 ns (at least 0), u_port_tx.smp_data[75]$_SDFF_PN0_/QN to scan_out[38]; 6 of 1202 endpoints miss
        fail hold/func/FF: -0.014466 ns (at least 0), u_link_rx2.issue_stage1$_SDFF_PN0_/QN to u_link_rx2.issue$_SDFF_PN0_/SI; 190 of 13304 endpoints miss
    PASS  lvs          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    OPEN  clocks       11 of 16 items passed
        fail port_skew/func/SS/core_clk: 0.080439 ns (at most 0.04545), u_port_tx.smp_data[956]$_SDFF_PN0_/CLK at 0.5279, mean 0.4474; 445 of 1133 port registers over
        fail slew/func/TT: 149.61 ps (at most 60), u_port_tx.message_header[60]$_DFF_P_/CLK; 36 of 5229 pins over

Its DRC item, on the deck's windows at three threads, had not finished when this record was
written, so the top's DRC figures are run 40's. Register setup passes at every corner. ``make flat-timing`` on runs 41 and 42 annotates every
crossing net (0 drivers with partial parasitics); at SS setup -157.8 ps on a scan input path and
hold -6.1 ps, core_clk insertion 585.6 ps and skew 188.9 ps; at FF insertion 380.1 ps, skew
137.2 ps, hold -14.5 ps.

Decision
========

The mended ECO stage stays in ``make`` at both levels. What runs 39 to 42 leave open is in the
pending list: the scan-chain end flops that drive far ports, hold after routing at the top, the
top's clock spread at the sampler port, the M7 strap ends at the partitions' south edge (DRC and
IR drop), the trunk layers, and the scan-enable slew of the link receivers. The next full run is
one ``make signoff`` of the mended flow.
