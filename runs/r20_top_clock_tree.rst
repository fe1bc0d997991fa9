==========================
Top clock tree by the taps
==========================

Run 51 took the top's clock tree stage apart on a scratch copy of run 47's placed database
(``3_place.odb`` of commit ``520bc2c``, run 48's partition views and routed partition), at four
threads, seven times. Each trial ran ``do-4_1_cts do-4_cts`` of the flow and was judged on its
``4_cts.odb`` in one openroad session a corner (SS, TT and FF Liberty with the partition's view of
that corner), with propagated clocks, placement parasitics, clock wires on M6 and no derates, as
flat timing reads them. The partition registers in those figures are their pins' arrivals plus
the routed partition's own arrivals from its pin (below). Nothing was routed, so every figure is
an estimate.

The tree
========

The core clock now runs on one trunk from the clock port in the southwest corner along the strip
under the partitions: five ``BUFx12`` stages at y = 22.95 um, 115 um apart, from x = 2.2 um to
the east column at 460.1 um. Every partition clock pin gets a tap buffer 3 um below it, and the
top's own sinks are split into groups by region (the strip under each partition, and the column
east of the last one) and by kind (register clock pins, clock gate clones). Each group has a tap
buffer at the middle of its sinks, fed from the last trunk stage before it, so that no branch runs
back along the trunk (``clock_taps.tcl``).

Below its tap every group gets a subtree of its own. The clock pins are grouped by recursive
bisection, as the clock gate clones are, into leaf buffers of 16 register pins or 6 clone pins,
split again until a leaf's box is at most 30 um wide and tall together; the leaf buffers are
grouped the same way, 6 to a buffer, up to the tap. The tree builder builds only ``reg_clk``.
The clones themselves are split until 30 um wide as well (``CLOCK_GATE_SPAN``, top only).

The taps are then delayed by chains of ``BUFx12`` stages ahead of their buffers until every group
arrives with the latest, and the last stage of each chain takes the buffer size that brings its
group nearest (``partition_clock.tcl``). A top group arrives at the mean of its register clock
pins, behind the gates for a gate group. A partition group is balanced so that the top's
earliest registers come with the partition's earliest: its pin plus the routed partition's
earliest register at SS plus the most that a top group's earliest register comes before its mean.
Flat skew is then the partition's own spread of 72 ps, and the top registers come no later
against the partition pins than that needs (see the partition insertion below). Trial 7 ended so::

    Partition groups at their pin plus 175.5 ps: the partition's earliest register, and the top's earliest 19.9 ps before its group's mean
    Tap clkbuf_tap_u_part0_out     partition  u_part0                 515.7 ps after 11 stages ( 275.8 before)
    Tap clkbuf_tap_u_part3_out     partition  u_part3                 506.2 ps after  1 stages ( 480.0 before)
    Tap clkbuf_tap_0_registers_out registers  0_registers             516.5 ps after 17 stages ( 136.2 before)
    Tap clkbuf_tap_4_gates_out     gates      4_gates                 513.8 ps after  0 stages ( 514.6 before)
    Tap groups within 10.4 ps, target 514.6 ps

The latest group is the east column's clock gates, which clock most of the 1,122 registers that
the sampler outputs and the credit input reach (sign-off counts 1,133 port registers); it sets
the target. The tree has 5 trunk stages, 14 tap buffers, 169 subtree buffers and 111 delay
stages.

Partition insertion
===================

The flow took the partition's insertion from its views (``qdp_part_insertion_slow.txt``, 138.8 ps
with the 5% late derate). That figure comes from an extraction kept in the session that writes
the views, whose timing leaves out the coupling capacitance: on run 48's routed partition the root
net had 2.32 fF in that session and 12.27 fF once the same extraction was written as SPEF and read
again. The same partition from its SPEF, no derates::

    PART SS n 5663 min 155.6 mean 185.4 max 227.6  (u_scheduler.beat_pair_bank[13]$_SDFF_PP0_/CLK .. u_link.link_header[17]$_SDFF_PN0_/CLK)
    PART FF n 5663 min 97.6 mean 118.7 max 149.9
    PART TT n 5663 min 118.8 mean 143.0 max 178.2

and from the extraction in the session, 132.3 ps at SS. Flat timing reads SPEF, and sign-off's own
partition run of run 48 read a mean arrival of 210.4 ps at SS with the port's driving cell and the
derates, near the SPEF figure and far from the views'. The tree therefore balances to the SPEF
figures: ``partition_insertion.tcl`` measures them in a session of its own during the tree stage
(``PARTITION_ODB``, ``PARTITION_SPEF``). The views' timing arcs are written in the same session, so
they are likely short as well; that was not measured. It shows in the top's timing below.

