=======================================================
Run 64: ECO slew and functional setup repair, clean run
=======================================================

Run 64 is ``make -j2 signoff`` from a clean clone with an empty build folder, to test the ECO
changes below against run 60's top misses. The partition ran at commit ``0ffdc9f``; the top's
first placement failed (section The partition arcs taken early), and the top ran again from
synthesis at commit ``3f4e255``, which changes only the top's flow constraints. Run 63 and the
scratch trial before it (below) were lost when their machine was replaced.

Changes before the run
======================

Run 60's top missed setup by 23.3 ps at SS on 3 endpoints and max slew on the same two pins: the
synchronized core reset reaches the enables of the port transmitter's output clock gate
``u_port_tx.u_gate_output.gate`` and its clone at x 209 to 218 um, y 14 um, from a driver at
x 403 um, 190 um of wire (127 um on M4, 68 um on M2). The extracted slew at that net was 327.9 ps
already after detailed routing. Probes of the ECO stage on run 60's databases found three faults:

- ``repair_design`` in the ECO stage ran without a wire estimate and so judged pin loads alone.
  With the global routes' estimate it still split the net with a ``BUFx2`` beside its driver,
  which the estimate read at 318.6 ps against the 256 ps that the flow's 20% slew margin asks
  for. A probe with an SDC limit of 256 ps gave 275.8 ps; ``-max_wire_length 175`` gave
  252.7 ps for 47 buffers on 36 long wires, and 120 um gave 1,198 long wires (neither adopted).
- The stage timed setup in the flow's constraints, in which ``scan_en`` is free and its paths read
  about -140 ps at the core period, so its threshold-voltage swaps went to those paths. In the
  functional mode of sign-off the ECO's input read -35.9 ps on 22 endpoints (egress SRAM read
  address and write data of group 3, the output gate enables, ``u_part3/rst_n``).
- The reset synchronizer's registers hang on the tap of region 0 behind 19 stages, so their clock
  arrives at 536 ps against 429 ps at the output gate's clock pin: the enable has about 107 ps
  less than a period.

