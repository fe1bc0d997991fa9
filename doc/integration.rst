======================
Tyrone-QDP integration
======================

The shader core places ``qdp_top`` as one hard block. The four partitions (``qdp_part``) stand
inside it and their layout is already merged into its GDS, so the core needs only the top's
views. The partition's own views serve the top's build and timing across both levels. This note
gives what the core's floorplan, clock tree, power grid and test plan must allow for.

Every figure names the run that made it. Run 60 is release 1.0, a clean ``make signoff`` of
commit ``3118a44``; figures marked "hand-off" were measured by ``make handoff`` on its two routed
databases. The partition is signed off there, the top is not (section Open items). Figures of
older runs describe what run 60 did not change (the outline, pins and reserved tracks).

Outline and layers
==================

.. list-table::
   :header-rows: 1

   * - Level
     - Die (um)
     - Area (um2)
     - Core (um)
     - Placed
   * - ``qdp_top``
     - 546.480 x 176.040 (3.10:1)
     - 96,202
     - 1.080 1.080 545.400 174.960
     - in the shader core
   * - ``qdp_part``
     - 106.704 x 127.980 (1:1.20)
     - 13,656
     - 1.080 1.080 105.624 126.900
     - four copies, R0, at x = 2.160, 119.232, 236.304 and 353.376 um, y = 45.900 um of the top

The top routes signals on M1 to M7 and its power grid reaches M9. Its abstract is a ``CLASS
BLOCK`` macro with no symmetry, and obstructs M1 to M9 over the whole block except the reserved
M7 tracks (section Reserved M7 tracks). The core may cross the block only on those tracks.

Pins
====

Pins stand on all four edges, each on the die boundary. The table was read from the pin script
of the flow and checked against the pins of run 47's database.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer and size
     - Position
   * - North
     - ``sc{k}_desc_*`` and ``sc{k}_opnd_*``, 324 a sub-core, 1,296 in all
     - M5, 0.024 x 0.192 um
     - above partition k at a 0.288 um pitch, each straight above its partition pin, x = 8.988
       to 453.228 um
   * - East
     - ``smp_credit``, ``smp_valid``, ``smp_first``, ``smp_last``, ``smp_header``,
       ``smp_data``, 1,124 in all
     - M4 and M6 in turn, 0.192 um deep
     - over the whole height, 562 pins a layer, y = 2.172 to 174.032 um, 0.153 um apart
   * - West
     - ``core_clk``, then ``core_rst_n``, ``reg_clk``, ``reg_rst_n`` and the register port,
       77 in all
     - M4, 0.192 x 0.024 um
     - ``core_clk`` at y = 2.028 um, the rest at a 0.48 um pitch up to y = 38.508 um
   * - South, west half
     - ``scan_en``, ``test_mode``, ``scan_in[39:0]``, ``scan_out[39:0]``, 82 in all
     - M5, 0.024 x 0.192 um
     - at a 0.48 um pitch: ``scan_en``, ``test_mode`` and chains 32 to 39 from x = 2.796 um;
       partition k's chains (``scan_in`` then ``scan_out``, 8k to 8k + 7) below its scan pins,
       from x = 54.9 um (k = 0) and 172.0 um (k = 1), and at the east end of the west half for
       k = 2 (from 256.8 um) and k = 3 (from 265.0 um, last pin at 272.2 um), as placed in run 59
   * - Supplies
     - ``VDD``, ``VSS``
     - M9, 1.6 um straps over the full height
     - 54 VDD straps from x = 6.28 um and 55 VSS straps from x = 3.08 um (centres), each every
       10 um

Clocks
======

.. list-table::
   :header-rows: 1

   * - Port
     - Position
     - Function
     - Shift
     - Domain
   * - ``core_clk``
     - west edge, M4, y = 2.028 um
     - 909 ps
     - 10 ns
     - everything but the register port front end, partitions included
   * - ``reg_clk``
     - west edge, M4, y = 2.988 um
     - 5.0 ns
     - 10 ns
     - register port front end, asynchronous to ``core_clk``

Each port drives the top's own tree, so the core delivers one clock net to each pin. The top's
``core_clk`` tree is one trunk along the strip under the partitions, with a tap for each
partition clock pin and for each group of the top's registers and clock gates, and delay stages
ahead of the taps so that the groups arrive together (specification, section Clock plan). The core's
registers that talk to the block should see the clock about as late as the block's mean, since
every port budget counts from the mean register arrival inside the block (section Port
budgets).

The insertion delays below are late arrivals from the clock port with the 5% derate of the
constraints, from the hand-off sessions of release 1.0 (run 60). The top's figures at the
partition and SRAM pins rest on their Liberty views, the SRAMs' typical only, so they are
estimates.

