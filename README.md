# Tyrone-QDP

Tyrone-QDP is the quad derivative and gradient packing unit of a shader core. It sits between
the register-read stages of the four sub-cores and the texture sampler. Each sub-core sends a
64-bit descriptor and register-major operand beats (eight FP32 lanes a beat). A partition
computes coarse or fine screen-space derivatives of u and v, converts array layers to integers,
passes explicit gradients through, and packs the lanes into quad-major records in four staging
SRAMs. The top merges the four partition links in issue order through a sixteen-SRAM egress
buffer onto a 1,024-bit credit-controlled sampler port, and holds a small register file behind
a request/acknowledge port. The target is ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C).

![Routed top level, run 65](runs/pictures/qdp_top_run65.png)

## State at commit `463d585`

Run 65 built both levels from an empty build folder at commit `463d585` (`make views-part
PART_CORES=12`, then `make -j2 signoff PART_CORES=3 TOP_CORES=12`, 3 h 44 min; record
`runs/r27_sampler_credit_loop.rst`, figures in `runs/signoff.csv`). Later commits change only
documents, run records and `signoff/pending`.

- **`qdp_part`: SIGNOFF PASS** (28 checks passed; frozen, antenna, rebuilt, levels, faults and
  record not applicable).
- **`qdp_top`: not signed off, SIGNOFF OPEN**: setup misses by 2.41 ps at SS on 2 of 13,524
  endpoints (the synchronized core reset to the enables of the port transmitter's output clock
  gate clones), and the 1,296 channel ports have no buffer of their own. Both are open under their
  rows in `signoff/pending`. Every other check passes.
- Own checks: scan shift, reset simulation, figures and the checks' negative tests pass; the rule
  report fails at both levels (clock trunk shapes off their layers); flat timing fails on the same
  setup path.

Release 1.0 was run 60 at commit `3118a44` (record `runs/r25_release_1_0.rst`): the partition
passed, the top failed setup by 23.3 ps on the same path. Since then the port transmitter reads
each row ahead of its sampler credit (`7b06c57`), the ECO stage repairs slew on the global
routes' estimate and setup in sign-off's functional mode (`7af3e25`, `0ffdc9f`), and the top's
global routing takes the partition's capacity (`4f6f824`).

## Targets and results

Setup at SS (0.63 V, 100 C) with 5% derates and 27 ps uncertainty, hold at FF, all from run 65.
Paths through the SRAMs use their typical-only views, the top is timed on the partition's views,
and power and IR rest on the SRAMs' stated power, so those figures are estimates.

