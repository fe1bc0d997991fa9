==================================================
Clean run at 87d9288, tapped top tree, port margin
==================================================

Run 54 is ``make -j2 signoff PART_CORES=12 TOP_CORES=12`` from a clean clone of commit
``87d9288`` with an empty build folder, meant as the release run. It stopped at the top's global
routing. Runs 55 and 56 are scratch runs that answer what it left open: the tapped top tree of
run 51 taken through routing, and the partition's last output miss.

Run 54: clean run at commit 87d9288
===================================

The commit adds V1 keep-outs around the V1 cuts of the clock gates' pins (``gate_vias.tcl``),
where run 50's two V1.S.2 markers lay. Before the run, the router was started on run 50's global
route with the new keep-outs, at twelve threads. Its violations fell as in run 50 (18,863, 3,770,
3,126, 142, 2 and 0, against 18,859, 3,768, 3,138, 142, 2 and 0). A scan of that routing (an
openroad script over every router V1 cut, not a sign-off check) found no router cut closer than
23 nm corner to corner to a gate's V1 among 148,665, where run 50's routing had two, at the two
markers. The top's pin access on run 52's global route also completed with the keep-outs of its
293 ``ICGx5`` gates.

The partition reached its views in 1 h 33 min and reproduced run 50 stage by stage: setup -143.5
ps after the tree and +0.12 ps after its repair, -10.18 ps on the extracted routing, +3.14 ps after
14 threshold-voltage swaps, with the same violation counts in detailed routing. Its sign-off
(``--record``, 15 min) gives::

    PASS  drc          3 of 3 items passed, 725 s
    FAIL  slack        35 of 36 items passed, 179 s
            fail output_setup/func/SS: -0.003365 ns (at least 0), u_scheduler.queue_words[78]$_DFFE_PP_/QN to scan_out[6]; 1 of 330 endpoints miss, by 0.003365 ns in all
    SIGNOFF FAIL qdp_part (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

DRC is clean (V1.S.2 gone). The one miss is the output ``scan_out[6]``. Its arrival is the same
as in run 50 (473.5 ps at SS), but sign-off's port budget refers to the register clock pin nearest
the mean arrival, and that pin moved with the keep-outs' small routing changes (run 50: +0.35 ps).
The chain-end flop drives ten functional loads besides the port buffer, at a 255 ps slew. The
flow's ECO stage buffers such a port only when it misses in the flow's own constraints, where it
read +5.4 ps.

.. list-table:: Partition, runs 50 and 54, sign-off
   :header-rows: 1

   * - Figure
     - Run 50
     - Run 54
   * - setup to registers, SS (ps)
     - +3.1
     - +3.1
   * - output setup, SS (ps)
     - +0.35 (``scan_out[6]``)
     - -3.37 (``scan_out[6]``)
   * - hold, FF (ps)
     - +3.8
     - +3.8
   * - DRC
     - V1.S.2 2
     - clean
   * - IR, clock slew TT, port skew
     - 0.37%, 38.2 ps, 23.9 ps
     - 0.37%, 38.2 ps, 23.9 ps

The top's tree stage, on the views that now carry the partition's wires (203.1 ps of insertion at
SS), put the partition pins 299.4 ps after the port behind one lead stage, and the top registers
at 472.7 ps. Its repair left setup at -142.6 ps (u_link_rx0 scan inputs) and hold at -0.09 ps.
Global routing then stopped::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clkbuf_sram_u_egress_buffer_g_group_0_g_slice_0_u_sram_regfile_out
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_6_0_core_clk
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_3_7_0_core_clk
    Total          5355830       1401425           26.17%             7 /  6 / 194
    [ERROR GRT-0116] Global routing finished with congestion.

All 42 congested gcells lie between partition 3 and the first egress SRAM column (x 460 to 480
um, y 20 to 60 um), where runs 47 and 51 needed every one of the 30 extra iterations. ``make``
ended there after 2 h 57 min, so the top has no routing, sign-off, own checks or flat timing in
this run, and the hand-off views were not built. The run is not a release.

Run 55: the tapped top tree, routed
===================================

Run 55 took branch ``top-tree`` (run 51) with main merged in, on run 50's partition and views,
from the top's synthesis to GDS at four threads in a scratch clone (3 h 37 min on a shared
machine). Global routing gets up to 100 extra iterations. On run 51's trial 7 tree, that alone
ended with no overflow after 34 extra iterations (71 overflows after the stock 30). On run 55's own
placement the taps came within 9.9 ps of 524.4 ps at SS, with the partition groups at their pin
plus 214.7 ps. Global routing converged after 28 extra iterations with no trunk rule dropped (no
GRT-0273 in its log), and the router went from 14,478 violations to none in five iterations, then
to none again after the ECO stage's 318 hold buffers.

