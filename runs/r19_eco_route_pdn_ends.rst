=================================================
Repair after routing, and the top's M7 strap ends
=================================================

Runs 43 to 46 take up the misses that runs 39 to 42 left after detailed routing: hold at the top,
the scan-enable slew of ``u_link_rx1``, partition setup and the two chain-end output ports, and
the top's V7 end enclosure and VSS drop under the partitions. They ran in scratch clones on
copies of run 39's and 40's routed databases, with the thread counts given; none is a clean
``make signoff``.

The flow changes they led to:

- ``flow/scripts/eco_route.tcl``, a new first step of the ECO stage, in a session of its own after
  an extraction of ``5_2_route.odb``: slew and capacitance repair, setup repair by sizing alone,
  hold repair with a 5 ps margin, and a buffer beside the driver of each output port that misses
  setup behind a shared net; only new and resized cells are legalized, every other cell is
  locked; the router then lays every net without a wire. Row fill (``fill.tcl``, now a stage
  script that reads ``5_2_eco.odb``), the threshold-voltage swaps and their application follow as
  before. At the top, ``ECO_REROUTE_ALL = 1`` takes out every signal wire before the router runs.
- ``flow/scripts/pdn_top_ends.tcl`` after pdngen at the top, and no south halo on the partitions'
  macro grids.

Run 43: the buffer ECO on run 40's top (3 threads)
==================================================

Before the change, on the flow's extraction of run 40's routing (both corners loaded)::

    eco: before the change, on the extracted wires
    worst slack max -14.45
    tns max -62.90
    worst slack min -14.47
    tns min -644.74

``repair_design`` found 8 slew violations and inserted 6 buffers in 8 nets; ``repair_timing -hold``
with a 5 ps margin found 636 endpoints and inserted 651 hold buffers (hold +5.03 ps after it,
new nets estimated); 657 new cells were legalized and 1,295 nets touched. The router, routing
the touched nets on the rest of the wiring, went from 1,371 violations after its first pass to
338 after the second and stopped in the third::

    [ERROR DRT-1231] Pin u_link_rx1.beat_data\[34\]$_DFF_P_/SE does not have access point

The pin's net (``net18385``, 30 scan-enable pins) was not touched and kept its wire; its flop
did not move, and hold buffer ``hold21556`` had been placed 1 um from it (a probe session that
stopped before routing). The router computes access points only for the pins it has to route,
and its later passes tear up neighbouring nets near the new cells. The top's ECO therefore
takes out every signal wire and routes the whole block again on its global routes
(``ECO_REROUTE_ALL``).

Run 44: setup repair after routing, partition (3 threads)
=========================================================

On run 39's routed partition (setup -27.49 ps, TNS -1,613 ps on the flow's extraction):

- ``repair_timing -setup`` with buffering stopped at once::

      [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6646/Y' and net
      'net6645' at grid (49305, 104025): found route to 1 pins, expected 9

- with sizing alone it resized 236 cells (all up): setup -23.22 ps, TNS -345.0 ps, new nets
  estimated. Its legalization moved 207 resized cells by 30.1 um in all (7.2 um at most). The
  stage's first guard, that no untouched net loses its wire before the router runs, stopped it:
  the resizer's incremental global routing had taken out the wires of 34 more nets (cells sized
  and sized back). Those nets are routed again like the touched ones, so the guard became a
  count, and the stage stops instead when a net is left unrouted after the router.

The router's run on that trial was stopped for run 46, which repeats it with the port buffers.

Run 45: run 39's partition and a new top (partition 6, top 8 threads)
=====================================================================

``make -j2 signoff PART_CORES=6 TOP_CORES=8`` in a clone with run 39 and 40's build folder and
the flow changes of this record as they stood then: the partition's ECO had ``repair_design`` and
hold repair only; the top was rebuilt from synthesis with the new power grid.

