# Tyrone-QDP

Tyrone-QDP is the quad derivative and gradient packing unit of a shader core. It sits between
the register-read stages of the four sub-cores and the texture sampler. Each sub-core sends a
64-bit descriptor and register-major operand beats (eight FP32 lanes a beat). A partition
computes coarse or fine screen-space derivatives of u and v, converts array layers to integers,
passes explicit gradients through, and packs the lanes into quad-major records in four staging
SRAMs. The top merges the four partition links in issue order through a sixteen-SRAM egress
buffer onto a 1,024-bit credit-controlled sampler port, and holds a small register file behind
a request/acknowledge port. The target is ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C).

![Routed top level, run 29](runs/pictures/qdp_top_route.png)

![Routed partition, run 25](runs/pictures/qdp_part_route.png)

The design is **not signed off**. `make signoff` has run from a clean checkout with an empty
build folder (commit `3e015c9`, its pending list at `2fe9c0c`; runs 31 and 32, [record](runs/r15_clean_signoff.rst))
through both flows and both `signoff run`s in 5 h 18 min at twelve threads; of its own checks,
scan shift, reset, figures, rules and flat timing at SS ran, and flat timing at FF and the
negative tests had not run when the session ended. It rebuilt both levels exactly as runs 25 and 29 had (the same
router violations iteration by iteration, the partition's abstract and timing views identical byte
for byte), so the
figures of those runs below are also those of the clean run. The partition's `signoff run` gives
SIGNOFF OPEN with three misses, all in `signoff/pending`: setup -18.8 ps at SS on 21 endpoints,
clock slew 74.3 ps at TT on 7 register pins (limit 60), and one DRC marker (V1.S.2). The top's
gives SIGNOFF OPEN: 24 checks pass, and drc, slack, clocks, electrical and levels miss, all in
`signoff/pending`. Its LVS now passes, since the partition's own via cells get names of their own
before the merge. The largest top misses are hold at the channel inputs (-46.0 ps at FF) and the
spread of the top's clock tree (port skew 128.7 ps at SS against 45.45, flat skew 234.9 ps
against 100). Commits after the clean run change the flow for these misses (the clock trees of
both levels, the partition's input hold margin, the top's M7 straps); they were judged at the
stage they change (run 30) and have not yet run to GDS. The RTL is frozen (see "RTL freeze").

## Targets and results

Figures come from the runs named: partition run 25 (routing of commit `fd60d01`, fill of
`95daf11`, sign-off runs at `95daf11` and `09e5d57`) and run 31 (the clean run of commit
`3e015c9`, the same layout), top run 29 (commit `621926c` with the north edge of `575e4af`,
sign-off at `09e5d57`) and run 32 (the clean run, the same layout, merged with the renamed
partition cells), and older runs where a row says so. Run table: `runs/table.rst`. Timing is
setup at SS (0.63 V, 100 C) with 5% derates, 27 ps uncertainty, scan flops and clock gates; hold
is at FF. Top figures rest on the partition's abstract and the typical-only SRAM views, and
partition paths through its SRAMs on their typical-only views, so those are estimates.

