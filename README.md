# Tyrone-QDP

Tyrone-QDP is the quad derivative and gradient packing unit of a shader core. It sits between
the register-read stages of the four sub-cores and the texture sampler. Each sub-core sends a
64-bit descriptor and register-major operand beats (eight FP32 lanes a beat). A partition
computes coarse or fine screen-space derivatives of u and v, converts array layers to integers,
passes explicit gradients through, and packs the lanes into quad-major records in four staging
SRAMs. The top merges the four partition links in issue order through a sixteen-SRAM egress
buffer onto a 1,024-bit credit-controlled sampler port, and holds a small register file behind
a request/acknowledge port. The target is ASAP7 at 1.1 GHz (909 ps at SS, 0.63 V, 100 C).

![Routed top level, run 52](runs/pictures/qdp_top_route.png)

The design is **not signed off**, and release 1.0 has not been made. The partition of run 57, a
scratch rebuild from run 54's placement at commit `08bd1d3` (setup repaired to a 10 ps margin, and
the ECO stage reading the port budgets on the routed wires as sign-off does), passes every sign-off
check: its full sign-off failed only on the pending row for its former `scan_out[6]` miss, and with
that row gone the timing check passes (`--only slack`). It has not yet passed in one clean `make
signoff`. The top now builds the tapped clock tree (formerly branch `top-tree`) with its buffers
kept from sizing and with each partition's test ports below it. On run 57's views (run 59) it
routes with no global-route overflow and no router violation, and sign-off's timing (`--only
timing`) passes the clocks (sampler port skew 41.9 ps, clock slew 40.7 ps) and hold, with one
output miss (`scan_out[38]`, -93.0 ps) and the channel ports' buffers open; the top's other
sign-off checks were not run on it. The top's latest sign-off on the tree builder's tree is that of
run 47 (commit `520bc2c`); the tapped tree's figures of run 55 are in its record. Every run has a
record in `runs/` (table: `runs/table.rst`), and each open item has a row in `signoff/pending`.

## Targets and results

Timing is setup at SS (0.63 V, 100 C) with 5% derates, 27 ps uncertainty, scan flops and clock
gates, and hold at FF. Paths through the SRAMs use their typical-only views, and the top's figures
rest on the partition's views, so those are estimates.

| target | goal | result | source |
|---|---|---|---|
| coarse sample, all four sub-cores | at most 12 cycles | 12 | bench `workload` (`make ci` at `c8cfe10`) |
| fine sample | at most 16 cycles | 16 | bench `fine` (`c8cfe10`) |
| last operand beat to first `smp_valid` | at most 18 cycles | 18 | bench `latency` (`c8cfe10`) |
| other kinds: coarse+array, fine+array, explicit, explicit+array | 16, 20, 24, 28 cycles | 16, 20, 24, 28 | bench `random` (`c8cfe10`) |
| partition cells (estimate / ceiling) | 25,000 / 50,000 | 36,517 (synthesis) | run 50 sign-off (`79deae1`) |
| top own cells (estimate / ceiling) | 15,000 / 30,000 | 24,299 (synthesis) | run 32 sign-off (`3e015c9`) |
| partition setup / hold | 0 or more | setup +5.2 ps at SS to registers, outputs +9.9 ps; hold +4.2 ps at FF | run 57 sign-off (`08bd1d3`, scratch) |
| top setup / hold | 0 or more | output setup -93.0 ps at `scan_out[38]` (1 of 1,202, a top chain's end); hold +4.0 ps at FF | run 59 sign-off `--only timing` (`ce97891`, scratch) |
| partition outline | 54% utilization, 1:1.2 | 106.704 x 127.980 um (13,656 um2, goal 13,660), aspect 1.199; 52% in the flow's measure (6,883 um2 of cells) | run 50 (`79deae1`) |
| top outline | about 3:1, at most 98,000 um2 | 546.480 x 176.040 um (96,202 um2), 3.104:1 | run 47 (`520bc2c`) |
| channels between partitions | at most 12 um | 10.368 um | run 40 (`fe697df`), `make figures-top` |
| SLVT share | at most 35% of cells | partition 14.1%, top 2.4% | runs 50 (`79deae1`) and 40 (`fe697df`), `make figures` |
| partition clocks, DRC, LVS, IR | as specified | clocks pass (port skew 41.5 ps against 45.45, clock slew 32.3 ps at TT); LVS passes; IR 0.37% on VDD; DRC passes | run 57 sign-off (`08bd1d3`, scratch) |
| top clocks | slew 60 ps, port skew 45.45 ps | clock slew 40.7 ps at TT; sampler port skew 41.9 ps at SS, none over | run 59 sign-off `--only timing` (`ce97891`, scratch) |
| top DRC, LVS, IR | as specified | DRC finds nothing in 198 of 990 windows (V7.M7.EN.1 470 and V1.S.2 1 in run 47); LVS passes; IR passes: VDD 1.66%, VSS 1.60% (2% allowed; VSS 9.0% in run 47) | run 52 sign-off (`bb83ab7`, `--only`) |
| flat timing across both levels | slack 0 or more, insertion 600 ps, skew 100 ps | functional mode at SS: setup -180.0 ps at `scan_out[25]`, hold -12.0 ps; skew 188.9 ps at SS and 137.2 ps at FF; insertion 585.5 ps | run 49 (`6a464b1`, `make flat-timing` on runs 47 and 48) |
| rule report | clean | trunk shapes off their layers: partition 104 on 28 nets, top 633 on 31; the top's padding 59 pairs beside ECO hold buffers; reserved tracks pass | runs 50 (`79deae1`) and 47 (`520bc2c`), `make rules` |
| RTL line / branch coverage | at least 90% | partition 100% / 99.6%, top 100% / 99.4% | `make ci` at `c8cfe10` |
| mutants caught, all / control | 26 of 30 / 14 of 20 | partition 29 / 18, top 28 / 18 | `make ci` at `c8cfe10` |

## What is closed and what is open

Closed: the specification (`doc/spec.rst`, `doc/interface.rst`, with the scheduler's bank
priority now stated as the RTL implements it) and the review table (`doc/design_review.rst`, R1
to R17 and D1 to D5); the Python reference model with its bank schedule check; the Murphi model
of the egress merge (`make model`); the full RTL of both levels with all 32 SRAMs; the
self-checking testbench, whose twelve runs pass and meet the three locked goals, with the
register handshake stepped across eight phases of `reg_clk`; the partition unit test at three,
four and five subtractors and the RTL variants that the tests must catch (`make
test-variants`); lock, design, bench, coverage and mutants of `signoff` on both levels, in CI;
constraints of both levels and modes; the flow of both levels to GDS; the hand-off views
(`make handoff`) and the integration notes (`doc/integration.rst`).

Open (each sign-off or own-check failure has a row in `signoff/pending`, each run a record in
`runs/`):
- Release 1.0: no clean `make signoff` has reached the top's sign-off since runs 39 and 40; run
  54 stopped at the top's global routing on the tree builder's tree, which the tapped tree has
  replaced.
- Top boundary: the 1,296 channel ports have no buffer of their own (`port_buffers`). The north
  strip of run 53 (branch `north-strip`) gives every port its buffer, but its global routing did
  not converge.
- Top clock tree: clocks pass in run 59; flat skew and insertion of the tapped tree have not been
  measured on a routed top (design review T1 to T7).
- Top output `scan_out[38]` at -93.0 ps (run 59): the end of one of the top's own chains lies in
  the east column, about 500 um from its port at the west end of the south edge.
- Clock trunk layers at both levels in the rule report: of the partition's 87 trunk shapes on M2
  to M4 longer than 0.5 um (run 50), 24 lie inside the global router's own M4 guides and 63 are
  the detailed router's jogs outside its guides, although every such net is a clock net.
- Surviving mutants (partition 18, 102, 103; top 18, 24, 95, 102): partition 103 is caught by the
  unit test at five subtractors, which the sign-off bench cannot run; the others cannot change a
  write at a legal subtractor count, or need a cycle-exact model, or are reset terms that reload
  within three cycles. These are arguments backed by simulation and the schedule check, not
  proofs.
- The minimum low time of `reg_rst_n` is not specified; the integration notes ask for 30 ns.

## RTL freeze

The RTL was frozen from commit `d217604`. Since then one change was made, with run 48's timing
report as its reason: commits `1e14b8a` and `596e917` give the scheduler's `beat_has_groups`
twelve kept copies for the lane muxes and the subtractors' selects, whose single register reached
them through a 62-load buffer tree and a 102 ps wire at SS. The partition outline stays at its
frozen size (`FROZEN_CORE` in `flow/floorplan.py`).

## Building and testing

The test command, which `.ci/run` calls on a clean checkout:

    make ci

It runs the model's tests, the unit tests, the testbench with the RTL's assertions and its
deliberate failures, the RTL variants, `signoff run --only lock,design,bench,coverage,mutants` on
both levels, the partition flow through global placement with its checks, `signoff run --early` on
both levels and the floorplan check, side by side with thread counts that follow from `CORES`. With
`CORES=4` on a clean checkout it took 16 min 17 s at commit `c65e2ed`, beside a sign-off run of
nine threads, and 28 min at commit `c8cfe10` with the machine at a load average of about 25,
against 50 min for the serial order of commit `1e14b8a`. With `CORES=3` beside a twelve-thread top
run it took 29 min 42 s at commit `523e6fb`. With 15 idle cores we expect about 14 min; that has
not been measured.

The sign-off of both levels from a clean checkout to GDS (4 h 41 min in runs 39 and 40 at twelve
threads, before the ECO stage, which adds up to about 50 min at each level when it changes a
net, since the router then lays every wire again):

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
| timing models at SS, FF, TT | `LEVEL_slow.lib`, `_fast.lib`, `_typical.lib` | as above | `write_timing_model` from the flow SDC without its input drivers, with propagated clocks and the session's SPEF | **estimates**, since paths through the SRAMs use the typical-only `fakeregfile` views at every corner; the top's also rest on `build/qdp_part/views` |
| parasitics | `LEVEL_slow.spef`, `_fast.spef`, `_typical.spef` | as above | `extract_parasitics` with the kit's rules | routed wires only. The kit has one rule set, so the three files differ only in their date line. The top's leaves the partitions' wires to their own SPEF |
| clock insertion | `LEVEL_clocks_CORNER.txt` | as above | late register and macro clock arrivals in each corner's session | as the timing models (**estimates** at the top) |
| constraints | `LEVEL_func_CORNER.sdc`, `LEVEL_shift_CORNER.sdc` | as above | `write_sdc` after reading the mode's files of `signoff/LEVEL.toml`, one session a mode and corner | committed SDC, with the port budgets fixed to the reference pin that the routed tree gives at that corner |
| checksums | `SHA256SUMS` | as above | `sha256sum` | the files above |

The partition views of `make views-part` carried no wire parasitics until commit `1b0e112`
(the extraction was never read back into the timer): on run 48 they gave a mean register
insertion of 138.8 ps at SS against 194.6 ps with the routed wires, and every top figure of runs 40
to 47 rests on them. The views of run 50 read the SPEF back.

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
