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
from the top's synthesis to GDS at four threads, in a scratch clone. Global routing gets up to 100
extra iterations. On run 51's trial 7 tree, that alone ended with no overflow after 34 extra
iterations (71 overflows after the stock 30).

Run 56: the port margin
=======================

The ECO stage now buffers an output port within 15 ps of its budget as well as one that misses
(``ECO_PORT_MARGIN``). Run 56 ran the stage on run 54's routed partition, at four threads: it
buffered ``scan_out[6]`` (+5.4 ps in the flow's constraints), ``scan_out[3]`` (+12.5) and
``scan_out[1]`` (+13.1), each beside its chain-end flop, and laid every wire again.
