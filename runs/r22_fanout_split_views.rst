==========================================================
Split select register, views with parasitics, flat modes
==========================================================

Runs 49, 50 and 52 take up the partition's last setup path, the constraints of flat timing and the
top's supply rails under the partitions. They ran in scratch clones with the thread counts given,
on a machine shared with other runs (load average 15 to 28 on 15 cores), so their times are long.
None is a clean ``make signoff``.

Run 49: flat timing with sign-off's constraints (runs 47 and 48)
================================================================

Flat timing read the flow's SDC, whose port budgets are not sign-off's, and timed the functional
mode only. It now reads the constraints that the top's sign-off writes for each mode and corner
(``effective.sdc``, with the port budgets referenced to register clock pins and the case
analysis), times the shift mode too, and fails on negative slack. A functional mode with
``scan_en`` free stops the check (negative test ``flat_unheld``).

The shift mode first gave ``skew inf``: with ``scan_en`` held at 1, OpenSTA passes no edge through
a clock gate, and the registers behind the gates had no arrival. The kit's sequential Liberty is
now read with the condition of the gates' clock arc taken out, and the target stops if a library
has no such condition. On the netlists and merged SPEF of runs 47 and 48:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup (ps)
     - hold (ps)
     - core_clk skew (ps)
     - worst path
   * - func, SS
     - -180.0
     - -12.0
     - 188.9
     - ``u_part3/u_link.link_data[27]`` to ``scan_out[25]``; hold at ``sc3_opnd_data[24]``
   * - func, FF
     - +4.1
     - -31.4
     - 137.2
     -
   * - shift, SS
     - +5,070.7
     - -12.0
     - 188.9
     -
   * - shift, FF
     - +5,393.0
     - +4.6
     - 137.2
     -

The functional setup miss is the chain end of ``u_part3``: its last flop sits at a leaf 246 ps
inside the partition's clock pin, against the partition's mean of 139 ps, and its output runs
through four repeaters to the top port. The hold miss is a channel input whose budget is
referenced to a top register clocked 145 ps before the partition register that takes it. Both
follow from the top's boundary and tree (the north strip and the top tree of this issue), not
from the check.

Run 50: partition with the split select register (8 threads)
============================================================

Synthesis to the clock tree ran at commit ``596e917``, global routing with the scripts of
``7fecae8``, and the ECO stage, final report and views at ``79deae1``.

The scheduler's ``beat_has_groups`` drove the lane muxes of all four subtractors through a
62-load buffer tree whose far wire cost 102 ps at SS (run 48)::

    62   57.5974    0.0418    0.0570    0.3874 v place8980/Y (BUFx12f_ASAP7_75t_SL)
     2    3.5844    0.0221    0.1024    0.4898 v _47387_/Y (AND2x4_ASAP7_75t_SL)

Within 30 ps of that path (slack under +15.6 ps in run 48) lay 215 endpoints, from
``beat_has_groups`` (116), ``u_scheduler.queue_pending`` (75, logic depth, no shared buffer
tree), ``u_ingress.opnd_out_data`` (21, eight loads each), ``u_link.link_data`` and two queue
entry fields (one each). Only the first had a fanout tree in its path. Commits ``1e14b8a`` and
``596e917`` give it twelve copies, one for each lane's mux and one for each subtractor's selects,
kept apart by the keep attribute; synthesis first merged the original into a copy, so the
original loads in a kept block of its own. Assertions hold each copy equal to the original, and
the bench with assertions passes its twelve runs. The partition outline is kept at its RTL-freeze
size (``FROZEN_CORE`` in ``flow/floorplan.py``). The run also has the V1 keep-outs of
``gate_vias.tcl`` (1,372 around the cuts of 196 clock gates) and, for its views, the SPEF read
back (below).

.. list-table::
   :header-rows: 1

   * - stage
     - run 39
     - run 50
   * - placement, endpoints failing before repair
     - 210 (-39.3 ps)
     - 31 (-18.7 ps)
   * - placement, after repair
     - +0.77 ps
     - +2.08 ps
   * - clock tree, after repair
     - +0.03 ps, hold +8.9 ps
     - +0.12 ps, hold +5.4 ps
   * - global routing (0 overflow), after repair
     - -11.6 ps
     - -0.46 ps on 2 endpoints
   * - detailed routing
     - 20,600 to 0 in eight passes
     - 18,859 to 0 in six passes
   * - extracted, before the ECO stage
     - -27.49 ps, TNS -1,613 ps
     - -10.18 ps, TNS -100.8 ps, hold +5.95 ps

The ECO stage changed no net (hold +5.95 ps), so its router was not started again: on the
unchanged routing it had found 28 violations in its first pass and stopped in the second on a pin
without an access point (``DRT-1231``), and ``eco_route.tcl`` now leaves the routing as it stands
when no net changed (commit ``79deae1``). Once a net has changed, the partition now lays every
wire again as the top does (``ECO_REROUTE_ALL``, commit ``aa3c11f``); a check session of the
stage on run 50's routing with that setting left the routing as it stood. Fourteen threshold-voltage swaps then took setup from
-10.18 ps to +3.14 ps on the flow's extraction.

