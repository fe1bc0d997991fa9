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
