# Tyrone-QDP

Tyrone-QDP is the quad derivative and gradient packing unit of a shader core. It sits between
the register-read stages of the four sub-cores and the texture sampler. Each sub-core sends a
64-bit descriptor and register-major operand beats (eight FP32 lanes a beat). A partition
computes coarse or fine screen-space derivatives of u and v, converts array layers to integers,
passes explicit gradients through, and packs the lanes into quad-major records in four staging
SRAMs. The top merges the four partition links in issue order through a sixteen-SRAM egress
buffer onto a 1,024-bit credit-controlled sampler port, and holds a small register file behind
a request/acknowledge port. The target is ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C).

![Top level after the clock tree, trial run 24 on early partition views](runs/pictures/qdp_top_cts.png)

![Partition after the clock tree, run 25, SRAMs on the M4 pitch](runs/pictures/qdp_part_cts.png)

![Routed partition, run 16](runs/pictures/qdp_part_route.png)

The design is **not signed off**. The last full `signoff run` of the partition (run 16, on
run 16's GDS) gave SIGNOFF FAIL, with each failure listed in `signoff/pending`; the top has no
GDS and no sign-off run yet. The likely cause of the partition's detailed routing stalling at
its SRAM pin columns: with the SRAM row at y = 1.080 um every SRAM pin stood half a pitch between
two M4 tracks, and with the pin columns turned to face the logic (run 20) the violations stayed
there (1,947 after 8 iterations). The SRAMs of both levels now stand on the M4 pitch (commit
`ff7e8aa`), and partition run 25 routes with it: 3,711 violations after three iterations
against 5,890 in run 20, with its later iterations still to come. On
early partition views the top passed its clock tree and, for the first time, global routing
without overflow (trial runs 23 and 24). `make signoff` has not yet run end to end. The RTL is
frozen (see "RTL freeze").

## Targets and results

Figures come from the runs named: partition run 16 (routing of commit `2cc5314`, sign-off
run at commit `cd7de53`), partition runs 20 and 25 (commits `03ae4e8` and `fd60d01`), top runs
13 and 17 (commits `2cc5314`, `6583de2`) and the top's trial runs 21 to 24 (commits `30cdb1f` to
`c1df7c1`, on early partition views). Run table: `runs/table.rst`. Timing is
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
| partition setup | WNS 0 at sign-off | -44.9 ps, 257 endpoints, TNS -2.25 ns (paths through the SRAMs are estimates); -3.5 ps after global routing in run 25 | run 16 sign-off, run 25 |
| partition hold at FF | 0 or more | +5.9 ps | run 16 sign-off |
| top setup and hold | WNS 0 at sign-off | not signed off; -83.9 ps and -18.5 ps after the tree with the functional constraints, on early partition views (estimates) | [trial run 24](runs/r12_top_trials_early_views.rst) |
| partition outline | 54% utilization, 1:1.2 | 106.70 x 127.98 um; 48.5% cells and taps over the free core (51.1% in the floorplan's form), aspect 1.199 | run 16, `make figures-part` |
| top outline | about 3:1 | 546.48 x 176.04 um, 3.10:1 (floorplan generator) | commit `e2c8488`, trial runs 21 to 24 |
| channels between partitions | at most 12 um | 10.37 um | run 13, `make figures-top` |
| SLVT share | at most 35% of cells | partition 13.9% (routed); top 1.5% (placed) | run 16 `make figures-part`, run 13 |
| global route overflow | none | partition 0 (runs 20 and 25); top 0 on early partition views (trial runs 23 and 24), after 22,333 (run 17) and 3,255 (run 19) | [runs 21 to 24](runs/r12_top_trials_early_views.rst) |
| partition mean clock insertion | at most 220 ps at SS | 139.7 ps (82.2 at FF), extracted | run 16 views |
| partition IR drop, power | within limit | passes (static, ideal supplies); 58.7 mW | run 16 sign-off |
| partition DRC, LVS | clean | 1,893 router violations; sign-off DRC fails 4 rules, LVS 1,411 shorts and 4 opens | [run 16](runs/r08_partition_pin_channels.rst) |
| partition rule report | clean | clock trunk shapes off M5-M6 on 26 nets (145 shapes) | run 16, `make rules-part` |
| RTL line / branch coverage | at least 90% | passes (`signoff` coverage check, both levels) | `make ci`, run 16 |
| mutants caught, all / control | 26 of 30 / 14 of 20 | partition 29 / 18, top 28 / 18 | `make ci` |
| flat insertion delay (600 ps), skew (100 ps), top DRC, LVS, IR | as specified | not run: no routed top | |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`) and the review table
(`doc/design_review.rst`, R1 to R17 and D1 to D4); the Python reference model with its bank
schedule check; the Murphi model of the egress merge (`make model`, 1.7 million states, no error);
the full RTL of both levels at its real size with all 32 SRAMs, now frozen; the self-checking
testbench, whose twelve runs pass and meet the three locked goals; lock, design, bench, coverage
and mutants of `signoff` on both levels, in CI; the constraints of both levels and modes; the
crossing entries of the top; synthesis, floorplan, scan, power grid and placement of both
levels; the partition's clock tree, routing, GDS and views (run 16); in the partition's full
sign-off run, lock, design, bench, coverage, mutants, size, equiv, crossings, placement, grid,
macros, corners, sdc, constrained, exceptions, power and ir; the own checks of the routed
partition: scan shift through its 8 chains, four-state reset simulation, physical figures.

Open (each sign-off failure also stands in `signoff/pending`):
- Partition routing at the SRAM pin columns: 1,893 violations and 4 open nets with two columns
  facing each other across 6 um channels (run 16, [record](runs/r08_partition_pin_channels.rst)),
  1,947 after 8 iterations with every column facing the logic (run 20). The pins stood half a
  pitch off the M4 tracks ([record](runs/r11_partition_pin_grid.rst)); run 25 routes with the
  SRAMs on the pitch. Sign-off's routing, drc, lvs and parasitics checks failed on run 16.
- Partition setup at SS: -44.9 ps on 257 endpoints at run 16's sign-off, into the SRAM
  write-data registers next to those columns; -11.2 ps after global routing in run 20. Clock
  slew at TT 90 ps on 207 register pins of the gated nets (limit 60) at run 16, before the clones
  went to ICGx8 with 16 registers; signal slew over 0.32 ns on 30 pins at SS, before the 20% slew
  margin after global routing. Both changes wait for the next sign-off run.
- Partition structure and rtl failed in run 16's full run; with the reserved descriptor bits and
  the link header's zero bits under `[[allow]]` and the link planner's merged keep-mask bits
  under `[[retimed]]`, a run of `--only structure,rtl` passed both (7 of 7 each). Gatesim failed
  there from two of the four random starts at the first clock edges; the bench now holds the
  assertions off until the first core reset has settled, and `--only gatesim` on run 16's
  netlist passed (24 of 24). All three wait for the next full run.
- Partition rule report: 145 clock trunk shapes on 26 nets ran on M4, below the M5-M6 layers of
  the plan (run 16).
- The top is not routed. With the egress rows spread over the die height and 8 um pin channels,
  global routing ended without overflow for the first time, on early partition views written
  from run 20's tree (trial runs 23 and 24, [record](runs/r12_top_trials_early_views.rst)); the
  tree stage now gives each egress SRAM a clock buffer, keeps the channel port nets from repair
  and repairs the clock gate clones' enable nets. Detailed routing of the top, its GDS, sign-off,
  flat timing and rule report are open; an earlier detailed route stopped on an egress SRAM pin
  column (DRT-0255, run 17, [record](runs/r09_top_first_route.rst)).
- The top's clock: the partition pins' trunk (about 340 ps at SS in run 18, 333 ps with one lead
  stage on the early views) is wire-bound and scales little from SS to FF, so a balance made at
  SS leaves the partition registers behind the top's mean at FF, and the channel inputs miss
  hold (-56 ps in run 17, -36.5 ps in trial run 24) with no row for hold buffers near them. The
  top's own registers arrive at 510 to 743 ps at SS (run 19), so flat insertion (600 ps) and
  skew (100 ps) will be missed; the partition's tree reports 134 ps of setup skew, clock gates
  included, against a register spread budget of 60 ps (run 25, placement parasitics)
  ([record](runs/r07_top_clock_trials.rst)).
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
- `make signoff` has not yet run end to end from a clean checkout. It now runs every sign-off
  step and own check even where one fails, and fails at the end if any did.
- The bench's design check allows twelve runs, and both levels use all twelve.

## RTL freeze

The RTL is frozen from commit `d217604` (the last RTL change, which made the derivative stages
and the scheduler queue entries load by enable after the clock tree trials of
[run 6 and 7](runs/r05_clock_gate_trials.rst)). A later RTL change needs a reason from a
report, a review or a failing test; the RTL and the SRAM models have not changed since. The
outlines as built:

| level | die (um) | core (um) | utilization |
|---|---|---|---|
| partition | 106.704 x 127.980 (runs 16 to 25) | 1.080 1.080 105.624 126.900 | 53.6% planned (cells with 15% growth and SRAMs over the core); routed (run 16): 51.1% in that form, 48.5% of cells and taps over the free core; 53% after global routing in run 20 (6,922 um2) |
| top | 546.480 x 176.040 (from commit `e2c8488`, trial runs 21 to 26; 538.272 in runs 13 to 19) | 1.080 1.080 545.400 174.960 | partitions and SRAMs as macros; own cells at a placement density of 0.22; 67% in the flow's own measure after global routing in trial run 24 |

## Building and testing

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the model's tests, the unit vectors, the testbench with the RTL's assertions enabled and
its two deliberate failures, `signoff run --only lock,design,bench,coverage,mutants` on both
levels, the partition flow through global placement with its checks, `signoff run --early` on
both levels, and the floorplan and scan target check.

The sign-off of both levels, from a clean checkout to GDS (several hours on 8 threads):

    make signoff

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

`build/` holds every result and may be a link to a cache folder. `make` rebuilds every result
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