The sign-off run (seven threads, without ``--record``) gave::

    PASS  slack ... setup/func/SS 0.003138 ns, u_scheduler.g_has_groups[9].copy to
          u_deriv.lanes[1].subtractor.stage1_second[19]
          output_setup/func/SS 0.000353 ns, u_scheduler.queue_words[78] to scan_out[6]
          hold/func/FF 0.003782 ns, opnd_data[0] to u_ingress.opnd_skid_data[0]
    PASS  clocks ... port skew 23.9 ps at SS, clock slew 38.2 ps at TT
    PASS  ir ... drop/VDD 0.36929 %, drop/VSS 0.36029 %
    FAIL  drc ... rule/V1.S.2: 2 ... at (12.05, 67.87) in qdp_part, (11.99, 78.67) in qdp_part
    FAIL  record ... setup_slack_ns: 0.000353, recorded as -0.023914
    SIGNOFF FAIL qdp_part (not signed off): 26 passed; failed: drc, slack, record

Slack failed only on its pending row, which nothing under it failed any more; the row is gone.
The record check compares with ``runs/signoff.csv``, which only a run with ``--record`` writes.
Both V1.S.2 markers lie between a router cut (``VIA12``) and a V1 of the ``CLK`` pin of an
ICGx8DC clone (12.024 to 12.042 against 12.052 to 12.070 um in x, 18 nm apart in y, and likewise
at 78.67 um). The keep-outs of ``gate_vias.tcl`` are made from the gates' obstructions, which do
not hold the pins' cuts, so the marker class stays open; keep-outs from every V1 of the gate's
layout, or a gate master with fewer pin cuts (the top's ICGx5 clones showed none in the windows drawn in run 47), are
the candidates. The rule report of run 50: reserved tracks not applicable, padding passes, trunk
shapes off M5-M6 104 on 28 nets. Scan shift passes through the 8 chains (5,671 flops, the
longest 709) and the four-state reset simulation knows the 6 control outputs after reset. Figures: SLVT 14.1% of cells, 52% utilization in the flow's
measure (6,883 um2), 36,517 cells after synthesis.

Partition views
===============

``write_views.tcl`` extracted the routed wires but never read them back, and OpenSTA takes
parasitics only from a SPEF, so 42,005 drivers had none. Run 48's views gave a mean register
insertion of 138.8 ps at SS and 250 ps from the clock to ``scan_out[0]``, against 194.6 ps and
360 ps with the routed wires. The top's tree and its sign-off rested on the lower figures; timed
on the partition's models with wires, the top of run 47 misses setup by 187.8 ps on 26 scan
outputs and hold by 23.4 ps on 880 channel inputs. The views now write and read the SPEF of their
extraction (commit ``1b0e112``); every top figure of runs 40 to 47 rests on the old views. Run
50's views give a mean register insertion of 203.1 ps at SS, 155.1 ps at TT and 127.7 ps at FF.

Run 52: the top's rails under the partitions (7 threads)
========================================================

On run 47's floorplan and partition views, from the power grid on, with the ECO stage left out
(row fill only, to see the grid and rails under a routed top):

- ``pdn_top_ends.tcl`` extended 1,878 M7 strap ends past their V7 arrays;
- the last row under each partition, whose VSS rail no strap reaches, carries placement
  blockages around its tap cells (22 of them). The first try blocked the tap cells too, and
  detailed placement's check stopped on them (``DPL-0033``);
- global routing: 0 overflow.
- detailed routing: 14,797 violations to 0 in seven passes, then row fill, final report and GDS.

Its timing rests on run 47's partition views, which carry no wire parasitics, and is not read
here.

Sign-off of its grid, power, routing, IR and LVS (``--only``, four and five threads)::

    PASS  grid         7 of 7 items passed
    PASS  power        4 of 4 items passed ... power_mw=176.44
    PASS  routing      6 of 6 items passed
    FAIL  ir           2 of 3 items passed
          drop/VDD 1.6636 % (at most 2), 11.6 mV at u_egress_buffer.g_group[2].g_slice[1].u_sram.regfile
          drop/VSS 1.5976 % (at most 2), 11.2 mV at u_egress_buffer.g_group[3].g_slice[1].u_sram.regfile
          fail pending/*: nothing fails under the pending row qdp_top:ir: remove the row
    PASS  lvs          7 of 7 items passed

VSS dropped 9.0% in run 47, at the rail of the blocked row; both supplies are now within 2%, the
worst drop at the egress SRAMs. DRC ran on 198 of the die's 990 windows (62 min at five threads)
and failed only on its pending row: the 470 V7.M7.EN.1 markers of run 47 at the M7 strap ends are
gone with ``pdn_top_ends.tcl``, and the V1.S.2 marker of run 47 inside ``u_part0`` is not in the
windows drawn. Both pending rows are gone.
