======================================================
Run 65: sampler credit loop mended, top routed again
======================================================

Run 65 built both levels with ``make views-part PART_CORES=12`` and then
``make -j2 signoff PART_CORES=3 TOP_CORES=12`` in an empty build folder, on a new machine. The
inputs of every stage equal those of commit ``463d585``. The partition started at 16:35 (UTC),
its views were written at 18:20, the top's GDS at 19:44, and sign-off, own checks and flat
timing ended at 20:19.

Changes before the run
======================

With each sampler credit returned 14 cycles after its beat, the port carried 0.89 rows a cycle
and a coarse message took 13.5 cycles on each sub-core, where the interface document promises
full rate. The credit loop in ``port_tx`` passed four registers: the credit input register, the
registered nonzero count, the egress SRAM read and the output register. Commit ``7b06c57`` reads
each row ahead of its credit and lets it wait on the SRAMs' read port, which holds its word until
the next read, so that a credit registered at the input sends the row in the same cycle. The
latency stays 18 cycles.

The bench's sampler had returned each credit the cycle after its beat. Commits ``e8cb74b`` and
``463d585`` return each credit a set number of cycles after its beat, measure the workload and
fine figures at 14 cycles, and hold the coarse workload to one port row a cycle at 1, 2, 8, 13
and 14 cycles. The sweep runs inside the workload run, because sign-off's design check takes at
most twelve bench runs (the first try, a thirteenth run, failed it in a CI dry run).

.. list-table:: Bench rate runs, credits returned 14 cycles after each beat
   :header-rows: 1

   * - Run
     - RTL before ``7b06c57``
     - RTL at ``7b06c57``
   * - workload, coarse on four sub-cores
     - 13.53 cycles a message, 0.888 rows a cycle
     - 12.00, 1.000
   * - fine on four sub-cores
     - 18.00 cycles a message
     - 16.00
   * - coarse sweep, 13 cycles
     - 12.79 cycles a message, 0.940 rows a cycle
     - 12.00, 1.000

Commit ``4f6f824`` gives the top's global routing the partition's capacity, 0.15 above M1
(``route_capacity.tcl``, now sourced by ``clock_trunk.tcl``), in place of the placement's 0.25.
Run 64's top global routing had not converged at the egress array's southwest corner, one track
over on 58 gcells. Commit ``bc7c8bc`` makes the floorplan check read the tree and routing hooks
from ``route.mk`` and drops the unused hook lines from both ``config.mk`` files.

Partition
=========

The partition repeated run 64. The router went 19,138, 3,801, 3,144, 130 and 0 violations in
25 minutes; the ECO stage put in 4 hold buffers, routed every wire again, and 3
threshold-voltage swaps took setup from -21.47 to +3.05 ps. Its sign-off (``--record``)::

    SIGNOFF PASS qdp_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +3.05 ps at SS, hold +2.58 ps at FF, insertion 218.4 / 161.3 / 129.4 ps (SS / TT / FF),
port skew 42.02 ps, clock slew 31.5 ps, IR drop 0.37%, DRC and router 0. Power at TT is 58.62 mW
(59.12 in run 64), from the new workload run's activity. Own checks: scan shift (8 chains, longest
709) and reset simulation pass, the rule report fails on 88 trunk shapes on 24 nets as in run 64.

Top
===

- placement repair: 189 hold buffers, setup -124.8 ps at ``u_part3/scan_en`` (flow constraints,
  ``scan_en`` free)
- tree: tap groups within 9.7 ps of 518.1 ps; setup -200.7 ps and hold -0.02 ps after repair
- global routing: converged after 3 extra passes, no overflow and no GRT-0273 (run 64: not
  converged after a second round of 60 passes)::

      [INFO GRT-0102] Start extra iteration 3/100
      Total          6016786       1372472           22.81%             0 /  0 /  0

- clock trunk guides: 150 segments of 34 nets moved back to M6-M7
- detailed routing: 15,695 to 0 violations in 20 minutes
- ECO, functional mode on the extracted wires: -97.8 ps on 266 endpoints (egress SRAM write data
  of group 3, ``smp_header`` outputs, the output gate enables); setup repair to -18.9 ps on the
  global routes' estimate; 1 slew buffer, 1 hold buffer; every wire routed again (0 violations);
  25 threshold-voltage swaps from -18.26 to -2.41 ps

Sign-off::

    SIGNOFF OPEN qdp_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    fail setup/func/SS: -0.002409 ns (at least 0), u_core_reset_sync.stable$_DFF_P_/QN to u_port_tx.u_gate_output.gate_clone79/ENA; 2 of 13524 endpoints miss, by 0.002992 ns in all
    fail port_buffers: 1296 ports meet logic with no buffer or pad between

.. list-table:: Top sign-off, run 65 against run 60
   :header-rows: 1

   * - Figure
     - Run 60 (``3118a44``)
     - Run 65 (``463d585``)
   * - setup at SS (ps)
     - -23.3 on 3 endpoints
     - -2.41 on 2 endpoints
   * - hold at FF (ps)
     - +3.7
     - +0.14
   * - max slew at SS (ps, limit 320)
     - 326.2
     - 317.9
   * - sampler port skew at SS (ps, limit 45.45)
     - 33.8
     - 23.1
   * - clock slew at TT (ps)
     - 38.6
     - 46.7
   * - IR drop (limit 2%)
     - 1.67%
     - 1.67% on VDD, 1.60% on VSS
   * - DRC, LVS, router
     - clean
     - clean
   * - SLVT share
     - 2.4%
     - 3.3%

The setup miss is the path of run 60: the synchronized core reset leaves ``u_core_reset_sync`` in
the southwest, crosses about 480 um of repeaters and the enable logic to the output gate clones in
the east column, and its clock arrives 87 ps after the gates'::

    519.5 ^ u_core_reset_sync.stable$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    1191.9 v wire19376/Y (BUFx16f_ASAP7_75t_SL)
    1276.8 v u_port_tx.u_gate_output.gate_clone79/ENA (ICGx5_ASAP7_75t_L)
    1274.4   data required time

Every cell of the path is SLVT, so the swaps had nothing left. Its cause is the distance between
the one reset synchronizer and the east column. Mending it needs a reset copy near the port
transmitter, which is an RTL change with its own reset timing, not made here.

Own checks and flat timing
==========================

::

    SCAN SHIFT PASS qdp_top: 40 chains, longest 743
    RESET X PASS qdp_top: 12 control outputs known after reset
    FAIL (c) trunk shapes off M6-M7 away from pins: 168 on 38 nets
    FAIL func ss setup slack -2.4 ps (at least 0)
    PASS func ff hold slack 0.1 ps (at least 0)
    PASS ss core_clk insertion delay 539.6 ps (at most 600)
    PASS ss core_clk skew 65.0 ps (at most 100)
    PASS ff core_clk skew 66.0 ps (at most 100)

Flat hold at FF passes (run 60: -4.0 ps on partition link data into the top's receivers), and
the top's rule report has 168 trunk shapes off their layers (run 60: 236). ``make signoff`` ended
with the exit status of each step: ``signoff-part`` 0, ``signoff-top`` 0 (open), ``own-checks`` 2
(the two rule reports), ``flat-timing`` 2 (the setup item). The pending rows were then narrowed
to ``qdp_top:slack:setup/func/SS`` and ``qdp_top:electrical:port_buffers``.

Picture: ``pictures/qdp_top_run65.png``, from the top's ``6_final.odb`` of this run. Paths
through the SRAMs use their typical-only views, the top is timed on the partition's views, and
power and IR rest on the SRAMs' stated power, so those figures are estimates.
