#!/usr/bin/env python3
"""Four-state simulation of a level's netlist from unknown flops: control outputs must be known after reset."""

import argparse
import math
import re
import sys
import time
from pathlib import Path

import gatesim
from gatesim import Error

CORE_PERIOD_NS = 0.909
REG_PERIOD_NS = 5.0
RESET_CYCLES = 3
CHECK_CYCLES = 64
CONTROL = re.compile(r"(_ready|_valid|_first|_last|^reg_ack)$")


def testbench(module, work, core_release, reg_release, end):
    controls = [p for p in module.ports if CONTROL.search(p) and module.direction[p] == "output"]
    data = [p for p in module.ports
            if module.direction[p] == "output" and p not in controls and p != "scan_out"]
    connections = []
    for port in module.ports:
        if port in ("core_clk", "reg_clk") or port in controls + data:
            connections.append(f".{port}({port})")
        elif port in ("core_rst_n", "rst_n"):
            connections.append(f".{port}(core_rst_n)")
        elif port == "reg_rst_n":
            connections.append(f".{port}(reg_rst_n)")
        elif module.direction[port] == "input":
            connections.append(f".{port}('0)")
        else:
            connections.append(f".{port}()")
    wires = "".join(f"  wire [{len(module.bits(p)) - 1}:0] {p};\n" for p in controls + data)
    bench = f"""`timescale 1ns/1fs
module reset_x_tb;
  reg core_clk = 1'b0;
  reg reg_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
{wires}  integer out;

  {module.name} dut ({", ".join(connections)});

  always #{CORE_PERIOD_NS / 2} core_clk = ~core_clk;
  always #{REG_PERIOD_NS / 2} reg_clk = ~reg_clk;

  initial begin
    #{core_release} core_rst_n = 1'b1;
  end

  initial begin
    #{reg_release} reg_rst_n = 1'b1;
  end

  // sampled at every falling core_clk edge
  initial begin
    $timeformat(-15, 0, "", 0);
    out = $fopen("{work / 'controls.txt'}", "w");
    forever begin
      @(negedge core_clk);
      $fdisplay(out, "%0t %b", $realtime, {{{", ".join(controls)}}});
    end
  end

  initial begin
    #{end};
    $fclose(out);
    $display("DATA %b", {{{", ".join(data)}}});
    $display("RESET DONE");
    $finish;
  end
endmodule
"""
    (work / "reset_x_tb.v").write_text(bench)
    return controls, data


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["part", "top"])
    parser.add_argument("database")
    parser.add_argument("--part-database", help="the partition's database, for the top")
    parser.add_argument("--work", help="scratch folder, by default build/work_scan/reset_x_LEVEL")
    parser.add_argument("--edit", help="Tcl run on the level's database before the netlist is written")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    started = time.time()
    work = Path(arguments.work or f"build/work_scan/reset_x_{arguments.level}").resolve()
    work.mkdir(parents=True, exist_ok=True)
    (work / "controls.txt").unlink(missing_ok=True)
    gatesim.need("openroad", "iverilog", "vvp")

    # netlists and models
    if arguments.level == "part":
        netlists = [gatesim.write_netlist(arguments.database, work / "qdp_part.v", arguments.edit)]
    else:
        if not arguments.part_database:
            raise Error("the top needs --part-database")
        netlists = [gatesim.write_netlist(arguments.part_database, work / "qdp_part.v"),
                    gatesim.write_netlist(arguments.database, work / "qdp_top.v", arguments.edit)]
    models = gatesim.cell_models(work)
    name = "qdp_top" if arguments.level == "top" else "qdp_part"
    module = gatesim.read_netlist(netlists[-1]).get(name)
    if module is None:
        raise Error(f"no module {name} in {netlists[-1]}")

    # The specification's minimum reset is 3 core_clk cycles. It names none for reg_rst_n, which
    # we hold for 3 reg_clk cycles, enough for its synchronizers in both domains.
    core_release = RESET_CYCLES * CORE_PERIOD_NS
    reg_release = core_release
    if "reg_rst_n" in module.ports:
        reg_release = math.ceil(RESET_CYCLES * REG_PERIOD_NS / CORE_PERIOD_NS) * CORE_PERIOD_NS
    released = max(core_release, reg_release)
    end = released + CHECK_CYCLES * CORE_PERIOD_NS + CORE_PERIOD_NS / 4
    controls, data = testbench(module, work, round(core_release, 4), round(reg_release, 4), round(end, 4))

    # simulation
    sources = [models, *gatesim.MACRO_MODELS, *netlists, work / "reset_x_tb.v"]
    log = gatesim.icarus(sources, "reset_x_tb", work, arguments.timeout)
    if "RESET DONE" not in log:
        raise Error(f"the simulation did not finish (log {work / 'sim.log'})")
    samples = []
    for line in (work / "controls.txt").read_text().splitlines():
        match = re.fullmatch(r"(\d+) ([01xz]{%d})" % len(controls), line)
        if not match:
            raise Error(f"unreadable sample {line!r} in {work / 'controls.txt'}")
        samples.append((int(match.group(1)) / 1e6, match.group(2)))
    if sum(t > released for t, _ in samples) < CHECK_CYCLES:
        raise Error(f"fewer than {CHECK_CYCLES} samples after reset in {work / 'controls.txt'}")

    releases = f"core reset released at {core_release:.3f} ns"
    if "reg_rst_n" in module.ports:
        releases += f", register reset at {reg_release:.3f} ns"
    print(f"{module.name}: {releases}, outputs checked at every core_clk cycle after their own "
          f"domain's release, to {samples[-1][0]:.3f} ns")
    print(f"{'output':<16} {'known from':>11}  result")
    failures = []
    for index, port in enumerate(controls):
        unknown = [t for t, bits in samples if bits[index] not in "01"]
        known_from = samples[0][0] if not unknown else next((t for t, _ in samples if t > unknown[-1]), None)
        release = reg_release if port.startswith("reg_") else core_release
        checked = [bits[index] for t, bits in samples if t > release]
        bad = sum(bit not in "01" for bit in checked)
        result = "pass" if not bad else f"FAIL unknown in {bad} cycles after reset"
        if bad:
            failures.append(f"{port} unknown in {bad} of {len(checked)} cycles after reset")
        shown = "never" if known_from is None else f"{known_from:.3f} ns"
        print(f"{port:<16} {shown:>11}  {result}")

    data_bits = re.search(r"^DATA ([01xz]+)$", log, re.M)
    if not data_bits:
        raise Error("no data sample in the log")
    unknown = sum(bit not in "01" for bit in data_bits.group(1))
    print(f"note: {unknown} of {len(data_bits.group(1))} data output bits ({', '.join(data)}) "
          f"are unknown at the end; data outputs are not checked")

    print(f"{time.time() - started:.0f} s")
    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        print(f"RESET X FAIL {module.name}")
        return 1
    print(f"RESET X PASS {module.name}: {len(controls)} control outputs known after reset")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Error as error:
        print(f"RESET X ERROR: {error}")
        sys.exit(2)
