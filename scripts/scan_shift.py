#!/usr/bin/env python3
"""Scan shift simulation of every chain of a level's netlist, with the chain rules."""

import argparse
import random
import re
import sys
import time
from pathlib import Path

import gatesim
from gatesim import Error

PERIOD_NS = 10.0
RESET_CYCLES = 3
SCAN_FLOP = re.compile(r"^SDF")
FIRST_STAGE = re.compile(r"sync[^.]*\.capture")


class Chain:
    def __init__(self, number):
        self.number = number
        self.elements = []
        self.length = 0
        self.inversions = 0
        self.domains = set()
        self.problems = []


def scan_loads(graph, net):
    """Scan inputs and scan outputs reached from a net through buffers, with their inversion."""
    found = []
    stack = [(net, 0)]
    while stack:
        net, inverted = stack.pop()
        for cell, pin in graph.loads.get(net, []):
            if cell == "port":
                if pin.startswith("scan_out["):
                    found.append(("out", pin, inverted))
            elif SCAN_FLOP.match(cell.kind) and pin == "SI":
                found.append(("flop", cell, inverted))
            elif pin.startswith("scan_in["):
                found.append(("part", (cell, pin), inverted))
            elif gatesim.BUFFER.match(cell.kind) and pin == "A":
                stack.append((graph.pin_net(cell, "Y"), inverted ^ bool(gatesim.INVERTER.match(cell.kind))))
    return found


def trace(graph, number, partition_chains):
    chain = Chain(number)
    net = graph.net(f"scan_in[{number}]")
    seen = set()
    last = "scan_in"
    while True:
        found = scan_loads(graph, net)
        if len(found) != 1:
            chain.problems.append(f"after {last} the chain reaches {len(found)} scan inputs")
            return chain
        kind, item, inverted = found[0]
        chain.inversions += inverted
        if kind == "out":
            if item != f"scan_out[{number}]":
                chain.problems.append(f"ends at {item}")
            return chain
        if kind == "flop":
            if item.name in seen:
                chain.problems.append(f"loops back to {item.name}")
                return chain
            seen.add(item.name)
            chain.elements.append(item.name)
            chain.length += 1
            chain.inversions += 1
            chain.domains.add(graph.clock_root(graph.pin_net(item, "CLK")))
            net = graph.pin_net(item, "QN")
            last = item.name
        else:
            cell, pin = item
            inner = partition_chains[int(re.search(r"\[(\d+)\]", pin).group(1))]
            if inner.problems:
                chain.problems.append(f"runs through broken chain {inner.number} of {cell.name}")
            chain.elements.append(f"{cell.name}/{pin}")
            chain.length += inner.length
            chain.inversions += inner.inversions
            clock = graph.clock_root(graph.pin_net(cell, "core_clk"))
            chain.domains |= {clock if d == "core_clk" else f"{cell.name}/{d}" for d in inner.domains}
            net = graph.pin_net(cell, pin.replace("scan_in", "scan_out"))
            last = f"{cell.name}/{pin}"
        if net is None:
            chain.problems.append(f"{last} has no scan output net")
            return chain


def chain_rules(graph, chains):
    """Whole chains, one clock each, and every synchronizer first stage followed by its own second."""
    on_chain = {name for chain in chains for name in chain.elements}
    missing = sorted(cell.name for cell in graph.module.cells.values()
                     if SCAN_FLOP.match(cell.kind) and cell.name not in on_chain)
    problems = []
    if missing:
        problems.append(f"{len(missing)} scan flops on no chain, first {missing[:3]}")
    for chain in chains:
        if len(chain.domains) > 1:
            chain.problems.append(f"mixes clocks {sorted(chain.domains)}")
        strange = sorted(chain.domains - {"core_clk", "reg_clk"})
        if strange:
            chain.problems.append(f"clocked from {strange}")
        for position, name in enumerate(chain.elements):
            if not FIRST_STAGE.search(name):
                continue
            if position == len(chain.elements) - 1:
                chain.problems.append(f"ends on synchronizer first stage {name}")
                continue
            following = chain.elements[position + 1]
            second = {name.replace(".capture", ".stable"), name.replace(".capture", ".q")}
            if re.sub(r"\$.*", "", following) not in {re.sub(r"\$.*", "", n) for n in second}:
                chain.problems.append(f"synchronizer first stage {name} is followed by {following}")
    return problems


