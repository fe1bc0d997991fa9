# Tyrone-QDP

Tyrone-QDP is the quad derivative and gradient packing unit of a shader core. It sits between
the register-read stages of the four sub-cores and the texture sampler. Each sub-core sends a
64-bit descriptor and register-major operand beats (eight FP32 lanes a beat). A partition
computes coarse or fine screen-space derivatives of u and v, converts array layers to integers,
passes explicit gradients through, and packs the lanes into quad-major records in four staging
SRAMs. The top merges the four partition links in issue order through a sixteen-SRAM egress
buffer onto a 1,024-bit credit-controlled sampler port, and holds a small register file behind
a request/acknowledge port. The target is ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C).

![Routed top level, run 47](runs/pictures/qdp_top_route.png)

![Routed partition, run 48](runs/pictures/qdp_part_route.png)

The design is **not signed off**. `make -j2 signoff PART_CORES=12 TOP_CORES=12` ran end to end
from a clean checkout with an empty build folder at commit `fe697df` (runs 39 and 40,
[record](runs/r18_clean_signoff_eco.rst)): both flows to GDS, the partition's views, `signoff
run` on `qdp_part` and then `qdp_top`, and the project's own checks, in 4 h 41 min. Its ECO stage
left wires missing, and has since been mended (commit `680a53f`) and extended by a repair with
buffers after routing (commit `520bc2c`: slew, hold, and a buffer for late output ports; the top
routes every wire again). Runs 47 and 48 ran that stage of `520bc2c` on the routing of runs 39 and
40 in scratch clones, with the final report, GDS and views
([record](runs/r19_eco_route_pdn_ends.rst)). The partition's sign-off of run 48 passes 26 checks
and is open on one: setup -14.4 ps on 8 endpoints of one path. The top (run 47, sign-off of the
layout items) is open on output setup, 2 hold endpoints at -3.1 ps, clocks, the channel port
buffers, DRC, IR and levels. The flow of `520bc2c` and the power grid change of `de924b4` have
not yet run in one `make signoff`; the top of run 47 still has run 40's power grid and clock tree.
The figures below come from runs 47 and 48 where a row names them, else from the runs named.

## Targets and results

Figures come from the runs named (run table: `runs/table.rst`): runs 39 and 40 are the clean
`make signoff` of commit `fe697df`; runs 47 and 48 are the ECO stage of commit `520bc2c` on their
routing, with the final report and GDS; run 48 is the partition's whole `signoff run`, run 47 the
top's layout items (routing, LVS, parasitics, slack, clocks, electrical, equiv, placement, power,
grid, DRC, IR). Timing is setup at SS (0.63 V, 100 C) with 5% derates,
27 ps uncertainty, scan flops and clock gates; hold is at FF. Top figures rest on the
partition's abstract and the typical-only SRAM views, and partition paths through its SRAMs on
their typical-only views, so those are estimates.

| target | goal | result | source |
|---|---|---|---|
| coarse sample, all four sub-cores | at most 12 cycles | 12 | bench `workload` |
| fine sample | at most 16 cycles | 16 | bench `fine` |
| last operand beat to first `smp_valid` | at most 18 cycles | 18 | bench `latency` |
| other kinds: coarse+array, fine+array, explicit, explicit+array | 16, 20, 24, 28 cycles | 16, 20, 24, 28 | bench `random` |
| partition cells (estimate / ceiling) | 25,000 / 50,000 | 36,298 (synthesis) | run 39 sign-off |
| top own cells (estimate / ceiling) | 15,000 / 30,000 | 24,299 (synthesis) | run 32 sign-off |
| partition setup | WNS 0 at sign-off | -14.4 ps at SS on 8 of 12,015 endpoints, TNS -33.1 ps, one path; outputs pass (paths through the SRAMs are estimates) | run 48 sign-off |
| partition hold at FF | 0 or more | +5.4 ps | run 48 sign-off |
| top setup and hold | WNS 0 at sign-off | register setup passes at SS; output setup -48.5 ps at `scan_out[24]` (9 endpoints, from `u_part3`'s `scan_out[0]`); hold -3.1 ps at FF on 2 endpoints, top scan inputs wired to partition pins (estimates) | run 47 sign-off |
| partition outline | 54% utilization, 1:1.2 | 106.70 x 127.98 um; 53% in the flow's measure (6,959 um2 of cells), aspect 1.199 | run 39, `make figures-part` |
| top outline | about 3:1 | 546.48 x 176.04 um, 3.104:1 | run 40, `make figures-top` |
| channels between partitions | at most 12 um | 10.368 um | run 40, `make figures-top` |
| SLVT share | at most 35% of cells | partition 14.4%, top 2.4% (routed) | runs 39 and 40, `make figures` |
| global route overflow | none | 0 at both levels | runs 39 and 40 |
| partition clocks | slew 60 ps, port skew 45.45 ps | pass; insertion 138.8 ps at SS | run 48 sign-off, run 39 views |
| top clocks | slew 60 ps, port skew 45.45 ps | clock slew 149.6 ps at TT on 36 pins; sampler port skew 81.2 ps at SS on 459 of 1,133 registers | run 47 sign-off (run 40's tree) |
| partition DRC, LVS, IR | clean | DRC, LVS and IR pass | run 48 sign-off |
| top DRC, LVS, IR | as specified | LVS passes; DRC: V7.M7.EN.1 470 and V1.S.2 1 in 198 of 990 windows; IR drop on VSS 9.0% (63.2 mV at 409.0, 44.8 um) against 2% | run 47 sign-off (run 40's power grid) |
| rule report | clean | trunk shapes off their layers: partition 119 on 25 nets (M5-M6), top 621 on 31 nets (M6-M7); reserved M7 tracks and padding pass | runs 39 and 40, `make rules` |
| RTL line / branch coverage | at least 90% | partition 100% / 99.6%; passes at both levels | runs 39 and 40 sign-off, `make ci` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | partition 29 / 18, top passes | runs 39 and 40 sign-off |
| flat insertion delay (600 ps), skew (100 ps) | as specified | core_clk 585.6 ps and skew 188.9 ps at SS, 380.1 ps and 137.2 ps at FF; every crossing net annotated; setup -157.8 ps at SS on a scan input path, hold -14.5 ps at FF | `make flat-timing` on runs 41 and 42 |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`) and the review table
(`doc/design_review.rst`, R1 to R17 and D1 to D4); the Python reference model with its bank
schedule check; the Murphi model of the egress merge (`make model`, 1.7 million states, no error);
the full RTL of both levels at its real size with all 32 SRAMs, now frozen; the self-checking
testbench, whose twelve runs pass and meet the three locked goals; lock, design, bench, coverage
and mutants of `signoff` on both levels, in CI; the constraints of both levels and modes; the
crossing entries of the top; synthesis, floorplan, scan, power grid, placement, clock tree,
global and detailed routing with no violation left, fill and GDS of both levels; the partition's
views; `make signoff` end to end from a clean checkout (runs 39 and 40). In runs 39 to 42 these
sign-off checks pass at both levels: design, bench, coverage, mutants, gatesim, equiv, rtl,
structure, crossings, placement, macros, grid, corners, sdc, constrained, exceptions, power;
routing, LVS and parasitics pass with the mended ECO stage (runs 41, 42, 47 and 48). The
partition of run 48 passes every sign-off check but slack (DRC, IR, clocks and electrical among
them); the top's scan-enable slew and its hold misses of run 42 were repaired by the ECO stage of
`520bc2c` (run 47). Own checks of runs 39 and 40: scan shift
through the partition's 8 chains and the top's 40, four-state reset simulation (6 and 12 control
outputs known), SLVT share, outlines, aspect and channel widths, reserved M7 tracks and padding,
and the negative tests of the own checks.

