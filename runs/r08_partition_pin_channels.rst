===================================
Partition routing at the SRAM pins
===================================

Run 12 (commit ``2cc5314``, eight threads) was resumed from its global-routed database. Its
detailed routing passed the point where runs 8 and 10 failed, then stopped converging:

==========  ==========
Iteration   Violations
==========  ==========
0           24,058
1           7,572
2           6,865
3           2,306
4           2,063
5           1,957
6           1,893
7           1,876
8           1,855
==========  ==========

The router's report after iteration 5 puts every one of its 1,957 violations inside the two
6 um channels between the paired staging SRAMs (x 29.0 to 35.1 um and 71.4 to 77.5 um, over the
SRAMs' full 33.6 um height): 1,398 on M5, 407 on M4, 128 on V4 and V5; 1,105 end-of-line
keep-outs, 230 shorts, 213 spacing. Their nets are the SRAMs' read and write data::

    violation type: Lef58EolKeepOut
    1730 net:u_staging.g_bank.u_sram.read_data
    1472 net:sram_write_data

Each SRAM has 212 pins in one column on its M4 edge, 0.144 um apart, and each channel holds two
such columns facing each other, 424 pins. Their M4 stubs must go up to M5 right at the macro
edge, and with M4 obstructed over the SRAM the M5 stubs of neighbouring pins, three M4 tracks
apart, break the end-of-line rule. Global routing does not model pin access and showed no
overflow.

The run was stopped at iteration 8 and its detailed routing was run again from the same
global-routed database with the iteration count capped at 6 (run 16, ``DETAILED_ROUTE_END_ITERATION``
on the command line, same thread count), so that the partition reaches GDS and sign-off with
its violations counted. The cause is open: the pin channels need to be wider, or the SRAM pins
to face open area rather than each other, which is a floorplan change and a new partition run.

Run 16 repeated run 12's counts exactly through iteration 5 (same thread count) and ended there
with 1,893 violations, no antenna violation and 4 open SRAM write-mask nets. Fill, the final
report (setup -44.9 ps, hold +2.5 ps, 6,799 um2 of standard cells at 52%) and the GDS followed,
then the views one corner a session: mean register insertion 139.7 ps at SS, 82.2 ps at FF and
103.0 ps at TT from extracted parasitics. The partition's sign-off is in
:doc:`r10_partition_signoff`.
