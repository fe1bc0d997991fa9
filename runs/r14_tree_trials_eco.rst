=====================================================
Tree-stage trials, top grid, and the partition's ECO
=====================================================

Run 30: top clock tree trials
=============================

Scratch copies of run 29's placed top (commit ``621926c`` placement, run 25's partition views),
two threads each, through the flow's tree stage (``do-4_1_cts``: tree, SRAM clock buffers,
partition clock, repair). Clock arrivals were read at SS with placement parasitics, every
register clock pin of ``core_clk`` (the register port's ``reg_clk`` left out).

The clock wire estimate decides the balance. Run 29's tree stage estimated clock wires with M5's
resistance and capacitance; its trunk routes on M6 and M7. Read again with M6's, the same tree
gives the partition pins 387 ps (419 ps with M5's), and routed and extracted they came at 377 to
397 ps. The trials below use M6's.

What limits the tree, read on run 29's tree:

- The DC clock gates (``ICGx8DC``) load their driver with 5.75 fF a clock pin. Level-5 buffers
  of the tree drove 15 to 22 of them, at 120 to 204 ps of slew at SS.
- The egress SRAM clock buffers (``BUFx4``) drove the SRAM's two clock pins (25 fF each) at
  162 ps of slew.
- k-means gave the clock gate clones 2 to 29 registers each, and their delay ran from 18 to 46 ps.
- The clock gates' pins themselves arrived over 398 to 580 ps: the tree, not the gates, sets
  most of the spread.

.. list-table:: Register clock arrival at SS (ps), tree stage, placement parasitics, M6 estimate
   :header-rows: 1

   * - Trial
     - Change
     - All registers
     - Sampler port unit
     - Gate clock pins
     - Partition pins
     - Setup / hold after repair (flow constraints)
   * - run 29
     - as routed in run 29
     - 400.6 to 627.5
     - 424.4 to 627.5
     - 398.5 to 580.0
     - 387
     - -84.0 / -77.5
   * - 1
     - ``ICGx5`` clones, ``BUFx12`` SRAM clock buffers
     - 433.0 to 560.0
     - 440.4 to 560.0
     - 433.9 to 510.9
     - 364
     - -52.8 / -32.5
   * - 2
     - 1, clones of even size (k-means with a cap), gate insertion delay allowed for
     - 404.1 to 574.4
     - 415.4 to 574.4
     - 403.9 to 504.5
     - 341
     - -50.3 / -28.4
   * - 3
     - 1, clones of even size (k-means with a cap)
     - 432.4 to 598.7
     - 437.3 to 593.5
     - 410.0 to 526.6
     - 364
     - -49.2 / -29.4
   * - 4
     - 1, clones by recursive bisection, gate insertion delay allowed for
     - 408.3 to 569.9
     - 426.6 to 569.9
     - 407.6 to 517.5
     - 341
     - -49.2 / -26.6

In trial 3 the capped k-means put registers up to 110 um from their clone, and the tree's repair
buffered those gated nets (``max_length19918``, ``wire19917``): 50 to 100 ps more. Bisection
(trial 4) keeps each group compact with 15 or 16 registers, and the clone delays ran from 38 to
63 ps. The tree builder's options ``-sink_clustering_size 10 -sink_clustering_max_diameter 25``,
``-obstruction_aware`` and ``-obstruction_aware -balance_levels`` (trials 5 to 7) left trial 4's
tree as it was, to the picosecond.

Trial 4's settings went into the flow (commit ``1f1f453``). The spread left, 162 ps over the
registers and 143 ps over the sampler port unit, lies in the tree to the east strip: a level-3
buffer at (473, 62) um drives leaf buffers at y 125 to 141 um, whose stage took 143 ps. The hold
miss at the channel inputs stays, -26.6 ps at FF (``u_part0/desc_valid``), where run 29's tree
stage had -77.5 ps; its cause is the partition's input hold margin, below.

Partition trials
================

The same tree stage on run 25's placed partition, two threads. With bisection the clones carry
14 to 16 registers (k-means: 7 to 29) and their delays run from 25.6 to 33.2 ps (23.3 to 35.1);
register arrivals stay at 182 to 286 ps at SS (M5 estimate). With the staging SRAMs on clock
buffers of their own as at the top (``cts_part.tcl``), the worst clock pin slew at SS fell from
80.2 to 47.0 ps, the SRAM clock pins came at 279 to 285 ps, and setup after repair went from
-2.4 to +0.1 ps (hold +8.9 ps). Run 25's sign-off had found the SRAMs of staging bank 3 on one
leaf net with seven registers, at 74.3 ps of slew at TT.

Top power grid
==============

Run 29's sign-off DRC found M7.S.2 and V7.M7.EN.1 markers at y 45.87 to 45.90 um. The core
grid's M7 straps ended at the partitions' south edge, 32 nm from the partition grid's straps on
the same tracks, with a V7 cut at the end. The partitions' grid now keeps the core grid 1.08 um
off that edge (commit ``972b470``); the top's power grid stage, run again on run 29's floorplan,
leaves no M7 strap end within 0.5 um of another (157 before).

Run 29's M6.AUX.3 markers at y 172.62 um lay where the merged GDS drew the partition's straps
with the top's via cell ``VIA_VIA56_3_2_66_58``, whose M6 shape reaches below the strap: the
same cause as the LVS failure. With the partition's via cells renamed (commit ``3e015c9``),
``signoff run --only lvs`` on run 29's top, merged again, passes.

Partition ECO stage
===================

``flow/scripts/eco_part.tcl`` on a copy of run 25's routed partition (``5_2_route.odb``), three
threads. With extraction in the same session, the router's first iteration reported::

    Completing 30% with 584212 violations.

A probe that rerouted ten nets without extracting first had 7 at the same point. Extraction now
runs in a session of its own (``extract_routed.tcl``), and the change session reads its SPEF.
The router also routes every net that keeps guides: the first attempt rerouted the whole
partition (track assignment of 199,125 vertical wires); with the guides of untouched nets
cleared, 7,424.

On the extracted wires: setup -18.82 ps, hold +6.26 ps before the change, as in sign-off. The
four staging SRAMs each shared a leaf net with 8 to 13 register and gate pins and got a leaf
buffer of their own. Repair then resized 37 cells, added 2 buffers and 74 hold buffers, and gave
setup +5.08 ps and hold +10.00 ps on placement estimates for the new nets; 113 cells moved or
are new, and the wires of 1,094 nets were removed. The router then stopped 28 minutes into its
first iteration::

    [ERROR DRT-1231] Pin u_link.g_slot\[4\].header\[20\]$_DFF_P_/SE does not have access point

a pin of an untouched net beside a moved cell. The stage now also routes again the nets of every
cell within 2 um of a new or moved one: 10,429 cells, 11,384 nets. With that, the first
iteration ended with 22,623 violations, and the second had reached 17,250 at half way when the
trial was stopped, after 98 minutes at three threads, to give its cores to runs 31 and 32. The
stage is therefore not judged and not yet part of ``make``: the scripts stand in ``flow/scripts``
(``extract_routed.tcl``, ``eco_part.tcl``). A ring of 2 um takes in some fifteen rows; the
neighbours that can lose an access point are those in the same row and the rows beside it.