Partition (the ECO stage on run 39's routing, 22:00 to 22:39): no slew violation, 4 hold
endpoints and 4 hold buffers, 8 nets touched; the router took 24 violations to 0 in four
passes (30 min); then 312 threshold-voltage swaps. Its sign-off (30 min at 6 threads)::

    SIGNOFF OPEN qdp_part (not signed off): 26 passed; open: slack; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults, record

    OPEN  slack        34 of 36 items passed
        fail output_setup/func/SS: -0.024047 ns (at least 0), u_link.link_data[0]$_SDFF_PN0_/QN
             to scan_out[0]; 2 of 330 endpoints miss, by 0.02932 ns in all
        fail setup/func/SS: -0.014372 ns (at least 0), u_scheduler.beat_has_groups$_SDFFE_PN0P_/QN
             to u_deriv.lanes[0].subtractor.stage1_second[2]$_DFFE_PP_/D; 9 of 12015 endpoints
             miss, by 0.03123 ns in all

Hold at FF +5.4 ps, TT +12.5 ps, SS +22.7 ps. Every other check passed, DRC, LVS, routing,
parasitics, clocks and electrical among them. The path to ``scan_out[0]``::

     2   18.5626    0.2420    0.1528    0.4240 ^ u_link.link_data[0]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
     1    4.5675    0.0362    0.0650    0.4890 ^ scan_out_buffer_0/Y (BUFx2_ASAP7_75t_SL)

The chain's last flop stands at x 5.6 um and the port buffer at x 55.8 um: the scan flop drives
50 um of wire and a functional load. A probe session on that database put a ``BUFx4f`` beside
the flop in front of the port buffer by ``insert_buffer``: ``scan_out[0]`` went from -27.5 ps to
+50.2 ps and ``scan_out[2]`` from -8.7 to +57.6 ps on the flow's timing, new nets estimated.
That is the port step of ``eco_route.tcl``.

Top power grid
--------------

The sign-off of run 40 marked V7.M7.EN.1 480 times at the partitions' south edge and VSS dropped
8.8% at (409.0, 44.8 um). The database of run 40 shows both causes:

- pdngen ends an M7 strap flush with the last M8 strap it crosses, and its V7 array
  (``via7_8_32_1600_21_1_78_78``: 21 cuts at a 78 nm pitch in 1.6 um) then stops 4 nm inside the
  strap's end, where the deck asks 11 nm. The partitions' straps start at the VDD M8 strap at
  y 45.48 um and the core's VSS straps end at the VSS M8 strap at 43.88 um.
- the south halo of 1.08 um that commit ``972b470`` gave the partitions' macro grids keeps the
  core grid's M5 and M6 straps out of the strip under each partition too: the M5 straps stopped
  at y 44.30 um, so the rails of the rows there reached a strap only along M1 and M2.

A trial of the floorplan's power grid stage alone, with no south halo, put the core's M6 straps
along the whole width under the partitions (44.636 to 45.308 um) and left the core's VDD straps
32 nm short of the partitions' on the same tracks (45.868 and 45.900 um). With
``pdn_top_ends.tcl`` after pdngen, 1,881 strap ends were extended 16 nm past their V7 arrays
(20 nm of enclosure on the last cut) and the two grids' straps on a shared track now overlap.
A bad input, a VSS piece ending 20 nm from the start of a VDD strap, stopped the stage as it
should::

    M7 strap ends: 1881 extended past their V7 arrays, 0 gaps of one net joined
      M7 VSS and VDD ends 0.02 um apart at x 457.856 um, y 1.8 um
    Error: pdn.tcl, 9 1 M7 strap ends of two nets nearer than the deck's end spacing

Top (rebuilt from synthesis with no south halo on the partitions' grids and with
``pdn_top_ends.tcl``): global routing ran its 30 extra passes and stopped::

    M6              647686        196939           30.41%             2 /  0 / 342
    Total          5428355       1375669           25.34%             5 /  4 / 394
    [ERROR GRT-0116] Global routing finished with congestion.

Run 40, with the halo, ended the same passes with no overflow. The overflow sat at the
south-east corner of ``u_part3`` (x 457 to 459.4 um, y 43.9 to 47.9 um) and in the egress SRAM
field near x 478 um: the core's two M6 straps now ran under every partition (y 44.636 to
45.308 um), in the 1.08 um strip that carries the horizontal wires along the partitions' south
edge. The halo went back (the strap-end script stays, and with the halo it extended 1,878 ends
with no gap to join); the VSS drop stays open.

Run 46: sizing and port buffers, partition (6 threads)
======================================================

The ECO with sizing (as in run 44) and the port step, on run 39's routing: 236 cells sized up,
4 hold buffers, 2 port buffers, 576 nets touched and 602 left without wires; the router took
2,090 violations to 0 in five passes. After extraction setup was -30.25 ps (TNS -1,463 ps),
worse than before the stage, and after 511 swaps the worst path to a register was -20.07 ps
(TNS -83.7 ps) on the flow's extraction, against -14.37 ps for run 45 on the same measure. The
rerouted nets of the sized cells came out slower than the global routes the resizer had
estimated them on, so sizing left the stage; the outputs met (worst ``scan_out[1]`` +4.6 ps).
The run was stopped before the final report.

