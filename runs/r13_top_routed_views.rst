=====================================
Top on the routed partition's views
=====================================

Run 27: placement on views from a global route
==============================================

Commit ``621926c``, six threads, in the main build. While run 25's partition was still being
routed, views were written from its global-route database (placement parasitics, one corner a
session: mean register insertion 234.5 ps at SS), and the top was placed on them. Placement
with repair took 27 minutes and left setup at -98.7 ps (TNS -643 ps).

The views of the routed partition then differed from these in the abstract's obstruction
outline (x to 105.683 um instead of 105.624 um), so ``make`` placed the top again from its
synthesized netlist (run 29), as it should. Run 27's placement served only the trial below.

Run 28: global routing detours around a partition
=================================================

Commit ``621926c``, six threads, in a scratch worktree on run 27's placement and views. The tree
stage gave the partition pins 333.3 ps after one lead stage and the top registers 563.3 ps; its
repair left setup at -147.2 ps (at ``u_part3/scan_en``, a shift-mode path that the flow's
constraints leave free) and hold at -33.5 ps (3,700 hold buffers). Global routing ended without
overflow after 24 extra iterations, but the repair after it stopped::

    [INFO DPL-0034] Detailed placement failed on the following 2 instances:
    [INFO DPL-0035]  wire24580
    [INFO DPL-0035]  wire24582
    [ERROR DPL-0036] Detailed placement failed.

A probe of the same stage, which listed the repair's new buffers, found both at y 174.96 um above
partition 3, on the write data of an egress SRAM in row 2 (``wdata_in[63]`` and ``[62]``). Global
routing had taken these nets from the strip up the channel west of partition 3, east along the
gap between the partitions' north edge and the die's, and down the channel east of it: about
400 um each. The gap has no rows, and the nearest row is 30 to 45 um away, past the legalizer's
reach. Note that the repair inside ``repair_design`` legalizes its own buffers, so a longer reach
given to the flow's later ``detailed_placement`` would not have helped.

Run 29: routed partition views
==============================

Commit ``621926c``, eight threads, from the top's synthesis database with the views of run 25's
routed partition (mean insertion 139.2 ps at SS, 81.9 ps at FF). Placement with repair left
setup at -20.8 ps (TNS -65.5 ps). The tree gave the partition pins 419.4 ps after five lead stages
and the top registers 558.9 ps, so the two sets of registers meet at SS. Repair after it left
setup at -84.0 ps and hold at -77.5 ps (2,392 hold buffers) in the flow's constraints. With the
functional constraints (``scripts/func_paths.tcl``, placement parasitics), setup is -105.3 ps at
SS at ``scan_out[25]`` and hold -56.4 ps at FF (TNS -13.96 ns) at the channel inputs
(``u_part0/desc_valid`` and the like), which are wired straight to the partition pins and kept
from repair.

Global routing ended without overflow, and its repair stopped on the same error
(``wire22884``). Fix (commit ``575e4af``, ``flow/scripts/north_edge.tcl``): M2, M4 and M6 are
blocked above every partition up to the die's north edge before global routing; the sub-core
channel ports cross the gap on M5. Global routing again from run 29's tree ended without
overflow after 22 extra iterations (11 minutes), and the repair after it went through.

Detailed routing of run 29, at twelve threads, reached no violation in 37 minutes:

==========  ==========  ==========
Iteration   Violations  Minutes
==========  ==========  ==========
0           14,159      16
1           2,133       14
2           916         5
3           26          2
4           0           0
==========  ==========  ==========

Most of the first iteration's violations were M2 end-of-line keep-outs (3,584) and shorts
(1,390) among the cells, which the later iterations cleared, against 39,724 in trial run 24
before the egress SRAMs stood on the M4 pitch.