Sign-off ran ``--only timing,layout`` (16 min), then ``--only drc,lvs``, whose LVS passes and whose DRC had not
ended when this record was written. Against run 47 on
run 40's tree:

.. list-table:: Top, sign-off, runs 47 and 55
   :header-rows: 1

   * - Figure
     - Run 47
     - Run 55
   * - sampler port skew, SS
     - 81.2 ps on 459 of 1,133 registers
     - 71.7 ps on 33 of 1,132 registers
   * - clock slew, TT
     - 149.6 ps on 36 pins
     - 38.5 ps, passes
   * - output setup, SS
     - -48.5 ps on 9 endpoints
     - -116.5 ps on 7 (``u_part3/scan_out[0]`` to ``scan_out[24]``)
   * - hold, FF
     - -3.1 ps
     - +3.2 ps
   * - routing
     - passes
     - one M4 Corner_Spacing at (527.265, 62.820) um
   * - power, IR
     - pass, 9.0% on VSS
     - not run (yosys stops, below)
   * - parasitics
     - passes
     - 105 nets without parasitics

.. image:: pictures/qdp_top_tree_route.png
   :width: 100%

The routed top of run 55 (registers coloured by unit).

Two faults of the branch's scripts showed. The tap padding names its buffers and their nets
alike (``clkbuf_tap_0_gates_pad1``), and the netlist that sign-off writes then has a cell and a
signal of one name, which yosys refuses (``Cannot add cell ... because a signal with the same
name was already created``), so power and IR did not run. The 105 nets without parasitics are the
same padding nets. The port skew is now held by 33 registers of ``smp_header`` at 427.8 ps, 72 ps
before the mean, and the scan output miss is the chain end inside ``u_part3`` that the north
strip of run 53 was to move beside its port. The branch is not merged. The rows T1 to T7 of its
design review (on the branch) list the cases still open, among them the routed tap balance in flat
timing, which was not run.

Run 56: the port margin
=======================

The ECO stage now buffers an output port within 15 ps of its budget as well as one that misses
(``ECO_PORT_MARGIN``). Run 56 ran the stage on run 54's routed partition at four threads: it
buffered ``scan_out[6]`` (+5.4 ps in the flow's constraints), ``scan_out[3]`` (+12.5) and
``scan_out[1]`` (+13.1), each beside its chain-end flop, and laid every wire again (19,154 to 0 in
six iterations). Sign-off ``--only slack,electrical,clocks,routing,drc`` (electrical, clocks and routing pass)::

    FAIL  slack        35 of 36 items passed, 516 s
            fail setup/func/SS: -0.006106 ns (at least 0), u_ingress.opnd_out_data[156]$_DFF_P_/QN to u_deriv.lanes[0].subtractor.stage1_second[14]$_DFFE_PP_/D; 3 of 12039 endpoints miss, by 0.01138 ns in all
    FAIL  drc          3 of 4 items passed, 1211 s
            fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (57.14, 85.72) in qdp_part; stock blocks have none

The outputs pass, but the full reroute that follows any changed net moved register setup to -6.1
ps on three endpoints after the swaps, and left one V0.M1.AUX.3 marker. The change stays on branch
``port-margin``: what it needs is a reroute of the changed nets alone, or setup swaps with a margin
after the reroute, not yet tried.

What is open
============

- The partition misses sign-off by one output at -3.37 ps (run 54), and by -6.1 ps of register
  setup plus one DRC marker with the port margin (run 56).
- The top on main stops at global routing with the partition's corrected views. The tapped tree
  routes with the longer global routing, but fails sign-off on port skew, scan output setup, the
  padding names and one routing marker.
- No release run has passed, so no hand-off views were built from one.
