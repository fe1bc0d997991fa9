#!/usr/bin/env python3
"""Completeness of a level's hand-off views, and the same ports in each of them."""

import argparse
import re
import sys
from pathlib import Path


def lef_ports(text, level):
    macro = re.search(rf"^MACRO {re.escape(level)}\n(.*?)^END {re.escape(level)}", text, re.M | re.S)
    if not macro:
        raise ValueError(f"no MACRO {level}")
    if not re.search(r"^\s*SIZE [\d.]+ BY [\d.]+ ;", macro.group(1), re.M):
        raise ValueError("no SIZE")
    ports, supplies = {}, set()
    for name, body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", macro.group(1), re.M | re.S):
        if re.search(r"USE (POWER|GROUND)", body):
            supplies.add(name)
            continue
        direction = re.search(r"DIRECTION (\w+)", body)
        ports[name] = direction.group(1).lower() if direction else "none"
    return ports, supplies


def liberty_ports(text, level, library):
    if not re.search(rf'^library \({re.escape(library)}\)', text, re.M):
        raise ValueError(f"library is not {library}")
    if not re.search(rf'cell \("?{re.escape(level)}"?\)', text):
        raise ValueError(f"no cell {level}")
    ports = {}
    for name, body in re.findall(r'pin\("([^"]+)"\) \{\n(.*?)\}', text, re.S):
        direction = re.search(r"direction : (\w+);", body)
        ports[name] = direction.group(1) if direction else "none"
    return ports


def obstructions(text, layer):
    rectangles = []
    for section in re.findall(r"^  OBS\n(.*?)^  END", text, re.M | re.S):
        for name, body in re.findall(r"^    LAYER (\S+) ;\n((?:     RECT [^\n]*\n)*)", section, re.M):
            if name == layer:
                rectangles += [tuple(float(value) for value in line.split()[1:5])
                               for line in body.splitlines()]
    return rectangles


def netlist_ports(text, level):
    module = re.search(rf"^module {re.escape(level)} ?\((.*?)^endmodule", text, re.M | re.S)
    if not module:
        raise ValueError(f"no module {level}")
    ports = {}
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;",
                                                module.group(1), re.M):
        name = name.lstrip("\\")
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            for bit in range(low, high + 1):
                ports[f"{name}[{bit}]"] = direction
        else:
            ports[name] = direction
    return ports


def compare(label, ports, reference):
    missing = sorted(set(reference) - set(ports))
    extra = sorted(set(ports) - set(reference))
    turned = sorted(name for name in set(ports) & set(reference) if ports[name] != reference[name])
    problems = []
    if missing:
        problems.append(f"{len(missing)} ports of the abstract missing (first {missing[0]})")
    if extra:
        problems.append(f"{len(extra)} ports not in the abstract (first {extra[0]})")
    if turned:
        problems.append(f"{len(turned)} ports of another direction (first {turned[0]})")
    return f"{label}: " + ", ".join(problems) if problems else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("level")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--open-tracks", nargs=3, metavar=("LAYER", "ORIGIN", "PITCH"),
                        help="tracks that the abstract must leave open across the whole block")
    arguments = parser.parse_args()
    folder, level = arguments.folder, arguments.level

    failures = []
    expected = [f"{level}.gds", f"{level}.lef", f"{level}.v"]
    expected += [f"{level}_{corner}.{kind}" for corner in arguments.corners for kind in ("lib", "spef")]
    expected += [f"{level}_clocks_{corner}.txt" for corner in arguments.corners]
    expected += [f"{level}_{mode}_{corner}.sdc" for mode in arguments.modes for corner in arguments.corners]
    for name in expected:
        path = folder / name
        if not path.is_file() or path.stat().st_size == 0:
            failures.append(f"{name} is missing or empty")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}")
        return 1

    def read(name):
        return (folder / name).read_text(errors="replace")

    # GDS: a structure of the level's name
    with open(folder / f"{level}.gds", "rb") as gds:
        head = gds.read(4)
        if head != b"\x00\x06\x00\x02":
            failures.append(f"{level}.gds: no GDS header")
        name = level.encode()
        name += b"\x00" * (len(name) % 2)
        record = (len(name) + 4).to_bytes(2, "big") + b"\x06\x06" + name
        if record not in gds.read():
            failures.append(f"{level}.gds: no structure {level}")

    try:
        reference, supplies = lef_ports(read(f"{level}.lef"), level)
    except ValueError as error:
        print(f"FAIL {level}.lef: {error}")
        return 1
    if not supplies:
        failures.append(f"{level}.lef: no supply pins")

    if arguments.open_tracks:
        layer, origin, pitch = arguments.open_tracks[0], float(arguments.open_tracks[1]), float(arguments.open_tracks[2])
        width = float(re.search(r"^  SIZE ([\d.]+) BY", read(f"{level}.lef"), re.M).group(1))
        rectangles = obstructions(read(f"{level}.lef"), layer)
        tracks = [origin + step * pitch for step in range(int((width - origin) / pitch) + 1)]
        closed = [x for x in tracks if any(x0 < x < x1 for x0, _, x1, _ in rectangles)]
        if not rectangles:
            failures.append(f"{level}.lef: no {layer} obstruction")
        elif closed:
            failures.append(f"{level}.lef: {len(closed)} of {len(tracks)} reserved {layer} tracks closed (first x {closed[0]:.3f})")

    try:
        problem = compare(f"{level}.v", netlist_ports(read(f"{level}.v"), level), reference)
        if problem:
            failures.append(problem)
    except ValueError as error:
        failures.append(f"{level}.v: {error}")

    for corner in arguments.corners:
        name = f"{level}_{corner}.lib"
        try:
            ports = liberty_ports(read(name), level, f"{level}_{corner}")
            for supply in supplies:
                ports.pop(supply, None)
            problem = compare(name, ports, reference)
            if problem:
                failures.append(problem)
        except ValueError as error:
            failures.append(f"{name}: {error}")

        name = f"{level}_{corner}.spef"
        with open(folder / name, errors="replace") as spef:
            header = spef.read(1 << 16)
            if not re.search(rf'^\*DESIGN "?{re.escape(level)}"?\s*$', header, re.M):
                failures.append(f"{name}: no *DESIGN {level}")
            nets = sum(line.startswith("*D_NET") for line in spef)
        if nets == 0:
            failures.append(f"{name}: no *D_NET")

        name = f"{level}_clocks_{corner}.txt"
        if not re.search(r"^core_clk\s+register\s+[1-9]", read(name), re.M):
            failures.append(f"{name}: no core_clk register insertion")

    for mode in arguments.modes:
        for corner in arguments.corners:
            name = f"{level}_{mode}_{corner}.sdc"
            if "create_clock" not in read(name):
                failures.append(f"{name}: no create_clock")

    for failure in failures:
        print(f"FAIL {failure}")
    if failures:
        return 1
    opened = f", {len(tracks)} reserved {layer} tracks open" if arguments.open_tracks else ""
    print(f"PASS hand-off of {level}: {len(expected)} views, {len(reference)} signal ports alike in the abstract, "
          f"the netlist and {len(arguments.corners)} timing models{opened}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
