======================
Partition placement
======================

The partition was placed at full size on its designed floorplan: 103.68 x 124.20 um (1:1.20),
four SRAMs in a row along the south edge in R0/MY pairs, descriptor and operand pins on the north
edge and link, scan and configuration pins on the south edge.

Run 2: the first RTL
====================

Detailed placement reached WNS -77.8 ps and TNS -17,798 ps over 534 endpoints. The worst
paths started at the derivative queue's pending bits and ran through the whole bank arbitration
to the subtractor stall, which fans out to every subtractor stage and clock gate::

   Startpoint: u_scheduler.queue_pending[0]$_SDFF_PN0_
   Endpoint: u_deriv.tag_gates[2].gate.gate                -77.8   slack (VIOLATED)
   Endpoint: u_scheduler.beat_pointer[2]$_SDFFE_PP0P_       -76.6   slack (VIOLATED)
   Endpoint: u_deriv.stage_valid[1]$_SDFFE_PN0N_            -76.2   slack (VIOLATED)

The stall must count the queue entries freed in the same cycle, because a registered full flag
drops coarse from 12 to 14 cycles a message. So we kept the rule and shortened its logic: each
entry's "freed this cycle" is built from registered terms beside the lane grants, row matches
and issue-mux selects are held in flops, fp32_sub stage 1 aligns both operands at once,
layer_convert decodes the exponent instead of shifting, and the crossbar takes the late lane
grant last.

Run 3: after the RTL changes
============================

========================  ==========  ==========
Figure                    Run 2       Run 3
========================  ==========  ==========
WNS after detailed place  -77.8 ps    -25.1 ps
TNS after detailed place  -17,798 ps  -665 ps
WNS after repair          not run     -2.2 ps
TNS after repair          not run     -8.5 ps
Cells placed              not kept    33,878
Utilization               not kept    49%
========================  ==========  ==========

A timing repair now follows detailed placement. It resized 22 cells and inserted 250 hold
buffers on the SRAM write data, whose hold is long in the ideal-clock view::

        0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -25.065 |    -3120.2 |     -665.3 |     94
    final |       0 |      22 |        0 |      0 |     1 |    +0.0% |    0.242 |    -3080.0 |        0.0 |      0
   [INFO RSZ-0032] Inserted 250 hold buffers.

The remaining worst path runs from the beat register's group flag through the issue mux into
fp32_sub stage 1 (19 to 22 levels). Rates and the 10-cycle partition latency are unchanged, and
11.9% of the placed cells are SLVT. Clock tree and routing have not been run, so the margin for
them is not known yet.
