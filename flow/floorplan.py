#!/usr/bin/env python3
"""Derive the outlines and macro sites of both levels from the first synthesis."""

import argparse
import math
import os
import re
import sys
from pathlib import Path

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
# A multiple of both the site width and the M5 track pitch (0.048), so that block pins and rows line up
X_GRID = 0.432
# Offset from the 0.432 um grid of an R0 SRAM whose M4 pins the router reaches
R0_OFFSET = 0.108
# The SRAMs' M4 pins are on the horizontal M4 tracks (0.012 um + 0.048 n) only when the SRAM's
# y is a multiple of the track pitch. At y 1.080 every staging SRAM pin stood half a pitch
# between two tracks, and the routing violations of runs 16 and 20 stayed at the pin columns
# whether the columns faced each other or the logic.
PIN_Y_GRID = 0.048

UTILIZATION = 0.54
BUFFER_GROWTH = 0.15
PARTITION_ASPECT = 1.2

# Partition core at RTL freeze (die 106.704 x 127.980 um)
FROZEN_CORE = (104.544, 125.820)

# Partition
CORE_MARGIN = 1.08
# Gap between the backs of the two SRAMs of a pair, which leaves no row between them
PAIR_GAP = 2.16

# Top
EDGE_GAP = 2.16
PARTITION_CHANNEL = 10.368
EGRESS_PIN_CHANNEL = 8.0
# Least channel between egress SRAM rows; the rows then spread over the die's height
EGRESS_ROW_CHANNEL = 5.0
SAMPLER_BITS = 1024 + 96 + 3
# The strip under the partitions is sized by routing, not by cells: the four links run east
# across it, and at 46 um they take about 62% of its horizontal tracks at the east end.
STRIP_HEIGHT = 45.9

MEAN_LOGIC_CELL = 0.095


def snap_up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def snap_down(value, grid):
    return math.floor(value / grid + 1e-9) * grid


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def read_cell_counts(netlist):
    counts = {}
    pattern = re.compile(r"^\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(\s*$")
    for line in Path(netlist).read_text().splitlines():
        match = pattern.match(line)
        if match:
            counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    if not counts:
        sys.exit(f"floorplan.py: no cell instances found in {netlist}")
    return counts


def scan_master(name):
    # The scan swap after floorplan turns every DFFHQNx<n> into SDFHx<n> of the same Vt
    match = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", name)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else name


def cell_areas(counts, sizes):
    standard = 0.0
    macros = {}
    missing = [name for name in counts if scan_master(name) not in sizes]
    if missing:
        sys.exit(f"floorplan.py: no LEF size for {', '.join(sorted(missing))}")
    for name, count in counts.items():
        width, height = sizes[scan_master(name)]
        if abs(height - ROW_HEIGHT) < 1e-6:
            standard += count * width * height
        else:
            macros[name] = macros.get(name, 0) + count
    return standard, macros