Trials
======

.. list-table:: Tree stage on run 47's placement, placement parasitics, no derates
   :header-rows: 1

   * - Trial
     - Change
     - Latest tap (ps, SS)
     - Taps within (ps)
     - Port registers spread SS / TT / FF (ps)
     - Flat skew SS / TT / FF (ps)
     - Flat insertion SS (ps)
     - Worst clock slew TT (ps)
   * - run 47
     - run 40's tree
     - not tapped
     - not tapped
     - 99.5 / 89.4 / 82.7
     - 138.1 / 115.0 / 100.2
     - 551.9
     - 137.2 (35 pins over 60)
   * - 1
     - trunk stage at each region's middle, taps at the trunk, tree builder on the tap nets
     - 594.1
     - 112.2
     - not read
     - not read
     - not read
     - not read
   * - 2
     - trunk stages 115 um apart, taps at the middle of their sinks
     - 592.6
     - 26.1
     - not read
     - not read
     - not read
     - not read
   * - 3
     - taps fed from the stage before them, partition insertion from its SPEF, builder's sink clustering 10 / 40 um
     - 577.9
     - 26.8
     - not read
     - not read
     - not read
     - not read
   * - 4
     - own leaf buffers for the gate groups
     - 537.3
     - 27.4
     - 39.8 / 40.1 / 41.7
     - 92.9 / 77.1 / 76.6
     - 573.2
     - 70.2 (2 pins)
   * - 5
     - own subtrees for the register groups, balance without derates, ``BUFx12`` stages and a trim
     - 514.6
     - 5.5
     - 23.8 / 22.5 / 25.5
     - 74.5 / 68.4 / 67.2
     - 557.1
     - 57.1
   * - 6
     - small groups split to the span as well
     - 514.6
     - 5.5
     - 23.8 / 22.5 / 25.5
     - 74.5 / 68.4 / 67.2
     - 557.1
     - 38.0
   * - 7
     - partition groups at the partition's earliest register with the top's earliest (175.5 ps), not at its mean (185.4 ps)
     - 514.6
     - 10.4
     - 23.8 / 21.7 / 24.8
     - 84.1 / 68.4 / 67.5
     - 570.0
     - 38.0

The flat skew and insertion of the table take the top's registers and each partition's
registers at its pin plus 155.6 to 227.6 ps at SS (97.6 to 149.9 at FF, 118.8 to 178.2 at TT).
Routed flat timing of runs 41 and 42 read 188.9 ps of skew at SS on run 40's tree, against 138.1
in this estimate.

Trial 1 delayed each tap as soon as it had read it, and an edited trunk net loses its wire
estimate until the next estimate: later taps read early and took too many stages (taps within
112.2 ps, and up to 1,084 ps in a first attempt that also raised the target each round). From
trial 2 every tap is read before any is delayed. The trunk cost 49 to 69 ps a stage at SS, and the
east column's gates sat 201 ps below their tap buffer's output::

     2   15.1   25.6   29.6  489.9 ^ clkbuf_0_clkbuf_tap_4_gates_out/Y (BUFx12_ASAP7_75t_L)
    14   65.1   83.0   53.6  543.5 ^ clkbuf_1_1_0_clkbuf_tap_4_gates_out/Y (BUFx12_ASAP7_75t_L)
     8   36.5   51.6   66.4  609.8 ^ clkbuf_3_5_0_clkbuf_tap_4_gates_out/Y (BUFx12_ASAP7_75t_L)
    15   13.3   40.3   51.7  661.5 ^ u_port_tx.u_gate_output.gate_clone40/GCLK (ICGx5_ASAP7_75t_L)

The tree builder reported ``Leaf buffers 0`` on every gate net and hung 8 to 14 clones on each of
its last buffers; its sink clustering options (trial 3) left that tree as it was. With leaf
buffers of six clones (trial 4) the same path took 145 ps from the tap buffer's output::

     5   39.6   54.3   38.9  387.8 ^ clkbuf_tap_4_gates/Y (BUFx12_ASAP7_75t_L)
    10   38.1   53.2   62.8  450.6 ^ clkbuf_gates_4_2_4/Y (BUFx12_ASAP7_75t_L)
     3    9.6   20.9   42.7  493.3 ^ clkbuf_gates_4_1_19/Y (BUFx12_ASAP7_75t_L)
    15   13.3   39.4   39.5  532.8 ^ u_port_tx.u_gate_output.gate_clone40/GCLK (ICGx5_ASAP7_75t_L)