| target | goal | result |
|---|---|---|
| coarse / fine sample, all four sub-cores, each sampler credit returned 14 cycles after its beat | at most 12 / 16 cycles | 12 / 16 (sign-off bench), one port row a cycle |
| last operand beat to first `smp_valid` | at most 18 cycles | 18 |
| coarse+array, fine+array, explicit, explicit+array | 16, 20, 24, 28 cycles | 16, 20, 24, 28 |
| RTL line / branch coverage | at least 90% | partition 100% / 99.6%, top 100% / 99.4% |
| mutants caught, all / control | 85% / 70% | partition 96.7% / 90%, top 93.3% / 90% |
| partition setup / hold | 0 or more | +3.05 ps / +2.58 ps |
| top setup / hold | 0 or more | **-2.41 ps** (2 endpoints) / +0.14 ps |
| flat timing, both levels | slack 0 or more | **setup -2.4 ps at SS**, hold +0.1 ps at FF |
| flat insertion / skew of `core_clk` | 600 ps / 100 ps at SS and FF | 539.6 ps / 65.0 ps (SS), 66.0 ps (FF) |
| clock slew at TT / sampler port skew | 60 ps / 45.45 ps | partition 31.5 / 42.0 ps; top 46.7 / 23.1 ps |
| IR drop | 1.0% partition, 2.0% top | 0.37%, 1.67% |
| DRC, LVS | clean | clean at both levels (DRC in sign-off's windows) |
| port buffers at the top | every switching port | **1,296 channel ports without** |
| rule report | clean | **trunk shapes off their layers: partition 88 on 24 nets, top 168 on 38**; reserved tracks and padding pass |
| partition / top cells (estimate, ceiling) | 25,000 / 15,000, at most 2x | 36,517 / 24,296 synthesised |
| partition outline | 1:1.2, at most 13,660 um2 | 106.704 x 127.980 um, 13,656 um2 |
| top outline, channels | about 3:1, at most 98,000 um2, channels at most 12 um | 546.480 x 176.040 um (96,202 um2), 3.104:1; 10.368 um |
| SLVT share | at most 35% | partition 14.0%, top 3.3% |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`) and the review table
(`doc/design_review.rst`); the Python reference model and the Murphi model of the egress merge;
the RTL of both levels with all 32 SRAMs; the self-checking testbench and its twelve runs, with the
register handshake stepped across eight phases of `reg_clk` and the sampler's credits returned 14
cycles after each beat in the rate runs; the partition unit test and the RTL variants that the
tests must catch; the constraints of both levels and modes; the flow of both levels to GDS from
one `make`; the partition's sign-off; the hand-off views and the integration notes
(`doc/integration.rst`).

Open, each with its row in `signoff/pending`:
- Top setup (`qdp_top:slack:setup/func/SS`): -2.41 ps on the reset path above. The reset leaves
  its one synchronizer in the southwest and crosses about 480 um of repeaters to the gate clones
  in the east column, whose clock arrives 87 ps earlier. Every cell of the path is SLVT after the
  ECO, so what is left needs a reset copy near the port transmitter, an RTL change with its own
  reset timing.
- Top boundary (`qdp_top:electrical:port_buffers`): the 1,296 channel ports have no buffer of
  their own; a north strip of rows for them (run 53) did not converge in global routing.
- Rule report (`part-rule-report`, `top-rule-report`): clock trunk shapes below their layers, from
  the detailed router's runs between buffer pins.
- Flat timing (`flat-timing`): the same setup path. Flat hold at FF passes at +0.1 ps, which
  leaves no margin.
- Surviving mutants (partition 18, 102, 103; top 18, 24, 95, 102): partition 103 is caught by the
  unit test at five subtractors, which the sign-off bench cannot run; the others cannot change a
  write at a legal subtractor count, or need a cycle-exact model, or are reset terms that reload
  within three cycles. These are arguments backed by simulation and the schedule check, not
  proofs.

## RTL freeze

The RTL was frozen from commit `d217604`. Since then two changes were made. With run 48's timing
report as the reason, commits `1e14b8a` and `596e917` give the scheduler's `beat_has_groups`
twelve kept copies for the lane muxes and the subtractors' selects, whose single register reached
them through a 62-load buffer tree and a 102 ps wire at SS. With the bench's rate runs at a
14-cycle credit return as the reason (0.89 port rows a cycle), commit `7b06c57` has `port_tx`
read each row ahead of its sampler credit. The partition outline stays at its frozen size
(`FROZEN_CORE` in `flow/floorplan.py`).

## Building and testing

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the model's tests, the unit tests, the testbench with the RTL's assertions and its
deliberate failures, the RTL variants, `signoff run --only lock,design,bench,coverage,mutants` on
both levels, the partition flow through global placement with its checks, `signoff run --early` on
both levels and the floorplan check with its negative case, side by side with thread counts that
follow from `CORES`. On a clean clone of commit `28dd76c`, with an empty HOME, `.ci/run` took
11 min 13 s at the default `CORES=8` (three threads a step, eight steps side by side; the lock
comparison is not applicable in such a clone), beside a four-thread sign-off session for its first
five minutes.

The sign-off of both levels from a clean checkout, with the project's own checks and flat timing
(3 h 44 min in run 65: the partition's views after 1 h 45 min at twelve threads, the top's GDS
1 h 24 min later at twelve threads beside the partition's sign-off at three):

    make -j2 signoff PART_CORES=12 TOP_CORES=12

It builds the partition to GDS and its views, the top to GDS, runs `signoff run` on `qdp_part`
and then `qdp_top` (recording `runs/signoff.csv`), the project's own checks and their negative
tests, and flat timing on the constraints that the top's sign-off wrote. Other targets:

| target | what it does |
|---|---|
| `make place-part`, `cts-part`, `grt-part`, `route-part`, `final-part`, `views-part` | partition flow up to the named stage, and its views for the top |
| `make place-top`, `cts-top`, `grt-top`, `route-top`, `final-top` | top flow up to the named stage |
| `make handoff`, `make handoff-timing`, `make test-handoff` | hand-off views of both levels, their timing alone, the negative tests of their check |
| `make scan-shift`, `make reset-x` | scan shift through every chain, four-state reset simulation |
| `make figures`, `make rules`, `make flat-timing` | SLVT share, utilization, outlines and channels; rule report; flat timing of both modes at SS and FF |
| `make test-scan-shift test-reset-x test-checks` | the negative tests of the own checks |
| `make test-variants` | copies of the RTL with one change each, which their tests must fail |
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
each mode, after `make final-part views-part final-top` (it starts no flow stage). On run 60's
databases at twelve threads it took 12 min, and its completeness check passed at both levels.
It has not been run on run 65's databases, so the figures of the hand-off views and of the
integration notes are still those of release 1.0 (run 60).
The check compares the ports of the abstract, the netlist and every Liberty file, and requires
the top's reserved M7 tracks to be open in the abstract. `make test-handoff` feeds it nine bad
copies and the two good folders. `make handoff-timing` times each level from its hand-off views
alone in `sta` at SS and FF (logs under `build/handoff`); on run 60 it gives each level's sign-off
setup and hold figures to the hundredth of a picosecond. The placement, pins, clocks and budgets of the top are described in
`doc/integration.rst`.

| view | files | target | made by | rests on |
|---|---|---|---|---|
| layout | `LEVEL.gds` | `handoff-part`, `handoff-top` | the flow's final GDS, copied | routed database (the top's holds the partition's layout) |
| abstract | `LEVEL.lef` | as above | `write_abstract_lef -bloat_occupied_layers`, with the top's M7 obstruction split to leave every reserved track open | routed database |
| netlist | `LEVEL.v` | as above | `write_verilog` without taps, fill and decap cells | routed database |
| timing models at SS, FF, TT | `LEVEL_slow.lib`, `_fast.lib`, `_typical.lib` | as above | `write_timing_model` from the flow SDC without its input drivers, with propagated clocks and the session's SPEF | **estimates**, since paths through the SRAMs use the typical-only `fakeregfile` views at every corner; the top's also rest on `build/qdp_part/views` |
| parasitics | `LEVEL_slow.spef`, `_fast.spef`, `_typical.spef` | as above | `extract_parasitics` with the kit's rules | routed wires only. The kit has one rule set, so the three files differ only in their date line. The top's leaves the partitions' wires to their own SPEF |
| clock insertion | `LEVEL_clocks_CORNER.txt` | as above | late register and macro clock arrivals in each corner's session | as the timing models (**estimates** at the top) |
| constraints | `LEVEL_func_CORNER.sdc`, `LEVEL_shift_CORNER.sdc` | as above | `write_sdc` after reading the mode's files of `signoff/LEVEL.toml`, one session a mode and corner | committed SDC, with the port budgets fixed to the reference pin that the routed tree gives at that corner |
| checksums | `SHA256SUMS` | as above | `sha256sum` | the files above |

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