Open (each sign-off failure stands in `signoff/pending`):
- The ECO stage of commit `520bc2c` and the top's strap-end change of `de924b4` have run only on
  the routing of runs 39 and 40 (runs 47 and 48) and, for the strap ends, on the floorplan's power
  grid stage; not yet inside one `make signoff`.
- Partition setup (run 48): -14.4 ps at SS on 8 endpoints of one path, from
  `u_scheduler.beat_has_groups` through 18 logic levels, behind a 62-load buffer tree whose wire
  to the far load costs about 100 ps. Swaps cannot reach it and sizing after routing made it
  worse (run 46); splitting that register's fanout before placement is the next step, which is an
  RTL or synthesis change. The V1.S.2 corner spacing of runs 25 and 31 (router cuts beside the V1
  inside ICGx8DC clock gates, a rule the technology LEF lacks) fell in no window drawn at the
  partition; the top shows one.
- Top timing (run 47): output setup -48.5 ps at `scan_out[24]` on 9 endpoints, the worst from
  `u_part3`'s `scan_out[0]`, whose `BUFx2` port buffer drives 23.9 fF of top wire, the others chain
  ends far from their ports; hold -3.1 ps at FF on 2 top scan inputs wired straight to partition
  pins. The 1,296 channel ports have no buffer of their own.
