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

The run was in its fourth iteration (of at most 12) when the session closed, so whether the
pin columns now route clean is open; the router's report after the fifth iteration will say
where what is left stands.
