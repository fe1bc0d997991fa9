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

The design is **not signed off**. Both levels are synthesized and placed at full size. Clock
tree, routing, GDS and a full `signoff run` are the next work.

## Targets and results

Figures come from the runs named, on commit `9564267` (RTL) and `ad7a50c` (flow). Timing is
setup at SS (0.63 V, 100 C) with 5% derates, 27 ps uncertainty, scan flops and clock gates,
ideal clocks and placement parasitics. Top figures rest on the partition's abstract and the
typical-only SRAM views, so they are estimates.

| target | goal | result | source |
|---|---|---|---|
| coarse sample, all four sub-cores | at most 12 cycles | 12 | bench `workload` |
| fine sample | at most 16 cycles | 16 | bench `fine` |
| last operand beat to first `smp_valid` | at most 18 cycles | 18 | bench `latency` |
| other kinds: coarse+array, fine+array, explicit, explicit+array | 16, 20, 24, 28 cycles | 16, 20, 24, 28 | bench `random` |
| partition cells (estimate / ceiling) | 25,000 / 50,000 | 32,926 (synthesis) | [run 1](runs/r01_first_synthesis.rst), run 3 |
| top own cells (estimate / ceiling) | 15,000 / 30,000 | 24,105 (synthesis) | run 4 |
| partition setup at placement | WNS no worse than -45 ps | -2.2 ps, TNS -8.5 ps | [run 3](runs/r02_partition_placement.rst) |
| top setup at placement | WNS no worse than -45 ps | 0 ps (estimate) | [run 4](runs/r03_top_placement.rst) |
| partition outline | 54% utilization, 1:1.2 | 103.68 x 124.20 um, 53.7% planned, 49% placed | run 3 |
| top outline | about 3:1 | 526.18 x 172.26 um, 3.05:1 | run 4 |
| channels between partitions | at most 12 um | 10.37 um | run 4 |
| SLVT share | at most 35% of cells | 11.9% partition, 2% top (placed, before tree and repair) | runs 3, 4 |
| RTL line / branch coverage | at least 90% | 100% / 99.4% | `signoff run --only coverage` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | top 28 / 18, partition 29 / 18 (bench of `0a92fa5`) | `signoff run --only mutants` |
| hold at FF, insertion delay (600 ps), skew (100 ps), IR drop (3%), DRC, LVS, rule report | as specified | not run | |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`) and the review table
(`doc/design_review.rst`); the Python reference model with its bank schedule check; the Murphi
model of the egress merge (`make model`, 1.7 million states, no error); the full RTL of both
levels at its real size with all 32 SRAMs; the self-checking testbench, whose ten runs pass and
meet the three locked goals; lock, design, bench and mutants of `signoff` on both levels;
constraints of both levels and modes; synthesis, floorplan, scan swap and stitch, power grid and
placement of both levels at full size, with placed WNS within the -45 ps target.

Open:
- Clock tree, routing, GDS, the hand-off views and a full `signoff run` have not been run, so
  nothing is signed off, and hold, insertion delay, skew, IR drop, DRC, LVS and the rule report
  have no figures yet. A first clock tree trial of the partition
  ([run 5](runs/r04_partition_cts_trial.rst)) clocked the clock gates 100 to 170 ps ahead of
  the registers and left 22 global-route overflows under the SRAM row.
- One mutant of the partition draw and two of its control draw survive, and two and two of
  the top's. Most are argued to change nothing at the ports: scheduler terms whose two words
  always share a bank row, configuration stages that the reset flushes before any descriptor is
  decoded, and link_tx flops reloaded from reset signals within the 3-cycle minimum reset. One
  (a scheduler row-match term in the top draw) only moves cycles in mixed traffic, for which the
  specification states no figure. The top draw was last run before the final bench changes.
- In functional mode the test ports carry a multicycle of ten core cycles in the SDC, with a
  written reason but no proof or bench assertion yet. Holding `scan_en` and `test_mode` by case
  analysis in sign-off's functional mode is the intended replacement.
- The cell estimates of the plan (25,000 and 15,000) were corrected to the synthesized counts;
  two subtractors come nearest the estimate but miss the locked rate goals, so four are kept.
- The first-stage crossing entries (`[[crossing]]`) and the flat timing, SLVT, utilization and
  rule-report scripts of the sign-off run are still to be written.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the model's tests, the unit vectors, the testbench with the RTL's assertions enabled,
`signoff run --only lock,design,bench,mutants` on both levels, the partition flow through global placement with its checks, `signoff run --early`
on both levels, and the floorplan and scan target check. Other targets:

| target | what it does |
|---|---|
| `make place-part`, `make place-top` | synthesis, floorplan and placement of a level (results under `build/`) |
| `make views-part` | the partition's LEF and Liberty views for the top, one corner a session |
| `make early` | `signoff run --early` on both placed levels |
| `make check-floorplan` | placed databases and flow settings against the floorplan and scan targets |
| `make model` | the Murphi model of the egress merge (outside CI; needs the Debian package rumur) |

`build/` holds every result and may be a link to a cache folder. `make` rebuilds every result
from the committed files.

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
| `tests/` | unit vectors and their runner |
| `flow/` | constraints, ORFS configurations, floorplan generator and Tcl hooks |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification, interface and design review |
| `runs/` | run table, run records, layout pictures and report excerpts |