Run 47: the ECO on run 40's top with every wire routed again (8 threads, commit ``520bc2c``)
============================================================================================

``eco_route.tcl`` as committed, with ``ECO_REROUTE_ALL``, on run 40's routing, then fill, the
swaps, the final report and the GDS with run 48's partition views (00:37 to about 01:49). The
repair was that of run 43 (6 slew buffers in 8 nets, 651 hold buffers); no output port qualified
for a port buffer, since the top's late outputs are driven through repeaters on nets of one load.
The router took the whole block from 14,507 violations to 0 in seven passes (48 min with the
repair). On the flow's extraction setup came out at -24.81 ps (TNS -135 ps) before the swaps and
-12.60 ps (TNS -14.6 ps) after 18 of them, hold at +2.32 ps.

``signoff run --only routing,lvs,parasitics,slack,clocks,electrical,equiv,placement,power,grid``
and ``--only drc,ir`` beside it: routing, LVS, parasitics, equiv, placement, power and grid pass.
The scan-enable slew of run 42 is gone; of electrical only ``port_buffers`` fails (the 1,296
channel ports). Slack::

    fail output_setup/func/SS: -0.048473 ns (at least 0), u_part3/scan_out[0] to scan_out[24];
         9 of 1202 endpoints miss, by 0.1167 ns in all
    fail hold/func/FF: -0.003078 ns (at least 0), scan_in[4] to u_part0/scan_in[4];
         2 of 13304 endpoints miss, by 0.004507 ns in all

Hold went from -14.5 ps on 190 endpoints (run 42) to -3.1 ps on 2, both top scan inputs wired
straight to a partition's pin. The worst output now leaves ``u_part3``'s ``scan_out[0]``, whose
port buffer (a ``BUFx2``) drives 23.9 fF of top wire to the first repeater at a 104 ps slew; the
arc from the partition's clock pin is 292.7 ps. Clocks fail as in run 42 (port skew 81.2 ps at
SS on 459 of 1,133 sampler registers, clock slew 149.6 ps at TT on 36 pins): the tree is run
40's. The drop on VSS is 9.03% (63.2 mV at 409.0, 44.8 um): the power grid is run 40's.
DRC (198 of 990 windows, 39 min at 8 threads)::

    fail rule/V1.S.2: 1 ... at (16.37, 60.11) in qdp_top
    fail rule/V7.M7.EN.1: 470 ... at (458.13, 43.86) in qdp_top, (459.41, 45.50) in qdp_top,
         (459.92, 45.50) in qdp_top and 467 more

The V7 markers lie at the two kinds of strap end that ``pdn_top_ends.tcl`` extends (the core's
VSS straps ending at y 43.88 um and the partitions' VDD straps starting at 45.48 um); this top
still has run 40's power grid, so the script has not yet run under a routed top. The V1.S.2
marker stands where run 40 had it although every wire was routed again: the router places that
cut so by rule, since the technology LEF lacks the corner rule.

Run 48: the committed ECO on run 39's partition (6 threads, commit ``520bc2c``)
===============================================================================

``make views-part signoff-part PART_CORES=6`` in a clone with run 45's build folder, from the ECO
stage on (00:36 to 02:26). The stage: 4 hold endpoints and 4 hold buffers, port buffers for
``scan_out[2]`` (-8.7 ps) and ``scan_out[0]`` (-27.5 ps), 12 nets touched; the router took 66
violations to 0 in four passes; 431 swaps; setup -14.42 ps (TNS -33.1 ps) and hold +5.39 ps on
the flow's extraction. Sign-off::

    SIGNOFF OPEN qdp_part (not signed off): 26 passed; open: slack; not applicable: frozen,
    antenna, rebuilt, levels, goals, faults, record

    OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.014419 ns (at least 0), u_scheduler.beat_has_groups$_SDFFE_PN0P_/QN
             to u_deriv.lanes[0].subtractor.stage1_second[2]$_DFFE_PP_/D; 8 of 12015 endpoints
             miss, by 0.03311 ns in all

Every output meets its budget; hold is +5.4 ps at FF, +12.4 at TT and +22.6 at SS; DRC, LVS,
routing, parasitics, clocks, electrical, IR and every other check pass. The last miss is one path
of 18 logic levels: ``beat_has_groups`` (a scan flop) drives a 62-load buffer tree, and the wire
to the far load costs about 100 ps at its ``AND2x4``. Threshold-voltage swaps cannot reach it and
sizing after routing made it worse (run 46); it needs that register's fanout split before
placement.
