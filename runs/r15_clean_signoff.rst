=============================================
``make signoff`` from a clean checkout
=============================================

Runs 31 and 32: one ``make -j2 signoff PART_CORES=12 TOP_CORES=12`` in a fresh clone of commit
``3e015c9`` with an empty build folder, started at 23:46; the top's verdict came at 05:04 (5 h
18 min), and the run was stopped at 05:30 during its own checks, when the session ended. Before the
top's sign-off began, the clone was moved to commit ``2fe9c0c``, which differs from ``3e015c9``
only in ``signoff/pending`` (the top's LVS row removed, since ``--only lvs`` had passed on run 29
merged with the renamed partition view). With ``-j2`` the partition's sign-off ran beside the
top's flow.

Run 31: partition
=================

Synthesis to its views took 2 h 17 min, with detailed routing 64 min at twelve threads. Every stage
came out as in run 25 at eight threads: the router's violations went 20,728, 4,478, 3,711, 139,
5 and 0, the final report gives -18.82 ps, and the views (LEF, Liberty at three corners,
insertion 139.2 ps at SS, 81.9 at FF) are identical to run 25's byte for byte. So the top
started from the same views as run 29.

The sign-off run gives SIGNOFF OPEN, as for run 25: 24 checks pass, and drc, slack and clocks
fail as listed in ``signoff/pending``::

    drc rule/V1.S.2 1 of 'Min. corner-to-corner spacing between two V1 instances ...' at (9.78, 64.43)
    slack setup/func/SS -0.018817 ns (at least 0), ... 21 of 12015 endpoints miss, by 0.07075 ns in all
    clocks slew/func/TT 74.334 ps (at most 60), u_xbar.sram_write_data[240]$_DFF_P_/CLK; 7 of 5659 pins over

Run 32: top
===========

The top's synthesis ran beside the partition's flow; from the partition's views to GDS the top
took 2 h 9 min (global routing with repair 32 min, detailed routing 45 min, final report 11 min).
Again every stage came out as in run 29: the router's violations went 14,159, 2,133, 916, 26 and
0, and the final report gives -85.89 ps and 63,181 um2 (67%). The merged GDS holds the
partition's via cells under their new names (14 cells ``qdp_part_VIA_*``).

The sign-off run gives SIGNOFF OPEN in 52 minutes: 24 checks pass, among them structure (with the
allowed sampler header bits) and LVS, which failed in run 29. Misses, all in ``signoff/pending``::

    drc rule/M7.S.2 112 of 'Min. vertical spacing between M7 : 40nm' at (457.87, 45.87) ...
    drc rule/V1.S.2 2 of 'Min. corner-to-corner spacing between two V1 instances ...'
    drc rule/V7.M7.EN.1 229 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' ...
    slack setup/func/SS -0.031501 ns ... 4 of 13310 endpoints miss
    slack output_setup/func/SS -0.071101 ns ... to scan_out[38]; 12 of 1202 endpoints miss
    slack hold/func/FF -0.045955 ns (at least 0), sc3_desc_valid to u_part3/desc_valid; 501 of 13304 endpoints miss
    clocks port_skew/func/SS/core_clk 0.12867 ns (at most 0.04545) ... 1027 of 1133 port registers over
    clocks slew/func/TT 87.468 ps (at most 60), u_reg_port.hdr_tag[12]$_SDFF_PN0_/CLK; 42 of 5229 pins over
    electrical slew/func/SS 29 pins over; worst _25912_/B 0.3486 ns (at most 0.32)
    electrical port_buffers 1296 ports meet logic with no buffer or pad between
    levels qdp_part no run of its own has judged this GDS

The gds/cells failure and the ten M6.AUX.3 markers of run 29 are gone with the renamed cells. The
level check now fails for another reason: the top merges the renamed copy of the partition's GDS,
which the partition's own sign-off did not read. The M7 markers come from the top's power grid
(record :doc:`r14_tree_trials_eco`), mended after this run.

Own checks
==========

The own checks started after the top's sign-off, at 05:04, and had not all finished when the
session had to end at 05:30: the flat timing at FF and the three negative-test targets
(``test-scan-shift``, ``test-reset-x``, ``test-checks``) were still to run, so ``make signoff``
did not reach its last step and wrote no exit status for ``own-checks``. What ran, on runs 31 and
32:

- scan shift: PASS on the partition (8 chains, longest 708) and the top (40 chains, longest 742;
  11 minutes).
- reset: PASS, 6 control outputs of the partition and 12 of the top known after reset.
- figures: PASS; SLVT 14.0% and 4.4%, partition 49.9% over the free core (52.4% in the
  floorplan's form), aspect 1.199; top aspect 3.104, channels 10.368 um.
- rules: FAIL at both levels, clock trunk shapes off their layers away from pins (partition 246
  on 30 nets, top 355 on 31 nets); reserved M7 tracks and padding pass.
- flat timing at SS: FAIL, as for runs 25 and 29: core_clk insertion 629.3 ps (limit 600), skew
  234.9 ps (limit 100), and the parasitics of nets that cross into a partition stay partial;
  reg_clk passes (156.9 ps, skew 60.4 ps).

So the flow and ``signoff run`` of both levels ran end to end from the clean checkout in one
``make`` (5 h 18 min to the top's verdict); the own checks' last targets have not yet run in it.

