"""Physical figures of a level from its database: SLVT share, utilization, outline and channels (openroad -python)."""

import argparse
import json
import re
import sys
from pathlib import Path

from openroad import Design, Tech

MAX_SLVT_SHARE = 0.35
MAX_CHANNEL = 12.0
ASPECT = {"part": 1.2, "top": 3.0}
ASPECT_TOLERANCE = 0.10
PLANNED_UTILIZATION = 0.54
# Only a partition far from its plan is flagged; the 54% is a floorplan target, not a limit.
UTILIZATION_NOTE = 0.08

# Physical-only cells, left out of the SLVT count and of the cell area
FILL_PREFIXES = ("FILLER", "DECAP")
TAP_PREFIXES = ("TAPCELL",)

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def read_halo(config):
    values = {}
    for line in Path(config).read_text().splitlines():
        match = re.match(r"\s*export\s+(MACRO_ROWS_HALO_[XY])\s*[:?]?=\s*(\S+)\s*$", line)
        if match:
            values[match.group(1)] = float(match.group(2))
    if set(values) != {"MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y"}:
        sys.exit(f"figures: no MACRO_ROWS_HALO_X and _Y in {config}")
    return values["MACRO_ROWS_HALO_X"], values["MACRO_ROWS_HALO_Y"]


def union_area(boxes):
    """Area of a union of rectangles, by sweeping the x intervals."""
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        area += covered * (right - left)
    return area


def cell_kind(master):
    name = master.getName()
    if master.isBlock():
        return "macro"
    if name.startswith(FILL_PREFIXES) or master.getType() == "CORE_SPACER":
        return "fill"
    if name.startswith(TAP_PREFIXES) or master.getType() == "CORE_WELLTAP":
        return "tap"
    return "logic"


def gap(a, b):
    """Channel between two boxes that face each other along x or y, or None."""
    if a[1] < b[3] and b[1] < a[3]:
        return max(b[0] - a[2], a[0] - b[2]), "x"
    if a[0] < b[2] and b[0] < a[2]:
        return max(b[1] - a[3], a[1] - b[3]), "y"
    return None, None