def pulses(generator, cycles):
    """Short runs of ones at random gaps. Few flops toggle in a cycle, which keeps Icarus fast,
    and the uneven gaps leave only one shift under which a chain's output matches its input."""
    bits = []
    while len(bits) < cycles:
        bits += [0] * generator.randint(4, 40) + [1] * generator.randint(1, 3)
    return bits[:cycles]


def testbench(module, work, cycles):
    """Testbench and stimulus: a random sequence of its own into every scan input."""
    count = len(module.bits("scan_in"))
    rows = list(zip(*(pulses(random.Random(chain), cycles) for chain in range(count))))
    (work / "scan_in.mem").write_text("".join("".join(str(b) for b in reversed(row)) + "\n" for row in rows))

    clocks = [p for p in module.ports if p.endswith("_clk")]
    resets = [p for p in module.ports if re.search(r"rst_n$", p)]
    connections = []
    for port in module.ports:
        if port in clocks:
            connections.append(f".{port}(clk)")
        elif port in resets:
            connections.append(f".{port}(rst_n)")
        elif port in ("scan_en", "test_mode"):
            connections.append(f".{port}(1'b1)")
        elif port in ("scan_in", "scan_out"):
            connections.append(f".{port}({port})")
        elif module.direction[port] == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    half = PERIOD_NS / 2
    quarter = PERIOD_NS / 4
    bench = f"""`timescale 1ns/1ps
module scan_shift_tb;
  reg clk = 1'b0;
  reg rst_n = 1'b0;
  reg [{count - 1}:0] scan_in = '0;
  wire [{count - 1}:0] scan_out;
  reg [{count - 1}:0] pattern [0:{cycles - 1}];
  integer cycle, out;

  {module.name} dut ({", ".join(connections)});

  always #{half} clk = ~clk;

  // In test mode the reset ports act directly and are released during the shift.
  initial begin
    $readmemb("{work / 'scan_in.mem'}", pattern);
    out = $fopen("{work / 'scan_out.txt'}", "w");
    #({RESET_CYCLES} * {PERIOD_NS});
    rst_n = 1'b1;
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      scan_in = pattern[cycle];
      #{quarter} $fdisplay(out, "%b", scan_out);
      #{PERIOD_NS - quarter};
    end
    $fclose(out);
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""
    (work / "scan_shift_tb.v").write_text(bench)
    return rows


def observe(sent, seen, minimum):
    """Shift and inversion under which a chain's output repeats its input, if any."""
    flipped = sent.translate(str.maketrans("01", "10"))
    for shift in range(0, len(seen) - minimum + 1):
        if seen[shift:] == sent[:len(seen) - shift]:
            return shift, False
        if seen[shift:] == flipped[:len(seen) - shift]:
            return shift, True
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["part", "top"])
    parser.add_argument("database")
    parser.add_argument("--part-database", help="the partition's database, for the top")
    parser.add_argument("--work", help="scratch folder, by default build/work_scan/scan_shift_LEVEL")
    parser.add_argument("--edit", help="Tcl run on the database before the netlist is written")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()

    started = time.time()
    work = Path(arguments.work or f"build/work_scan/scan_shift_{arguments.level}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    (work / "scan_out.txt").unlink(missing_ok=True)
    gatesim.need("openroad", "iverilog", "vvp")
    if arguments.level == "top" and not arguments.part_database:
        raise Error("the top needs --part-database")

    # netlists and models
    if arguments.level == "part":
        netlists = [gatesim.write_netlist(arguments.database, work / "qdp_part.v", arguments.edit)]
    else:
        netlists = [gatesim.write_netlist(arguments.part_database, work / "qdp_part.v"),
                    gatesim.write_netlist(arguments.database, work / "qdp_top.v", arguments.edit)]
    models = gatesim.cell_models(work)
    directions = gatesim.directions(models)
    modules = {}
    for netlist in netlists:
        modules.update(gatesim.read_netlist(netlist))
    for name in ("qdp_part", "qdp_top") if arguments.level == "top" else ("qdp_part",):
        if name not in modules:
            raise Error(f"no module {name} in the netlists")
    directions["qdp_part"] = modules["qdp_part"].direction

    # chains, from the netlist
    failures = []
    part_graph = gatesim.Graph(modules["qdp_part"], directions)
    part_chains = [trace(part_graph, n, {}) for n in range(len(modules["qdp_part"].bits("scan_in")))]
    failures += [f"qdp_part: {p}" for p in chain_rules(part_graph, part_chains)]
    chains = part_chains
    module = modules["qdp_part"]
    if arguments.level == "top":
        module = modules["qdp_top"]
        graph = gatesim.Graph(module, directions)
        chains = [trace(graph, n, part_chains) for n in range(len(module.bits("scan_in")))]
        failures += [f"qdp_top: {p}" for p in chain_rules(graph, chains)]
        failures += [f"qdp_part chain {c.number}: {p}" for c in part_chains for p in c.problems]

    longest = max(chain.length for chain in chains)
    cycles = 2 * longest + 100
    print(f"{module.name}: {len(chains)} chains, {sum(c.length for c in chains)} flops on them, "
          f"longest {longest}, shift of {cycles} cycles")

    # simulation
    rows = testbench(module, work, cycles)
    sources = [models, *gatesim.MACRO_MODELS, *netlists, work / "scan_shift_tb.v"]
    log = gatesim.icarus(sources, "scan_shift_tb", work, arguments.timeout)
    if "SHIFT DONE" not in log:
        raise Error(f"the simulation did not finish (log {work / 'sim.log'})")
    # Random scan data reaches the SRAM ports, where the models' same-row assertion may fire.
    assertions = log.count("fakeregfile_")
    lines = (work / "scan_out.txt").read_text().split()
    width = len(rows[0])
    if len(lines) != cycles or any(len(line) != width for line in lines):
        raise Error(f"{work / 'scan_out.txt'} has {len(lines)} lines, not {cycles} of {width} bits")

    print(f"{'chain':>5}  {'clock':<17} {'length':>6}  {'inverts':<7}  {'seen':<14}  result")
    for chain in chains:
        sent = "".join(str(row[chain.number]) for row in rows)
        seen = "".join(line[width - 1 - chain.number] for line in lines)
        found = observe(sent, seen, longest + 64)
        expected = (chain.length, chain.inversions % 2 == 1)
        problems = list(chain.problems)
        if found != expected:
            problems.append("the shift does not match the netlist")
        result = "FAIL " + "; ".join(problems) if problems else "pass"
        if problems:
            failures.append(f"chain {chain.number}: {'; '.join(problems)}")
        shown = "none" if found is None else f"{found[0]}{' inverted' if found[1] else ''}"
        clock = ",".join(sorted(chain.domains)) or "-"
        print(f"{chain.number:>5}  {clock:<17} {chain.length:>6}  {'yes' if expected[1] else 'no':<7}  "
              f"{shown:<14}  {result}")

    if assertions:
        print(f"note: {assertions} SRAM model assertions during the shift, from scan data on the SRAM ports")
    print(f"{time.time() - started:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"SCAN SHIFT FAIL {module.name}")
        return 1
    print(f"SCAN SHIFT PASS {module.name}: {len(chains)} chains, longest {longest}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Error as error:
        print(f"SCAN SHIFT ERROR: {error}")
        sys.exit(2)