- Top clocks (run 47, run 40's tree): sampler port skew 81.2 ps at SS against 45.45 on 459 of
  1,133 registers, clock slew 149.6 ps at TT on 36 pins. In flat timing (runs 41 and 42) core_clk
  insertion is within its limit (585.6 ps at SS) but the skew is 188.9 ps at SS and 137.2 ps at
  FF against 100.
- Top DRC (run 47, run 40's power grid): V7.M7.EN.1 470 at the M7 strap ends by the partitions'
  south edge, which `pdn_top_ends.tcl` (commit `de924b4`) now extends after pdngen, not yet under
  a routed top; V1.S.2 1 at (16.37, 60.11 um), the LEF's missing corner rule.
- Top IR drop (run 47): VSS 9.0% (63.2 mV) against 2% at (409.0, 44.8 um). The VSS rail of the last
  row under each partition lies in the partition grid's south halo, which keeps the core's M5
  straps 0.5 um short of it; removing the halo put two M6 straps in that strip and global routing
  overflowed 394 times (run 45), so the halo stays and the drop is open.
- Rule report, both levels: clock trunk shapes run below the planned layers (partition 119 on 25
  nets off M5-M6, top 621 on 31 nets off M6-M7, runs 39 and 40). The flow sets no layer range
  for the trunk nets in detailed routing.
- Flat timing (runs 41 and 42, every crossing net annotated; not run on runs 47 and 48): setup
  -157.8 ps at SS on a scan input path into a partition, hold -14.5 ps at FF, and the core_clk skew
  above. On runs 39 and 40 the check also failed its parasitics item where the old ECO stage
  dropped wires.
- Surviving mutants, the same in the sign-off bench runs of both levels at commits `621926c` and
  `1e14b8a` (the twelve copies of `beat_has_groups` did not move the draw). Partition draw: 18
  (all), 102 and 103 (control). Top draw: 18, 24 (all), 95 and 102 (control). The mutants check
  runs only the bench, which cannot set `SUBTRACTORS`, so all seven still count there:
  - Partition 103 (slot 1 of entry 2 never leads bank 3) is caught by the partition unit test at
    five subtractors, where a group can start with a word whose partner was written with the
    group before. `make test-variants` applies the same change to a copy of the RTL and sees the
    unit test stall.
  - Partition 18, top 24 and top 102 cannot change a write at any legal subtractor count. Each
    derivative word pair fills one bank word and is split between two groups only at the last
    slot of one and slot 0 of the next (three and five subtractors), and slot 0 and slot 3 of a
    group never share a bank. So slot 1 is matched exactly when its partner in the same group
    is (partition 18), slot 3 never competes with slot 0 for a bank (top 24), and a word of
    another entry never shares a bank row with slot 1 (top 102). The schedule check tests these
    facts for every kind, live-quad pattern and two to six subtractors.
  - Top 95 stalls the subtractors for one cycle in mixed traffic only (8 cycles in the twelve
    runs). The same change, emulated over 1,530 single messages of every kind and live-quad
    pattern, 3,000 random ones with operand gaps and 1,380 steady streams, left every latency
    and rate that the specification states unchanged. Only a cycle-exact model of the scheduler
    would see it, and the schedule model has not been compared cycle by cycle with the RTL in
    mixed traffic.
  - Partition 102 and top 18 are reset terms whose flops reload from state that the reset
    clears within three cycles; the specification's minimum reset is 28 cycles, and the
    mid-traffic resets of the bench do not show them.
  These are arguments backed by simulation and the schedule check, not proofs.
- The bench's design check allows twelve runs, and both levels use all twelve.

## RTL freeze

The RTL is frozen from commit `d217604` (the last RTL change, which made the derivative stages
and the scheduler queue entries load by enable after the clock tree trials of
[run 6 and 7](runs/r05_clock_gate_trials.rst)). A later RTL change needs a reason from a
report, a review or a failing test; the RTL and the SRAM models have not changed since. The
outlines as built:

| level | die (um) | core (um) | utilization |
|---|---|---|---|
| partition | 106.704 x 127.980 (runs 16 to 41) | 1.080 1.080 105.624 126.900 | 53.6% planned (cells with 15% growth and SRAMs over the core); routed (run 39): 52.4% in that form, 49.9% of cells and taps over the free core; 6,959 um2 with fill (53% in the flow's measure) |
| top | 546.480 x 176.040 (from commit `e2c8488`, runs 21 to 42) | 1.080 1.080 545.400 174.960 | partitions and SRAMs as macros; routed (run 40): 66.2% of cells and macros over the core, 13.6% of cells and taps over the free core; 66% in the flow's measure |

## Building and testing

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the model's tests, the unit vectors, the testbench with the RTL's assertions enabled and
its two deliberate failures, `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the partition flow through global placement with its checks, `signoff run --early` on
both levels, and the floorplan and scan target check.
Its steps run side by side with thread counts that follow from `CORES`. On clean checkouts with
`CORES=4`, held to four cores of the shared machine, `.ci/run` took 29 min (1,733 s at commit
`5eaf886`, load average about 16 on its 15 cores) and 34 min (2,025 s at commit `5ef0084`, load
about 21), against 50 min (2,972 s) for the serial order of commit `1e14b8a` at a load of about
16. With 15 idle cores we expect about 14 min, the length of the partition flow through global
placement, which is then the longest chain.

The sign-off of both levels, from a clean checkout to GDS (4 h 33 min to the top's verdict at
twelve threads in runs 39 and 40, with the partition's sign-off beside the top's flow, 24 threads
on 15 cores; each tool's thread count is pinned, so only the times depend on it). The ECO stage
of commit `520bc2c` adds about 30 minutes at the partition and, since the top routes every wire
again, about 50 at the top, measured at six and eight threads in runs 48 and 47:

    make -j2 signoff PART_CORES=12 TOP_CORES=12

It builds the partition to GDS and its views, the top to GDS, runs `signoff run` on `qdp_part`
and then `qdp_top` (recording `runs/signoff.csv`), then the project's own checks of the routed
levels and their negative tests. Other targets:

| target | what it does |
|---|---|
| `make place-part`, `cts-part`, `grt-part`, `route-part`, `final-part` | partition flow up to the named stage (results under `build/`) |
| `make views-part` | the partition's LEF, GDS and Liberty views and its mean clock insertion, one corner a session |
| `make place-top`, `cts-top`, `grt-top`, `route-top`, `final-top` | top flow up to the named stage |
| `make scan-shift`, `make reset-x` | scan shift simulation through every chain, four-state reset simulation |
| `make figures`, `make rules`, `make flat-timing` | SLVT share, utilization, outlines and channels; rule report; flat timing of both levels at SS and FF |
| `make test-scan-shift test-reset-x test-checks` | the negative tests of the own checks |
| `make early` | `signoff run --early` on both placed levels |
| `make check-floorplan` | placed databases and flow settings against the floorplan and scan targets |
| `make model` | the Murphi model of the egress merge (outside CI; needs the Debian package rumur) |

`CORES` (8 by default) sets the threads of both levels, `PART_CORES` and `TOP_CORES` those of
one. `build/` holds every result and may be a link to a cache folder. `make` rebuilds every result
from the committed files, and a stage restarts when the content of its inputs changes.

Tools the project needs: `signoff` (the sign-off command; only its SIGNOFF PASS signs the design
off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, Python 3 with numpy and pytest, and rumur for `make model`.

## Hand-off views

`make handoff` writes the views of both routed levels for the shader core's integration under
`build/handoff/qdp_part` and `build/handoff/qdp_top`, one OpenROAD session for each corner and
each mode, after `make final-part views-part final-top` (it starts no flow stage). On the routed
databases of runs 48 and 47 at three threads it took 31 min on a loaded machine, 16 min for the
partition and 15 for the top, each with three corner sessions of 2 to 2.5 min and six constraint
sessions. Its completeness check compares the ports of the abstract, the netlist and every
Liberty file, and requires the top's reserved M7 tracks to be open in the abstract.
`make test-handoff` feeds that check nine bad copies and the two good folders. `make
handoff-timing` times each level from its hand-off views alone in `sta` at SS and FF (logs under
`build/handoff`). The placement, pins, clocks and budgets of the top are described in
`doc/integration.rst`.

| view | files | target | made by | rests on |
|---|---|---|---|---|
| layout | `LEVEL.gds` | `handoff-part`, `handoff-top` | the flow's final GDS, copied | routed database (the top's holds the partition's layout) |
| abstract | `LEVEL.lef` | as above | `write_abstract_lef -bloat_occupied_layers`, with the top's M7 obstruction split to leave every reserved track open | routed database |
| netlist | `LEVEL.v` | as above | `write_verilog` without taps, fill and decap cells | routed database |
| timing models at SS, FF, TT | `LEVEL_slow.lib`, `_fast.lib`, `_typical.lib` | as above | `write_timing_model` from the flow SDC without its input drivers, with propagated clocks and the session's SPEF | **estimates**, since paths through the SRAMs use the typical-only `fakeregfile` views at every corner. The top's also rest on `build/qdp_part/views`, whose models carry no wire parasitics (see below) |
| parasitics | `LEVEL_slow.spef`, `_fast.spef`, `_typical.spef` | as above | `extract_parasitics` with the kit's rules | routed wires only. The kit has one rule set, so the three files differ only in their date line. The top's leaves the partitions' wires to their own SPEF |
| clock insertion | `LEVEL_clocks_CORNER.txt` | as above | late register and macro clock arrivals in each corner's session | as the timing models (**estimates** at the top) |
| constraints | `LEVEL_func_CORNER.sdc`, `LEVEL_shift_CORNER.sdc` | as above | `write_sdc` after reading the mode's files of `signoff/LEVEL.toml`, one session a mode and corner | committed SDC, with the port budgets fixed to the reference pin that the routed tree gives at that corner |
| checksums | `SHA256SUMS` | as above | `sha256sum` | the files above |

The partition views of `make views-part` (`flow/scripts/write_views.tcl`) are written after an
extraction whose result is never read back into the timer, so they carry no wire parasitics. On
run 48 the partition's mean register insertion at SS is 138.8 ps in those views and 194.6 ps in
the hand-off models, which read the SPEF, and the clock to output of `link_valid` at the smallest
load is 249.4 ps against 327.2 ps (`scan_out[0]` 250.3 against 360.1 ps). The top of run 47 was
built and timed on the lower figures. From the hand-off views alone, `make handoff-timing`
gives the sign-off figures of run 48 (setup -14.42 ps at SS on 8 endpoints, hold +5.39 ps at FF)
and, with `HANDOFF_PART_MODELS=build/qdp_part/views`, those of run 47 (output setup -48.47 ps on
9 endpoints, hold -3.08 ps on 2). On the hand-off partition models the top's setup at SS is
-187.79 ps on 26 scan outputs and its hold at FF -23.38 ps on 880 partition channel inputs.

## Where things are

| folder | contents |
|---|---|
| `rtl/part`, `rtl/top`, `rtl/lib` | RTL of the partition, the top and the wrappers (SRAMs, clock gate, synchronizers) |
| `rtl/macros` | behavioural models of the two register-file SRAMs with the kit's LEF pins |
| `tb/` | the self-checking top testbench |
| `model/` | Python reference model, bank schedule check and the Murphi model of the egress merge |
| `tests/` | unit vectors, the assertion build of the bench, and the negative tests of the own checks with their bad inputs (`tests/cases`) |
| `flow/` | constraints, ORFS configurations (`config.mk` to placement, `route.mk` from the clock tree on), floorplan generator and Tcl hooks |
| `scripts/` | the own sign-off checks (scan shift, reset simulation, figures, rule report, flat timing), floorplan check and layout picture |
| `signoff/` | sign-off configurations and the specification's limits |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