Commit ``7af3e25`` runs ``estimate_parasitics -global_routing`` before ``repair_design
-slew_margin`` (the flow's 20) and reads the extracted SPEF back, one corner at a time, before hold
repair; the top's threshold-voltage swaps read the functional constraints with ``scan_en`` held.
Commit ``0ffdc9f`` sizes up, for up to six rounds, each buffer or inverter whose loads the estimate
still puts within the margin of their limit, and repairs setup at the top with ``scan_en`` and
``test_mode`` held at 0 (``ECO_SETUP_HELD_PORTS``), without buffer removal, which had stopped the
incremental global router (GRT-0013), before a second hold repair with them free. On run 60's
global routes the functional setup repair took the 22 endpoints to one at -2.75 ps (estimate).
The scratch trial that routed this ECO on run 60's top was lost with its machine before its
sign-off.

Run 63, a clean run of ``7af3e25``, was lost with its machine in the partition's ECO stage.

The partition arcs taken early
==============================

``7af3e25`` also derated the partition's arcs 12% early in the top's flow constraints, because the
views carry one arc an output from the late path at every corner (``link_data[237]`` of run 60:
184.0 ps late, 176.7 ps early at FF), and flat timing read -4.0 ps of hold at FF where the top's
sign-off read +3.7 ps. In run 64 the top's placement repair then inserted 342 hold buffers, and
the detailed placer stopped::

    [INFO DPL-0035]  hold19777
    [INFO DPL-0035]  hold19778
    [INFO DPL-0035]  hold19776
    [INFO DPL-0035]  hold19775
    [ERROR DPL-0036] Detailed placement failed.

A probe of the same repair on the failed run's placed database lists each new buffer: 332 lie on
link data under the partitions (y 30 to 45 um), and the four that failed lie on
``u_partN/desc_ready`` at y 174.86 um, beside their output ports on the north edge, where no row
stands between the partitions and the die's edge. Those channel outputs run from the partition
pin straight to their port (the open ``port_buffers`` item), and with the derate their output
hold budget failed. Commit ``3f4e255`` takes the derate out again, and the flat hold miss stays
open.

Partition
=========

The partition ran at twelve threads, beside the top's synthesis, from 04:51 (UTC). Against run 60
it differs by the trunk guides of ``bee9ae2`` and the ECO changes above:

- tree: setup +10.31 ps and hold +5.40 ps after repair (run 60: the same)
- global routing: 35 trunk segments of 5 nets moved back to M5-M6 (the probe of run 61: the same)
- detailed routing: 14,440, 3,538, 2,950, 124 and 0 violations (53 min)
- ECO: slew repair on the global routes' estimate and the sizing rounds found nothing to change;
  4 hold buffers; every signal wire routed again (52 min); 3 threshold-voltage swaps took setup
  in the flow's constraints from -23.20 to +3.05 ps (run 60: 2 swaps, +5.17 ps)
- views 2 h 54 min into the run, mean register insertion 203.7 ps at SS (run 60: 203.4 ps)

Its sign-off ran at three threads beside the top (``--record``)::

    SIGNOFF PASS qdp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: Partition, run 64, sign-off figures (run 60 in brackets)
   :header-rows: 1

   * - Figure
     - Value
   * - setup, SS / TT (ps)
     - +3.05 / +74.18 (+5.17 / +74.48)
   * - hold, SS / TT / FF (ps)
     - +27.44 / +11.57 / +2.58 (+26.88 / +13.01 / +4.15)
   * - clock insertion at SS / TT / FF (ps)
     - 218.4 / 161.3 / 129.4 (218.1 / 161.1 / 129.3)
   * - clock skew, port skew (ps)
     - 52.14, 42.02 (51.65, 41.46; limit 45.45)
   * - clock slew at TT (ps)
     - 31.5 (32.3; limit 60)
   * - IR drop
     - 0.37% (2.59 mV)
   * - power at TT (mW)
     - 59.12
   * - DRC, LVS, router
     - 0 violations; LVS passes; router 0

Paths through the staging SRAMs use their typical-only views, and power and IR rest on the SRAMs'
stated power, so those figures are estimates. The own checks of the partition, run by hand on its
``6_final.odb`` (``make rules-part figures-part scan-shift-part reset-x-part``)::

    PASS (b) row neighbours closer than their padding: 0
    PASS (c) clock nets above the leaf buffers: 103
    FAIL (c) trunk shapes off M5-M6 away from pins: 88 on 24 nets
    PASS SLVT share 14.0% (at most 35%)
    SCAN SHIFT PASS qdp_part: 8 chains, longest 709
    RESET X PASS qdp_part: 6 control outputs known after reset

The trunk guides of ``bee9ae2`` took the rule report from 107 shapes on 21 nets (run 60) to 88 on
24, as the scratch routing of run 61 had shown (86 on 23); the rest are the detailed router's own
runs from buffer pins.

Top
===

The make was restarted once the partition's views were written (07:46), with the partition's
sign-off at three threads and the top at twelve, so that the two fit the fifteen cores; the
stamps kept every finished stage. The top ran again from synthesis at ``3f4e255`` (08:11), and the partition's sign-off started
again with it:

- placement repair: 187 hold buffers, setup -128.9 ps at ``u_part3/scan_en`` in the flow's
  constraints (``scan_en`` free)
- tree: tap groups within 8.8 ps of a target of 516.1 ps (run 60: 11.7 ps of 529.3 ps); setup
  -210.7 ps and hold +0.02 ps after repair, in the flow's constraints
- global routing: did not converge. The router disabled the trunk's non-default rule on
  ``clkbuf_trunk_4_out`` (GRT-0273) and ran its extra passes again; 58 cells were still congested
  after 60 passes of that second round, all at x 457 to 484 um and y 4 to 48 um, the southwest
  corner of the egress array. The congested nets are egress SRAM read and write data, link
  receiver data and the repeaters between them, for example::

      violation type: Horizontal congestion
          srcs: net:_01045_ net:_01080_ net:_04522_ net:net19782
                net:u_egress_buffer.g_group\[3\].g_slice\[2\].u_sram.write_data\[50\]
                net:u_link_rx3.link_data\[238\] ...
          comment: capacity:24 usage:25 overflow:1
          bbox = (458.8500, 44.4600) - (459.4200, 45.0300) on Layer -

The run was stopped there, 2 h 14 min after the top's second start, since detailed routing,
the ECO and sign-off could not end within the time left. Run 60 cleared the same corner after 18
extra passes; this top differs from it by the partition's views (its routing changed with the
trunk guides), and so by its placement and repair. The corner was the limit of the north strip's
seven tries (run 53) too: the top's global routing is marginal there, and the ECO changes of this
record are untried on a routed top.

Picture: ``pictures/qdp_top_run64_cts.png``, made by ``scripts/layout_picture.py`` from the top's
``4_cts.odb`` of this run. The congested cells lie at the foot of the egress array's west column,
where the south band of top logic (link receivers, issue order, egress writes) meets the SRAMs.

Own checks and flat timing
==========================

The top's sign-off, its own checks and flat timing were not reached. The partition's own checks
are under Partition. A clean-clone dry run of ``.ci/run`` at ``3f4e255`` (``CORES=3``, empty HOME,
beside the top's global routing at twelve threads) passed in 23 min 49 s.
