# Tyrone-QDP

Tyrone-QDP is the quad derivative and gradient packing unit of a shader core. It sits between
the register-read stages of the four sub-cores and the texture sampler. Each sub-core sends a
64-bit descriptor and register-major operand beats (eight FP32 lanes a beat). A partition
computes coarse or fine screen-space derivatives of u and v, converts array layers to integers,
passes explicit gradients through, and packs the lanes into quad-major records in four staging
SRAMs. The top merges the four partition links in issue order through a sixteen-SRAM egress
buffer onto a 1,024-bit credit-controlled sampler port, and holds a small register file behind
a request/acknowledge port. The target is ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C).

![Placed top level](runs/pictures/qdp_top_place.png)

The design is **not signed off**. Both levels are synthesized and placed at full size. The
partition has a clock tree and a clean global route, and its detailed routing (run 12) got past
the SRAM pin-access fault of runs 8 and 10 but had not finished at the time of this README. GDS,
the hand-off views, the top's clock tree and routing, and a full `signoff run` of either level
are still to come, so hold after routing, insertion delay, skew, IR drop, DRC, LVS and the rule
report have no figures yet. The RTL is frozen (see "RTL freeze").

## Targets and results

Figures come from the runs named, on commit `2cc5314` unless stated. Timing is setup at SS
(0.63 V, 100 C) with 5% derates, 27 ps uncertainty, scan flops and clock gates. Top figures rest
on the partition's abstract and the typical-only SRAM views, so they are estimates.

| target | goal | result | source |
|---|---|---|---|
| coarse sample, all four sub-cores | at most 12 cycles | 12 | bench `workload` |
| fine sample | at most 16 cycles | 16 | bench `fine` |
| last operand beat to first `smp_valid` | at most 18 cycles | 18 | bench `latency` |
| other kinds: coarse+array, fine+array, explicit, explicit+array | 16, 20, 24, 28 cycles | 16, 20, 24, 28 | bench `random` |
| partition cells (estimate / ceiling) | 25,000 / 50,000 | 36,302 (synthesis; 32,926 before the enables of run 8) | [run 8](runs/r06_partition_route.rst) |
| top own cells (estimate / ceiling) | 15,000 / 30,000 | 24,319 (synthesis) | run 13 |
| partition setup at placement | WNS no worse than -45 ps | +3.3 ps placed; +0.01 ps at global route, hold +10.0 ps at FF | [run 12](runs/r06_partition_route.rst) |
| top setup at placement | WNS no worse than -45 ps | +3.1 ps (estimate, ideal clocks) | run 13 |
| partition outline | 54% utilization, 1:1.2 | 106.70 x 127.98 um, 53.6% planned | runs 8 to 12 |
| top outline | about 3:1 | 538.27 x 176.04 um, 3.06:1 | run 13, `make figures-top` |
| channels between partitions | at most 12 um | 10.37 um | run 13, `make figures-top` |
| SLVT share | at most 35% of cells | top 1.5% (placed) | run 13, `make figures-top` |
| global route overflow, partition | none | 0 | run 12 |
| RTL line / branch coverage | at least 90% | passes (`signoff` coverage check, both levels) | `make ci` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | partition 29 / 18, top 28 / 18 | `make ci` |
| hold at FF after routing, insertion delay (600 ps), skew (100 ps), IR drop (3%), DRC, LVS, rule report | as specified | not run yet | |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`) and the review table
(`doc/design_review.rst`, R1 to R17 and D1 to D4); the Python reference model with its bank
schedule check; the Murphi model of the egress merge (`make model`, 1.7 million states, no error);
the full RTL of both levels at its real size with all 32 SRAMs, now frozen; the self-checking
testbench, whose twelve runs pass and meet the three locked goals; lock, design, bench, coverage
and mutants of `signoff` on both levels, in CI; the constraints of both levels and modes, with
`scan_en` and `test_mode` held by case analysis in sign-off's functional mode; the crossing
entries of the top; synthesis, floorplan, scan, power grid and placement of both levels; the
partition's clock tree and global route; the own sign-off scripts (scan shift through every
chain, four-state reset simulation, physical figures, rule report, flat timing), each with its
negative tests.

Open:
- The partition's detailed routing (run 12, running when this README was written), its GDS,
  views and full `signoff run`; the top's clock tree, routing, GDS and sign-off; the own checks on
  the routed levels. No full sign-off run has been made, so `signoff/pending` does not exist yet.
  The runs are listed in [the run table](runs/table.rst).
- The partition's clock pins (registers and clock gate clones) arrive at SS from 167 to 292 ps,
  a mean of 264 ps, after its tree in run 12 (placement parasitics), against the plan's 220 ps
  mean and 60 ps spread; the gate clones are clocked early by their own delay. The top's tree is
  delayed by the measured partition mean (`flow/scripts/partition_clock.tcl`), but the flat skew
  figure is not measured yet.
- Surviving mutants. Partition draw: 18 (all, a scheduler queue-clear term), 102 and 103
  (control: a link_tx reset term and a scheduler request term). Top draw: 18 (all, the
  `cfg_fanout` reset, flushed within the 25 ns minimum reset), 24 (all, a scheduler request
  term), 95 and 102 (control, scheduler row-match terms). They are argued to change nothing at
  the ports (terms whose two words always share a bank row, state reloaded within the minimum
  reset) or to move cycles only in mixed traffic, for which the specification states no figure.
  The arguments are not proofs, and no better test has been written yet.
- The bench's design check allows twelve runs, and both levels use all twelve.
- The cell estimates of the plan (25,000 and 15,000) were corrected to the synthesized counts;
  two subtractors come nearest the estimate but miss the locked rate goals, so four are kept.

## RTL freeze

The RTL is frozen from commit `d217604` (the last RTL change, which made the derivative stages
and the scheduler queue entries load by enable after the clock tree trials of
[run 6 and 7](runs/r05_clock_gate_trials.rst)). A later RTL change needs a reason from a
report, a review or a failing test. The outlines as built:

| level | die (um) | core (um) | utilization |
|---|---|---|---|
| partition | 106.704 x 127.980 | 1.080 1.080 105.624 126.900 | 53.6% planned (cells with 15% growth and SRAMs over the core); figure of the routed partition to follow |
| top | 538.272 x 176.040 | 1.080 1.080 537.192 174.960 | partitions and SRAMs as macros; own cells at a placement density of 0.22 |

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
