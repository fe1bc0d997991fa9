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

The final report of run 29 gives setup -85.9 ps (TNS -714 ps) in the flow's constraints, and
design area 63,181 um2 with the partitions and SRAMs (67%).

Sign-off of run 29
==================

The first full ``signoff run`` of the top (commit ``09e5d57``, twelve threads) passed lock,
size, design, equiv, bench, placement, coverage, rtl, gatesim, crossings, grid, parasitics,
corners, power, macros, mutants, exceptions, constrained, sdc, ir and routing. It failed:

- structure, on ``smp_header[63:62]``, which the interface ties to zero at the port and the
  configuration did not yet list; with the entry (commit ``64e16d8`` onward), ``--only
  structure`` passes (7 of 7).
- slack: setup -31.5 ps at SS on 4 endpoints, output setup -71.1 ps at ``scan_out[38]``, and
  hold at the channel inputs, -46.0 ps at FF on 501 endpoints::

      fail hold/func/FF: -0.045955 ns (at least 0), sc3_desc_valid to u_part3/desc_valid;
      501 of 13304 endpoints miss, by 4.037 ns in all

- clocks: port skew of the sampler port registers (128.7 ps at SS against 45.45) and clock
  slew 87.5 ps at TT on 42 pins.
- electrical: signal slew over 0.32 ns on 29 pins at SS, and the 1,296 channel ports that meet
  the partition pins with no buffer between.
- lvs::

      fail gds/cells: 1 cells differ between the GDS and the database: qdp_part is not drawn as
      in its library

  The partition cell of the merged GDS is identical to the partition's own GDS in its own
  shapes and instances, but one via cell, ``VIA_VIA56_3_2_66_58``, exists in both levels' GDS
  with different shapes, and the merge kept the top's (49 shapes on layer 60/0 in the
  partition's cell, 432 in the merged one). The partition's generated cells need names of their
  own before the merge.

Flat timing (``make flat-timing``) read both netlists and the SPEF of each copy, and failed its
own parasitics check on the nets that cross into a partition, whose two halves come from two
SPEFs that sta does not join. Its figures, estimates with that caveat:

======  ==============  ==========  ============  ==========
Corner  Setup (ps)      Hold (ps)   Insertion     Skew (ps)
======  ==============  ==========  ============  ==========
SS      -97.7           -25.6       394 to 629    234.9
FF      +61.3           -28.1       266 to 424    157.8
======  ==============  ==========  ============  ==========

The earliest and latest core_clk registers are both the top's own (``u_issue_order`` and
``u_port_tx.smp_data``), so the spread is the top's tree, not the partition balance.