| target | goal | result | source |
|---|---|---|---|
| coarse sample, all four sub-cores | at most 12 cycles | 12 | bench `workload` |
| fine sample | at most 16 cycles | 16 | bench `fine` |
| last operand beat to first `smp_valid` | at most 18 cycles | 18 | bench `latency` |
| other kinds: coarse+array, fine+array, explicit, explicit+array | 16, 20, 24, 28 cycles | 16, 20, 24, 28 | bench `random` |
| partition cells (estimate / ceiling) | 25,000 / 50,000 | 36,302 (synthesis) | runs 20 and 25 |
| top own cells (estimate / ceiling) | 15,000 / 30,000 | 24,319 (synthesis) | run 13 |
| partition setup | WNS 0 at sign-off | -18.8 ps at SS, 21 of 12,015 endpoints, TNS -70.8 ps (paths through the SRAMs are estimates) | run 25 sign-off |
| partition hold at FF | 0 or more | +6.3 ps | run 25 sign-off |
| top setup and hold | WNS 0 at sign-off | setup -31.5 ps at SS (4 endpoints), output setup -71.1 ps; hold -46.0 ps at FF on 501 endpoints at the channel inputs (estimates: partition abstract, typical-only SRAM views) | [run 29](runs/r13_top_routed_views.rst) sign-off |
| partition outline | 54% utilization, 1:1.2 | 106.70 x 127.98 um; 49.9% cells and taps over the free core (52.4% in the floorplan's form), aspect 1.199 | run 25, `make figures-part` |
| top outline | about 3:1 | 546.48 x 176.04 um, 3.104:1 | run 29, `make figures-top` |
| channels between partitions | at most 12 um | 10.368 um | run 29, `make figures-top` |
| SLVT share | at most 35% of cells | partition 14.0%, top 4.4% (routed) | runs 25 and 29, `make figures` |
| global route overflow | none | partition 0 (run 25); top 0 (run 29, with the gap above the partitions blocked) | [run 29](runs/r13_top_routed_views.rst) |
| partition mean clock insertion | at most 220 ps at SS | 139.2 ps (81.9 at FF), extracted | run 25 views |
| partition IR drop, power | within limit | passes, 2.6 mV (0.37%, static, ideal supplies); 59.4 mW | run 25 sign-off |
| partition DRC, LVS | clean | no router violation; sign-off DRC 1 marker (V1.S.2), LVS clean once fill left out the decap cells | [run 25](runs/r11_partition_pin_grid.rst) |
| partition rule report | clean | clock trunk shapes off M5-M6 on 30 nets (246 shapes) | run 25, `make rules-part` |
| RTL line / branch coverage | at least 90% | partition 100% / 99.6%; passes at both levels | run 25 and 29 sign-off, `make ci` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | partition 29 / 18, top 28 / 18 | `make ci` |
| flat insertion delay (600 ps), skew (100 ps) | as specified | 629.3 ps and 234.9 ps at SS, 423.7 ps and 157.8 ps at FF; the flat parasitics check fails (estimates) | `make flat-timing` on runs 25 and 29 |
| top DRC, LVS, IR | as specified | IR and LVS pass; DRC: M7.S.2 (112), V7.M7.EN.1 (229) and V1.S.2 (2) in the windows drawn | run 32 sign-off |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`) and the review table
(`doc/design_review.rst`, R1 to R17 and D1 to D4); the Python reference model with its bank
schedule check; the Murphi model of the egress merge (`make model`, 1.7 million states, no error);
the full RTL of both levels at its real size with all 32 SRAMs, now frozen; the self-checking
testbench, whose twelve runs pass and meet the three locked goals; lock, design, bench, coverage
and mutants of `signoff` on both levels, in CI; the constraints of both levels and modes; the
crossing entries of the top; synthesis, floorplan, scan, power grid, placement, clock tree,
global and detailed routing, fill and GDS of both levels (partition run 25, top run 29), and the
partition's views; `make signoff` from a clean checkout (runs 31 and 32); the top's LVS. In the partition's full sign-off run (SIGNOFF OPEN at commit `09e5d57`) every
check passes but slack, clocks and drc. The own checks of the routed partition pass but the rule
report: scan shift through its 8 chains, four-state reset simulation, physical figures. Of the
routed top: scan shift through its 40 chains, four-state reset simulation (12 control outputs
known), SLVT share, aspect and channel widths, reserved M7 tracks and padding.

Open (each sign-off failure also stands in `signoff/pending`):
- Partition timing and one DRC marker: setup -18.8 ps at SS on 21 endpoints into the SRAM
  write-data registers, clock slew 74.3 ps at TT on 7 register pins, one V1.S.2 marker. The slew
  comes from the staging SRAMs' clock pins on the registers' leaf nets; the tree stage now gives
  each SRAM a clock buffer (commit `1f1f453`; at the tree stage the worst clock pin slew at SS fell
  from 80 to 47 ps and setup after repair rose to +0.1 ps, run 30). An ECO stage on the routed
  database that swaps cells to their faster threshold-voltage twins of the same footprint, so
  that no cell moves and no wire changes (`flow/scripts/eco_vt.tcl`), took run 31's partition from
  -18.82 to +3.51 ps with 62 swaps, hold unchanged at +6.26 ps, on the flow's own extraction,
  which matched sign-off's slack to the hundredth of a picosecond (run 35); it is part of
  `make` at both levels, but has not yet run in a full `make signoff`.
- Rule report, both levels: clock trunk shapes run below the planned layers (partition 246 on
  30 nets off M5-M6, top 355 on 31 nets off M6-M7, run 25 and run 29). The flow sets no layer
  range for the trunk nets in detailed routing.
- Top timing (run 29 and 32 sign-off): setup -31.5 ps at SS on 4 endpoints, output setup
  -71.1 ps at `scan_out[38]`, and hold -46.0 ps at FF on 501 endpoints at the channel inputs.
  The channel inputs are wired straight to the partition pins and kept from repair, so their
  hold rests on the partition's own margin, which its constraints now set at 40 ps (commit
  `68e83e8`, not yet run). The top's tree spreads the registers over 396 to 661 ps at SS
  (routed), and the sampler port registers miss the port skew limit (128.7 ps against 45.45).
  Tree-stage trials (run 30) traced that to the clock gates' 5.75 fF clock pins, weak SRAM clock
  buffers, uneven clock gate clones and a clock wire estimate on the wrong layer; with those
  mended (commit `1f1f453`) the tree stage spreads the registers over 408 to 570 ps instead of 400
  to 627, and the rest lies in the tree's long leaf wires to the east strip. Clock slew reaches
  87.5 ps at TT on 42 pins, signal slew exceeds 0.32 ns on 29 pins, and the 1,296 channel ports
  have no buffer of their own.
- Flat timing (`make flat-timing`) runs on both routed levels but fails its own parasitics check:
  the nets that cross into a partition get their parasitics from two SPEFs that sta does not
  join. With that caveat, core_clk insertion reaches 629.3 ps at SS (limit 600) and skew
  234.9 ps (limit 100), 157.8 ps at FF; the spread lies among the top's own registers.
- Top DRC (run 32): M7.S.2 (112) and V7.M7.EN.1 (229) at the partitions' south edge, and two
  V1.S.2 corner spacings whose cause has not been read. The M7 markers lay where the core grid's M7 straps ended 32 nm from the
  partition grid's straps at the partitions' south edge; the grid now keeps them 1.08 um apart
  (commit `972b470`, checked on the power grid stage only).
- Top level check (run 32): the top merges the partition's layout view with its via cells
  renamed, a GDS that no partition sign-off run has judged; the partition's own final GDS should
  carry the renamed cells, so that both runs judge one file. The partition's own sign-off is also
  still open.
- Surviving mutants, the same in a bench run of both levels at commit `621926c`. Partition
  draw: 18 (all), 102 and 103 (control). Top draw: 18, 24 (all), 95 and 102 (control). No test
  from the specification catches them, and none has been added:
  - Partition 103, top 24 and 102, partition 18 sit on the scheduler's odd slots. With four
    subtractors the derivative words come in pairs (slots 2i and 2i+1 share bank, row and word)
    and are pushed, matched and granted together, so an odd slot never leads its bank and a
    forced match or a dropped request term changes nothing. Monitors on a copy of the RTL over
    the twelve bench runs in all four partitions saw no cycle in which these terms mattered.
    With three or five subtractors (legal values) the logic would be live, but the bench cannot
    set the parameter.
  - Top 95 stalls the subtractors for one cycle in mixed traffic only (8 cycles in the twelve
    runs). The same change, emulated over 1,530 single messages of every kind and live-quad
    pattern, 3,000 random ones with operand gaps and 1,380 steady streams, left every latency
    and rate that the specification states unchanged. Only a cycle-exact model of the scheduler
    would see it.
  - Partition 102 and top 18 are reset terms whose flops reload from state that the reset
    clears within three cycles; the specification's minimum reset is about 27 cycles, and the
    mid-traffic resets of the bench do not show them.
  These are arguments backed by simulation, not proofs.
- The scheduler's bank priority departs from the specification (Write schedule, Pipeline): the
  specification puts B's pending lanes ahead of the queued groups, while `bank_scheduler` lets
  an older message's groups go ahead of the lanes of a beat that carries no derivative group.
  The bench passes with it and meets the locked goals. The RTL is frozen, so the choice between
  amending the specification and changing the RTL is open.
- The flow changes after the clean run (commits `972b470`, `1f1f453`, `68e83e8`) have not yet
  run end to end, and the clean run's own checks stopped before flat timing at FF and the
  negative tests (`test-scan-shift`, `test-reset-x`, `test-checks`). With them, the partition
  reached GDS once from a clean checkout (run 33 at commit `a401125`: final report -27.5 ps, TNS
  -1,613 ps, against -18.8 and -70.8 ps in run 31) before its machine was shut down; that run's
  sign-off, its top (run 34) and two later full runs were lost with their machines
  ([record](runs/r18_clean_signoff_eco.rst)).
- The bench's design check allows twelve runs, and both levels use all twelve.

## RTL freeze

The RTL is frozen from commit `d217604` (the last RTL change, which made the derivative stages
and the scheduler queue entries load by enable after the clock tree trials of
[run 6 and 7](runs/r05_clock_gate_trials.rst)). A later RTL change needs a reason from a
report, a review or a failing test; the RTL and the SRAM models have not changed since. The
outlines as built:

| level | die (um) | core (um) | utilization |
|---|---|---|---|
| partition | 106.704 x 127.980 (runs 16 to 25) | 1.080 1.080 105.624 126.900 | 53.6% planned (cells with 15% growth and SRAMs over the core); routed (run 25): 52.4% in that form, 49.9% of cells and taps over the free core; 6,958 um2 of cells (53% in the flow's measure) |
| top | 546.480 x 176.040 (from commit `e2c8488`, runs 21 to 29) | 1.080 1.080 545.400 174.960 | partitions and SRAMs as macros; routed (run 29): 66.5% of cells and macros over the core, 14.6% of cells and taps over the free core; 67% in the flow's measure |

## Building and testing

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the model's tests, the unit vectors, the testbench with the RTL's assertions enabled and
its two deliberate failures, `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the partition flow through global placement with its checks, `signoff run --early` on
both levels, and the floorplan and scan target check.

The sign-off of both levels, from a clean checkout to GDS (5 h 18 min to the top's verdict at twelve threads in runs
31 and 32, with the partition's sign-off beside the top's flow):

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