.. list-table:: Clock arrival, ps, min / mean / max
   :header-rows: 1

   * - Sinks
     - SS
     - FF
   * - ``core_clk``, 5,151 top registers
     - 503.9 / 545.0 / 584.8
     - 307.8 / 346.6 / 382.6
   * - ``core_clk``, 16 egress SRAM clock pins
     - 546.8 / 553.2 / 559.2
     - 361.6 / 365.9 / 370.6
   * - ``core_clk``, 4 partition clock pins
     - 297.4 / 310.8 / 340.8
     - 181.4 / 200.4 / 235.3
   * - inside a partition, clock pin to its 5,671 registers
     - 193.4 / 203.4 / 246.8
     - 117.6 / 127.9 / 164.1
   * - ``reg_clk``, 78 registers
     - 71.9 / 87.6 / 92.4
     - 44.3 / 52.8 / 55.4

The partition clock pins come at different times by design: each pin's tap is placed so that the
partition's registers, its pin plus the partition's own insertion, meet the top's register groups.
Across both levels flat timing of run 60 (``make flat-timing``, without the constraints' derates)
gives a ``core_clk`` insertion of 484.2 to 576.2 ps at SS (mean 511.1 ps) and at most 386.4 ps at
FF, within the 600 ps limit, and a skew of 92.1 ps at SS and 95.3 ps at FF, within 100 ps.

Resets
======

Both resets are active low and asynchronous at the ports. Each passes a two-flop synchronizer in
its own domain, and the logic behind it resets synchronously. In test mode the synchronizers and
the partitions' reset register are bypassed, so the tester drives the resets directly in step
with the shift clocks.

.. list-table::
   :header-rows: 1

   * - Port
     - Resets
   * - ``core_rst_n``
     - the core domain of both levels, registered once more at each partition's south edge
   * - ``reg_rst_n``
     - the register port front end in ``reg_clk``, and through a second synchronizer the
       core-side handshake flops in ``core_clk``

The minimum low time of each reset is given and derived in the interface document, section
Resets. Release may come in any order. In the functional mode each reset path is bounded to 6 ns
with no hold check.

Port budgets
============

Budgets are input and output delays in the functional mode, counted from the mean clock arrival
at the block's registers. Every input is assumed driven by ``BUFx4_ASAP7_75t_R`` and every output
loaded with 4 fF, the sampler port with 8 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input (max)
     - Output (max)
     - Load
   * - ``sc{k}_desc_*``, ``sc{k}_opnd_*``
     - ``core_clk``
     - 410 ps
     - 455 ps (the ready outputs)
     - 4 fF
   * - ``smp_*``
     - ``core_clk``
     - 410 ps (``smp_credit``)
     - 455 ps
     - 8 fF
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 2.0 ns
     - 2.0 ns
     - 4 fF
   * - ``scan_in[38:0]``, ``scan_out[38:0]``
     - ``core_clk``
     - 410 ps
     - 455 ps
     - 4 fF
   * - ``scan_in[39]``, ``scan_out[39]``
     - ``reg_clk``
     - 2.0 ns
     - 2.0 ns
     - 4 fF
   * - every port, shift mode
     - both at 10 ns
     - 4.0 ns
     - 4.0 ns
     - 4 fF (sampler 8 fF)

Every minimum delay is 0. ``scan_en`` and ``test_mode`` are held at 0 in the functional mode and
timed only in shift.

Power
=====

The top's supply pins are its M9 straps. M8 and M9 carry a mesh of 1.6 um straps at 1.6 um
spacing, each rail every 10 um, with M8 horizontal and M9 vertical. Below them the top has M7
straps of minimum width on free tracks, its own M5 and M6 grid and M1 and M2 follow-pins. Each
partition takes its supply from its own M6 straps, which the top's dense M7 straps over it reach.

The static IR limit of 3% is shared between the levels, because their drops add. The partition
gets 1.0% from its M6 pins and the top 2.0% from its M9 straps down to the partition pins. The
core's grid must bring the supply to the M9 straps with its own drop on top of those. Sign-off
feeds the top over every M9 strap, which stands in for the core's bumps.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Static drop
   * - ``qdp_part``
     - 1.0%
     - 0.37% (2.6 mV), run 60
   * - ``qdp_top``
     - 2.0%
     - 1.67% (11.7 mV), run 60

Reserved M7 tracks
==================

Every fourth M7 track over the whole die is kept free for the shader core's crossing buses. Track
0 is the first track of the die's M7 grid at x = 0.016 um, so the reserved tracks stand at
x = 0.016 + 0.256 n um, 2,135 of them (run 47's database), each over the full height. The block
holds no metal on them, and its abstract leaves each one open with 0.032 um of spacing on both
sides, so a core wire of the default M7 width (0.032 um) fits on each, and no wider wire does.
The rule report of run 47 (``make rules-top``) finds no shape of the block on them, and the
hand-off check finds all 2,135 open in the abstract.

Scan
====

The top has 40 chains with their own ports on the south edge, and shifts with ``scan_en`` and
``test_mode`` at 1 and both clocks at 100 MHz. Flops are scan flops stitched by location after
global placement through their inverting output, so a chain of odd length inverts its data and
one of even length does not. No chain mixes clock domains.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flops a chain
     - Contents
   * - 0 to 31
     - ``core_clk``
     - 708 or 709
     - chains 8k to 8k+7 are chains 0 to 7 of partition k
   * - 32 to 38
     - ``core_clk``
     - 732 to 741
     - the top's core flops
   * - 39
     - ``reg_clk``
     - 78
     - the register port front end

Traced on the netlists of run 60 (``make scan-shift``), the chains hold 27,913 flops, 22,684 of
them in the partitions (709 in the longest partition chain), and the longest is a top chain with
741, so a full load takes 741 shift cycles. The scan shift simulation passes on all 40 chains.
Each of the top's chains ends on a flop 5.6 to 13.1 um from its ``scan_out`` port.

Hand-off views
==============

``make handoff`` writes each level's views under ``build/handoff/qdp_top`` and
``build/handoff/qdp_part``.

.. list-table::
   :header-rows: 1

   * - View
     - Files
   * - Layout
     - ``qdp_top.gds``
   * - Abstract
     - ``qdp_top.lef``
   * - Netlist
     - ``qdp_top.v``, without taps, fill and decap cells
   * - Timing models at SS, FF and TT
     - ``qdp_top_slow.lib``, ``qdp_top_fast.lib``, ``qdp_top_typical.lib``
   * - Parasitics
     - ``qdp_top_slow.spef``, ``qdp_top_fast.spef``, ``qdp_top_typical.spef``
   * - Clock arrivals
     - ``qdp_top_clocks_slow.txt`` and those of the other corners
   * - Constraints
     - ``qdp_top_func_slow.sdc``, ``qdp_top_shift_slow.sdc`` and those of the other corners

Each timing model comes from a session of its own corner, from the flow's constraints without
their input drivers, so that the driver the core puts on a port is not counted twice. The SRAMs
have typical views only, so every model's paths through them, and every top figure that rests on
the partition's models, are estimates. The kit has one set of extraction rules, so the three SPEF
files hold the same wires. The top's SPEF leaves out the partitions' wires, which their own SPEF
holds. The constraint files stand alone, one for each mode and corner: the port budgets are fixed
to the register clock pin that the routed tree puts nearest the mean arrival at that corner.

A model carries one arc for each output at each corner, taken from the level's late path, also
at FF. On run 60's partition at FF, ``link_data[237]`` leaves 184.0 ps after the clock pin on the
late path and 176.7 ps on the early one, and the top read hold on that path 10.7 ps better from
the models than flat timing did, which leaves flat hold at FF 4.0 ps short on that path (open).
Hold read from these models on paths out of a level should keep about 5% of the output arc as
margin, or be timed flat with the SPEF files.

``make handoff-timing`` times each level from these files alone in ``sta``. On run 60 it gives
each level's sign-off figures: the partition +5.17 ps setup at SS and +4.15 ps hold at FF, the top
-23.34 ps setup at SS on 3 endpoints (-57.46 ps in all) and +3.69 ps hold at FF, the same with the
partition's hand-off models in place of ``build/qdp_part/views`` (``HANDOFF_PART_MODELS``).

Open items
==========

These items fail or have not run in release 1.0 (run 60, commit ``3118a44``).

- Top setup: -23.3 ps at SS on 3 endpoints, the synchronized core reset to the enables of the
  sampler port's output clock gate and its clone in the east column. The same two enables see
  326 ps of slew at SS against 320 ps. Hold passes (+3.7 ps at FF) and every output passes.
- The channel ports have no buffer of their own: the 1,296 sub-core ports are wired straight to
  their partition pins, which buffer them inside.
- Flat timing across both levels: the setup miss above, and hold -4.0 ps at FF from a
  partition's ``link_data`` register to the top's link receiver, which the top's sign-off on the
  partition views reads as met. Flat insertion (576.2 ps at SS) and skew (92.1 ps at SS, 95.3 ps
  at FF) pass.
- Clock trunk wires below their planned layers: 107 shapes on 21 nets in the partition and 236 on
  46 nets at the top (rule report). Reserved tracks and padding pass.
