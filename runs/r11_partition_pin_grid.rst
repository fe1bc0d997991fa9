=================================
Partition SRAM pins and M4 tracks
=================================

Run 20: pin columns facing the logic
====================================

Commit ``03ae4e8``, eight threads, from synthesis. The staging SRAMs stood as two R0/MY pairs
back to back (commit ``c332644``), so that each 212-pin column faced about 22 um of logic instead
of the other column across a 6 um channel. The tree split 22 clock gates into 174 clones of at
most 16 registers (``ICGx8DC``); repair after it left setup at +0.85 ps and hold at +8.1 ps with
placement parasitics. Global routing had no overflow; the repair after it took 41 minutes and
left setup at -11.2 ps. Detailed routing did not converge:

==========  ==========  ==========
Iteration   Violations  Minutes
==========  ==========  ==========
0           22,938      24
1           6,645       23
2           5,890       19
3           2,374       10
4           2,153       5
5           2,085       4
6           2,054       4
7           1,947       4
==========  ==========  ==========

The router's report after iteration 5 puts them all at the four pin columns again (y 0 to
30 um): 1,153 end-of-line keep-outs, 258 spacing, 240 shorts, 198 end-of-line spacing; 1,804 of
the 2,085 name an SRAM instance, 1,373 the SRAM write data::

    violation type: Metal Spacing
        srcs: net:sram_write_data\[146\] net:sram_write_data\[149\]
        bbox = (64.4530, 13.6560) - (64.4690, 13.7040) on Layer M4

So the facing columns were not the cause. The SRAM's pins are 0.024 um squares on M4 at its
edge, 0.144 um apart, centred 0.060 um above the SRAM's origin. The horizontal M4 tracks lie at
0.012 + 0.048 n um, so with the SRAM row at y = 1.080 um every pin centre (1.140 + 0.144 k) stood
exactly half a pitch between two tracks, and each access needed a jog beside the SRAM's
obstruction. The violation above sits on pin 87 (y 13.668 um), between the tracks at 13.644 and
13.692 um. The run was stopped after iteration 7.

Fix (commit ``ff7e8aa``): SRAM y on the 0.048 um pitch at both levels, the staging row at
1.104 um and the egress rows at 3.264, 50.496, 97.776 and 145.008 um (``flow/floorplan.py``,
``PIN_Y_GRID``). Detailed routing of the partition is capped at 12 iterations, since runs 12,
16 and 20 gained under 10% from the fifth on.

The floorplan check (``scripts/check_floorplan.py``) now holds every M4 signal pin of the SRAMs
on an M4 track of the die's grid at both levels. It failed on run 24's placed top, at the old
egress rows (``FAIL SRAM M4 pins on M4 tracks: 3328 off, first
u_egress_buffer.g_group\[0\].g_slice\[0\].u_sram.regfile/rdata_out[0] at y 3.348``), and passed
on the partition of run 25 and the top of run 26 after global placement. The same check's padding
rule now accepts a hook that sources ``padding.tcl``: it had failed on the top, whose detailed
placement hook does, and still fails on a hook that does not.

Run 25: SRAMs on the M4 pitch
=============================

Commit ``fd60d01`` (the floorplan of ``ff7e8aa``; the tree and routing settings of ``b72530e``
and ``fd60d01``, read when the tree stage started), eight threads, from the floorplan. Repair
after the tree left setup at +1.56 ps and hold at +9.9 ps (3,233 hold buffers, placement
parasitics). Global routing had no overflow; repair after it, now on the worst fifth of the
violating endpoints, took 17 minutes instead of 41 and left setup at -3.5 ps (6,958 um2 of
cells, 53%). Detailed routing,
against run 20 at the same iterations:

==========  ==========  ==========
Iteration   Run 20      Run 25
==========  ==========  ==========
0           22,938      20,728
1           6,645       4,478
2           5,890       3,711
==========  ==========  ==========

Run 25 was resumed from its saved global route in the next session, at the same eight
threads, and routed clean:

==========  ==========  ==========
Iteration   Violations  Minutes
==========  ==========  ==========
0           20,728      22
1           4,478       23
2           3,711       17
3           139         10
4           5           2
5           0           0
==========  ==========  ==========

The pin columns route once the pins stand on the tracks. The final report gives setup -18.8 ps
(TNS -70.7 ps) at SS on ``u_scheduler.queue_pending[5]`` to ``u_xbar.sram_write_data[170]``, hold
+3.5 ps at FF, no slew, capacitance or fanout violator, no antenna violation and 6,958 um2 of
cells (53%). The views written from it give a mean register insertion of 139.2 ps at SS,
102.6 ps at TT and 81.9 ps at FF.

Sign-off of run 25
==================

The first full ``signoff run`` on run 25's GDS (commit ``621926c``) passed lock, design,
structure, equiv, crossings, placement, grid, size, macros, corners, sdc, constrained,
exceptions, power, ir, bench, coverage, mutants, gatesim and rtl. Routing and LVS failed where
no router violation stood::

    rules/Short/M1 fail 2651 ... _00015_ and inst:FILLER_355_1371 at 75.213 96.984 um
    shorts fail 1200 shorts: link_header[2] to the inside of FILLER_1_327, ...
    wells fail 62 n-wells reach no tap (fill every row): 53.46,32.13 um, ...

``FILLER_355_1371`` is a ``DECAPx4``. The platform's fill list holds the decap cells, which carry
M1 inside, and fill runs after detailed routing, so a decap landed on M1 wires that the router
had laid over empty sites. The SRAM pin channels are placement blockages, which fill leaves
empty, so the rows between two channels (x 48.8 to 60.5 um) kept n-wells without a tap. Run 16's
1,411 shorts, put down then to the unfinished routing at the pin columns, were most likely the
same.

Fix (commit ``95daf11``): fill is a stage of its own after detailed routing at both levels, and
its hook (``flow/scripts/fill.tcl``) sets fillers only (``FILLERxp5`` and ``FILLER`` in the three
threshold voltages) and removes the placement blockages first. Run 25 was filled again from its
routed database; the partition views kept their LEF and Liberty, and only the GDS changed.