In trial 4 the taps still spread over 27.4 ps. The balance compared derated top arrivals with
the underated partition insertion, a tap's first ``BUFx4`` stage lightened the trunk and moved the
others by up to 10 ps, and one stage (25 ps) was coarser than the tolerance. Trial 5 reads the
arrivals without derates, pads with the tap's own ``BUFx12`` and trims the last stage (``BUFx2``
to ``BUFx4`` on nine taps). Its worst clock slew was a register of ``u_link_rx0`` on region 0's
tap, whose eleven registers stayed without a leaf buffer; trial 6 splits such small groups too.
The 70.2 ps of trial 4 came from a leaf of the tree builder that took in two ``u_link_rx3``
registers 90 um from its other sinks.

Trial 6 put the top registers 185.4 ps after the partition pins, the partition's mean. Its
stage's hold repair then added 877 buffers (524 on run 40's tree), 546 of them in front of D pins
of the link receivers, which the partitions feed. Flat skew needs only the top's earliest
registers no earlier than the partition's earliest, so trial 7 puts the partition groups at the
partition's earliest register plus the largest lead of a top group's earliest register before
its mean, 175.5 ps. Its repair added 525 hold buffers, and setup read -56.9 ps (-59.8 before).
The trim left partition 3's tap 8.4 ps early (one stage, ``BUFx4``), which raised the flat skew
at SS from 74.5 to 84.1 ps.

Global routing
==============

Two probes ran the flow's global routing stage (``do-5_1_grt`` with ``SKIP_INCREMENTAL_REPAIR=1``,
four threads, 20 minutes each) on the trees of trials 6 and 7. Both stopped after the 30 extra
iterations::

    Total          5437438       1361002           25.03%             5 /  6 / 89     (trial 6)
    Total          5437438       1357625           24.97%             4 /  5 / 71     (trial 7)
    [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Run 47's global routing on run 40's tree also took all 30 extra iterations, and ended with no
overflow. The overflow lies on M6 (50 and 45) and M7 (23 and 22), in the gcells at partition 3's
southeast corner (457.7 to 458.9, 45.0 to 47.3 um) and beside the northwest corner of the first
egress SRAM (478.2 to 481.1, 27.9 to 35.3 um). The nets reported there are signal nets, most of
them driven by placement repair buffers, with one SRAM clock net. In the corridor between the
partition and the SRAM column (455 to 482, 20 to 50 um), 13 clock nets have M6 guides and 9 have
M7 guides in trial 7, against 11 and 6 in run 47, among 645 and 700 nets with guides there. The
cause was not found, and the flow's global routing stage would stop on this tree as it stands.

What this leaves
================

- Global routing stops with 71 overflows on trial 7's tree (above). This blocks ``make
  signoff`` at the top until it is solved.
- Setup after the stage's repair reads -56.9 ps (TNS -1,095.1 ps) at SS in the flow's own
  report, on the scan inputs wired to ``u_part3`` (``scan_in[6]``, ``scan_in[7]``): their budget
  counts from the top registers' mean, which now comes 175.5 ps after the partition pin at SS,
  where the extraction of the views' session puts the partition registers' mean 132.3 ps after it
  (53 ps before the SPEF's, both without derates). The top's sign-off reads the views, flat
  timing the SPEF.
- The figures are placement estimates with clock wires on M6 at its minimum width. The trunk
  routes on M6 at 0.16 um, so the routed east taps may come earlier than the west ones. Nothing
  was routed, and ``signoff run --early`` refuses ``--only`` and has no clocks check, so the
  clocks check was not run on these trees.
- The taps are balanced at SS alone. At FF the top registers spread over 36.8 ps and the
  partition pins over 8.3 ps in trial 7, within the limits above, but not balanced there.
- The 111 delay stages hold the groups nearest the port back by up to 17 stages. Clock power was
  not read.
- The stage took 9 minutes at four threads, about 2.5 of them in the partition insertion session.
- The partition's tree stage uses the changed ``clock_gates.tcl`` without ``CLOCK_GATE_SPAN``: on
  run 39's placed partition the old and new scripts gave the same 174 clones of 22 gates, with
  the same locations and registers. The partition's tree stage itself was not run again.
- Bad inputs seen to fail: the stage with a tolerance of 1 ps (``partition_clock: tap groups
  spread over 5.5 ps, more than twice the tolerance``), and ``partition_insertion.tcl`` alone with
  a missing partition SPEF (``cannot read file``, exit status 1), which the stage's ``exec`` turns
  into an error.
