===========================================
Threshold-voltage ECO on the routed levels
===========================================

Run 35: the change stage ``flow/scripts/eco_vt.tcl`` on copies of run 31's partition and run
32's top (``5_3_fillcell.odb``, routed and row-filled), two threads each, in scratch folders.
Each level is first extracted in a session of its own (``extract_routed.tcl``, one minute); the
change session reads that SPEF for both corners and lets the resizer make one kind of move only,
a swap to the cell's faster twin of the same footprint (``repair_timing -sequence vt_swap
-match_cell_footprint`` with every other move switched off). The stage then compares every
instance with its state before: a new, removed or moved cell, a changed connection or a master
of another footprint stops it. No cell moves. The stage compared cells and connections only,
not wires: in run 39 the database it wrote had lost the wires of every net on a swapped cell
(753 nets for 314 swaps), which sign-off found as opens. Run 35's figures below rest on the
extracted wires read before the swaps, and its databases were not judged by sign-off. The stage
is mended in record :doc:`r18_clean_signoff_eco`.

Partition
=========

The flow's extraction gave the sign-off run's figures to the hundredth of a picosecond::

    eco_vt: before the change, on the extracted wires
    worst slack max -18.82
    tns max -70.74
    worst slack min 6.26

With a margin of 3 ps, 62 cells took their faster twin (RVT or LVT to SLVT) in four minutes::

    [INFO RSZ-0051] Resized 62 instances: 0 up, 0 up match, 0 down, 62 VT
    eco_vt: after the swaps
    worst slack max 3.51
    tns max 0.00
    worst slack min 6.26

Hold is unchanged. Without ``-match_cell_footprint`` and the switches, the same call also sized
one buffer up (``BUFx2`` to ``BUFx3``, a wider cell) and swapped the inputs of two gates; on that
bad input the stage stopped as it must::

    eco_vt: 3 changes that are not swaps of one footprint:
      _47346_ changed its connections
      _47376_ changed its connections
      place8608: BUFx2_ASAP7_75t_SL to BUFx3_ASAP7_75t_SL, another footprint
    Error: eco_vt_bad.tcl, 96 eco_vt: the change is not a threshold-voltage swap alone

Without ``global_route -start_incremental`` ahead of the swaps, openroad stopped on signal 11 in
``grt::GlobalRouter::addDirtyNet``, called from ``odb::dbInst::swapMaster``: the global router
is told of every swapped cell and needs its grid loaded.

Top
===

The top's flow figures before the change are its final report's (-85.89 ps setup, -82.98 ps hold
on the flow's views; sign-off reads -31.5 ps setup on four register endpoints, -71.1 ps at
``scan_out[38]`` and -46.0 ps hold at FF). 29 swaps took setup TNS from -714.1 to -445.6 ps, and
left the worst path as it was::

    [INFO RSZ-0051] Resized 29 instances: 0 up, 0 up match, 0 down, 29 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    eco_vt: after the swaps
    worst slack max -85.89
    tns max -445.61

That path, from ``u_port_tx.smp_data[70]`` (clock at 607.8 ps at SS) to ``scan_out[38]``, is
already SLVT: the register's output crosses the die through seven wire buffers (``BUFx12f``,
313 ps from its output to the port buffer), since the stitch ends the chain far from its port.

Decision
========

The stage goes into ``make`` at both levels after row fill, ahead of the final report and the
views (commit ``14b834f``). It has not yet run in a full ``make signoff``: runs 33 and 34 were
started before it.