def blocks(a, b, c, axis):
    """True if box c stands in the channel between a and b."""
    along, across = (0, 1) if axis == "x" else (1, 0)
    low, high = min(a[along + 2], b[along + 2]), max(a[along], b[along])
    floor, ceiling = max(a[across], b[across]), min(a[across + 2], b[across + 2])
    return c[along] < high and c[along + 2] > low and c[across] < ceiling and c[across + 2] > floor


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=("part", "top"))
    parser.add_argument("database")
    parser.add_argument("config", help="the level's config.mk, for the macro halo")
    parser.add_argument("json")
    parser.add_argument("--partition-master", default="qdp_part")
    args = parser.parse_args()
    for path in (args.database, args.config):
        if not Path(path).is_file():
            sys.exit(f"figures: {path} is missing")
    halo_x, halo_y = read_halo(args.config)

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    if block is None:
        sys.exit(f"figures: no block in {args.database}")
    unit = block.getDbUnitsPerMicron()

    def box_um(box):
        return [v / unit for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]

    die = box_um(block.getDieArea())
    core = box_um(block.getCoreArea())
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    core_width, core_height = core[2] - core[0], core[3] - core[1]

    # Cell counts and areas
    counts = {"logic": 0, "tap": 0, "fill": 0, "macro": 0}
    areas = {"logic": 0.0, "tap": 0.0, "fill": 0.0, "macro": 0.0}
    slvt, slvt_area = 0, 0.0
    macro_boxes = []
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = cell_kind(master)
        area = master.getWidth() * master.getHeight() / unit / unit
        counts[kind] += 1
        areas[kind] += area
        if kind == "logic" and master.getName().endswith("_SL"):
            slvt += 1
            slvt_area += area
        if kind == "macro":
            macro_boxes.append(box_um(inst.getBBox()))
    if counts["logic"] == 0:
        sys.exit(f"figures: no standard cells in {args.database}")

    # Utilization
    # Macros are grown by the row halo and clipped to the core, as the rows are cut.
    blocked = [[max(b[0] - halo_x, core[0]), max(b[1] - halo_y, core[1]),
                min(b[2] + halo_x, core[2]), min(b[3] + halo_y, core[3])] for b in macro_boxes]
    blocked = [b for b in blocked if b[0] < b[2] and b[1] < b[3]]
    core_area = core_width * core_height
    free_area = core_area - union_area(blocked)
    utilization = (areas["logic"] + areas["tap"]) / free_area
    planned_form = (areas["logic"] + areas["macro"]) / core_area
    row_area = sum((r.getBBox().dx() * r.getBBox().dy()) / unit / unit for r in block.getRows())

    figures = {
        "database": args.database,
        "level": args.level,
        "die_um": die,
        "core_um": core,
        "die_aspect": die_height / die_width if args.level == "part" else die_width / die_height,
        "core_aspect": core_height / core_width if args.level == "part" else core_width / core_height,
        "cells": counts["logic"],
        "tap_cells": counts["tap"],
        "fill_cells": counts["fill"],
        "macros": counts["macro"],
        "slvt_cells": slvt,
        "slvt_share": slvt / counts["logic"],
        "slvt_area_share": slvt_area / areas["logic"],
        "cell_area_um2": areas["logic"],
        "tap_area_um2": areas["tap"],
        "macro_area_um2": areas["macro"],
        "core_area_um2": core_area,
        "free_core_area_um2": free_area,
        "row_area_um2": row_area,
        "utilization": utilization,
        "utilization_floorplan_form": planned_form,
    }

    # Channels
    if args.level == "top":
        parts = sorted((i for i in block.getInsts() if i.getMaster().getName() == args.partition_master),
                       key=lambda i: (i.getBBox().xMin(), i.getBBox().yMin()))
        boxes = {p.getName(): box_um(p.getBBox()) for p in parts}
        channels = []
        names = list(boxes)
        for k, first in enumerate(names):
            for second in names[k + 1:]:
                width, axis = gap(boxes[first], boxes[second])
                if width is None:
                    continue
                # Only neighbours: no third partition may stand in the channel.
                if not any(blocks(boxes[first], boxes[second], boxes[n], axis) for n in names if n not in (first, second)):
                    channels.append({"between": [first, second], "axis": axis, "width_um": width})
        edges = {}
        sides = {"west": ([die[0], die[1], die[0], die[3]], "x"), "east": ([die[2], die[1], die[2], die[3]], "x"),
                 "south": ([die[0], die[1], die[2], die[1]], "y"), "north": ([die[0], die[3], die[2], die[3]], "y")}
        # An edge gap counts only where no other macro stands between the partition and the edge.
        for name, box in boxes.items():
            edges[name] = {}
            for side, (edge, axis) in sides.items():
                if not any(blocks(box, edge, other, axis) for other in macro_boxes if other != box):
                    edges[name][side] = gap(box, edge)[0]
        figures["partitions"] = boxes
        figures["channels"] = channels
        figures["edge_gaps_um"] = edges

    # Table
    print(f"{args.level}: {args.database}")
    rows = [
        ("die", f"{die_width:.3f} x {die_height:.3f} um"),
        ("core", f"{core_width:.3f} x {core_height:.3f} um at ({core[0]:.3f}, {core[1]:.3f})"),
        ("aspect, die / core", f"{figures['die_aspect']:.3f} / {figures['core_aspect']:.3f}"
         + (" (height / width)" if args.level == "part" else " (width / height)")),
        ("standard cells", f"{counts['logic']} ({counts['tap']} tap, {counts['fill']} fill and decap left out)"),
        ("SLVT cells", f"{slvt} ({100 * figures['slvt_share']:.1f}% of cells, {100 * figures['slvt_area_share']:.1f}% of area)"),
        ("macros", f"{counts['macro']}, {areas['macro']:.0f} um2, halo {halo_x} x {halo_y} um"),
        ("core area, free of macros and halos", f"{core_area:.0f} um2, {free_area:.0f} um2 (rows {row_area:.0f} um2)"),
        ("utilization", f"{100 * utilization:.1f}% (cells and taps over free core)"),
        ("utilization, floorplan.py form", f"{100 * planned_form:.1f}% (cells and macros over core; plan 54%)"),
    ]
    if args.level == "top":
        for channel in figures["channels"]:
            rows.append((f"channel {' / '.join(channel['between'])}", f"{channel['width_um']:.3f} um"))
        for name, sides in figures["edge_gaps_um"].items():
            rows.append((f"{name} to die edge", ", ".join(f"{side} {value:.3f}" for side, value in sides.items())))
    width = max(len(label) for label, _ in rows)
    for label, value in rows:
        print(f"  {label:<{width}}  {value}")

    # Limits
    check(figures["slvt_share"] <= MAX_SLVT_SHARE, f"SLVT share {100 * figures['slvt_share']:.1f}% (at most 35%)")
    target = ASPECT[args.level]
    check(abs(figures["die_aspect"] - target) <= ASPECT_TOLERANCE * target,
          f"die aspect {figures['die_aspect']:.3f} (within 10% of {target})")
    if args.level == "part":
        if abs(planned_form - PLANNED_UTILIZATION) > UTILIZATION_NOTE:
            print(f"NOTE utilization in the floorplan.py form {100 * planned_form:.1f}% is far from the planned 54%")
    else:
        check(len(boxes) == 4, f"{len(boxes)} partition instances (target 4)")
        neighbours = [c for c in figures["channels"] if c["axis"] == "x"]
        check(len(neighbours) == 3, f"{len(neighbours)} channels between partitions side by side (target 3)")
        for channel in figures["channels"]:
            check(0 < channel["width_um"] <= MAX_CHANNEL,
                  f"channel {' / '.join(channel['between'])} {channel['width_um']:.3f} um (at most 12)")

    figures["failures"] = failures
    Path(args.json).parent.mkdir(parents=True, exist_ok=True)
    Path(args.json).write_text(json.dumps(figures, indent=2) + "\n")
    print(f"wrote {args.json}")
    print(f"{len(failures)} failed" if failures else "figures within limits")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