def kit_lefs(extra):
    kit = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
    lefs = [kit / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
    lefs += [kit / f"{name}.lef" for name in extra]
    return lefs


def write_settings(path, settings, lines):
    text = "".join(f"export {key} = {value}\n" for key, value in settings.items())
    Path(path).write_text(text)
    for line in lines:
        print(line)
    print(f"wrote {path}")


def fmt(value):
    return f"{value:.3f}"


def partition(args):
    sizes = read_lef_sizes(kit_lefs(["fakeregfile_128x64"]))
    counts = read_cell_counts(args.netlist)
    standard, macros = cell_areas(counts, sizes)
    sram_width, sram_height = sizes["fakeregfile_128x64"]
    if macros != {"fakeregfile_128x64": 4}:
        sys.exit(f"floorplan.py: expected four fakeregfile_128x64, found {macros}")
    macro_area = 4 * sram_width * sram_height

    # The outline derived from the netlist of the RTL freeze is kept, so that later netlists
    # do not move the partition pins and sites that the top is built on.
    core_area = (standard * (1 + BUFFER_GROWTH) + macro_area) / UTILIZATION
    derived_width = snap_up(math.sqrt(core_area / PARTITION_ASPECT), X_GRID)
    core_width = FROZEN_CORE[0]
    core_height = FROZEN_CORE[1]
    die_width = core_width + 2 * CORE_MARGIN
    die_height = core_height + 2 * CORE_MARGIN

    # The SRAM row stands on the core's south edge. A strip of cells under it overflowed in global
    # routing, since its nets can leave only between the macros.
    sram_y = snap_up(CORE_MARGIN, PIN_Y_GRID)

    # Two pairs, each an R0 and an MY SRAM back to back, so that every pin column faces the logic.
    # Pin columns that faced each other across a 6 um channel left 1,893 routing violations there
    # (run 16). An R0 SRAM stands R0_OFFSET past the 0.432 um grid and an MY SRAM on it, the
    # positions whose pins the detailed router reached.
    pair_width = 2 * sram_width + PAIR_GAP
    gap = (core_width - 2 * pair_width) / 3
    sram_x = []
    for pair in range(2):
        left = snap_down(CORE_MARGIN + gap + pair * (pair_width + gap), X_GRID) + R0_OFFSET
        right = snap_up(left + sram_width + PAIR_GAP, X_GRID)
        sram_x += [left, right]

    free_area = core_width * core_height - macro_area
    density = math.ceil(100 * (standard * (1 + BUFFER_GROWTH)) / free_area + 5) / 100
    settings = {
        "DIE_AREA": f"0 0 {fmt(die_width)} {fmt(die_height)}",
        "CORE_AREA": f"{fmt(CORE_MARGIN)} {fmt(CORE_MARGIN)} {fmt(die_width - CORE_MARGIN)} {fmt(die_height - CORE_MARGIN)}",
        "PLACE_DENSITY": f"{density:.2f}",
        "STAGING_SRAM_X": " ".join(fmt(x) for x in sram_x),
        "STAGING_SRAM_Y": fmt(sram_y),
    }
    cells = sum(counts.values())
    lines = [
        f"cells {cells}, standard cell area with scan flops {standard:.0f} um2, SRAMs {macro_area:.0f} um2",
        f"derived core width {fmt(derived_width)} um, frozen outline kept",
        f"core {fmt(core_width)} x {fmt(core_height)} um ({core_width * core_height:.0f} um2, 1:{core_height / core_width:.2f}), die {fmt(die_width)} x {fmt(die_height)} um",
        f"planned utilization {(standard * (1 + BUFFER_GROWTH) + macro_area) / (core_width * core_height):.3f}, place density {density:.2f}",
        f"SRAM row at y {fmt(sram_y)}, SRAM x {settings['STAGING_SRAM_X']}",
    ]
    write_settings(args.output, settings, lines)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"export (\w+) = (.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).split()
    return settings


def top(args):
    sizes = read_lef_sizes(kit_lefs(["fakeregfile_64x64"]))
    part = read_settings(args.partition)
    part_width, part_height = float(part["DIE_AREA"][2]), float(part["DIE_AREA"][3])
    sizes["qdp_part"] = (part_width, part_height)
    counts = read_cell_counts(args.netlist)
    standard, macros = cell_areas(counts, sizes)
    if macros != {"fakeregfile_64x64": 16, "qdp_part": 4}:
        sys.exit(f"floorplan.py: expected 16 fakeregfile_64x64 and 4 qdp_part, found {macros}")
    sram_width, sram_height = sizes["fakeregfile_64x64"]

    part_x = [EDGE_GAP + k * (part_width + PARTITION_CHANNEL) for k in range(4)]
    egress_west = part_x[3] + part_width + PARTITION_CHANNEL
    # Each R0 egress SRAM stands 0.108 um past the 0.432 um grid, as the partition's R0 SRAMs do,
    # whose pins routed. At four different offsets, the first column's pins were out of the
    # detailed router's reach (DRT-0255, run 17).
    egress_x = [snap_up(egress_west + c * (EGRESS_PIN_CHANNEL + sram_width) + EGRESS_PIN_CHANNEL - R0_OFFSET, X_GRID) + R0_OFFSET
                for c in range(4)]

    # Height of the partitions and the strip, or of the egress column if that is taller
    array_height = 4 * sram_height + 3 * EGRESS_ROW_CHANNEL
    egress_bottom = snap_up(EDGE_GAP + CORE_MARGIN, ROW_HEIGHT)
    die_height = snap_up(max(EDGE_GAP + part_height + STRIP_HEIGHT, egress_bottom + array_height + EDGE_GAP + CORE_MARGIN), 2 * ROW_HEIGHT)

    # port_tx column against the east edge: the sampler port register and its row rotation
    port_area = SAMPLER_BITS * (sizes["SDFHx1_ASAP7_75t_L"][0] * ROW_HEIGHT + 3 * MEAN_LOGIC_CELL)
    port_column = snap_up(port_area / UTILIZATION / (die_height - 2 * EDGE_GAP), X_GRID)
    die_width = snap_up(egress_x[3] + sram_width + port_column + EDGE_GAP, X_GRID)
    part_y = die_height - EDGE_GAP - part_height

    # Rows 5 um apart overflowed global routing at the array's southwest corner (run 19), where the
    # links meet it, so the rows spread over the height that the partitions set.
    row_channel = snap_down((die_height - egress_bottom - EDGE_GAP - CORE_MARGIN - 4 * sram_height) / 3, ROW_HEIGHT)
    egress_y = [snap_up(snap_up(egress_bottom + r * (sram_height + row_channel), ROW_HEIGHT), PIN_Y_GRID) for r in range(4)]

    core = (CORE_MARGIN, CORE_MARGIN, die_width - CORE_MARGIN, die_height - CORE_MARGIN)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    macro_area = 4 * part_width * part_height + 16 * sram_width * sram_height
    free_area = core_area - macro_area
    density = math.ceil(100 * (standard * (1 + BUFFER_GROWTH)) / free_area + 10) / 100
    settings = {
        "DIE_AREA": f"0 0 {fmt(die_width)} {fmt(die_height)}",
        "CORE_AREA": " ".join(fmt(v) for v in core),
        "PLACE_DENSITY": f"{density:.2f}",
        "PARTITION_X": " ".join(fmt(x) for x in part_x),
        "PARTITION_Y": fmt(part_y),
        "EGRESS_SRAM_X": " ".join(fmt(x) for x in egress_x),
        "EGRESS_SRAM_Y": " ".join(fmt(y) for y in egress_y),
    }
    lines = [
        f"cells {sum(counts.values())}, own standard cell area with scan flops {standard:.0f} um2",
        f"die {fmt(die_width)} x {fmt(die_height)} um ({die_width / die_height:.2f}:1), partitions at x {settings['PARTITION_X']}, y {fmt(part_y)}",
        f"channels {PARTITION_CHANNEL} um, egress row channels {fmt(row_channel)} um, egress array x {settings['EGRESS_SRAM_X']}, y {settings['EGRESS_SRAM_Y']}, port column {fmt(port_column)} um",
        f"free core area {free_area:.0f} um2, place density {density:.2f}",
    ]
    write_settings(args.output, settings, lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    levels = parser.add_subparsers(dest="level", required=True)
    part_parser = levels.add_parser("part")
    part_parser.add_argument("netlist")
    part_parser.add_argument("output")
    top_parser = levels.add_parser("top")
    top_parser.add_argument("netlist")
    top_parser.add_argument("partition", help="the partition's floorplan.mk")
    top_parser.add_argument("output")
    args = parser.parse_args()
    if args.level == "part":
        partition(args)
    else:
        top(args)


if __name__ == "__main__":
    main()
