"""Hold a placed database and the flow settings to the floorplan and scan targets (openroad -python)."""

import re
import sys
from pathlib import Path

import odb
from openroad import Design, Tech

UTILIZATION = (0.46, 0.60)
PARTITION_ASPECT = (1.1, 1.3)
TOP_ASPECT = (2.7, 3.3)
MAX_CHANNEL = 12.0
PAIR_GAP = (2.16, 2.6)
PIN_SIDE_ROOM = 15.0
EGRESS_ROW_CHANNEL = (5.0, 25.0)
EDGE_GAP = 2.5
LEVELS = {
    "part": {"layers": ("M1", "M6"), "clock_layers": "M5", "chains": {"core_clk": range(0, 8)}},
    "top": {"layers": ("M1", "M7"), "clock_layers": "M6",
            "chains": {"core_clk": range(32, 39), "reg_clk": range(39, 40)}},
}

failures = []


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def read_settings(path):
    settings = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return [microns(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def pin_box(block, name):
    bterm = block.findBTerm(name)
    if bterm is None or not bterm.getBPins():
        return None
    return box_um(block, bterm.getBBox())


def edge_of(block, box):
    die = box_um(block, block.getDieArea())
    if box[3] >= die[3] - 0.01:
        return "north"
    if box[1] <= die[1] + 0.01:
        return "south"
    if box[0] <= die[0] + 0.01:
        return "west"
    if box[2] >= die[2] - 0.01:
        return "east"
    return "inside"


def port_names(block, pattern):
    regex = re.compile(pattern)
    return sorted((b.getName() for b in block.getBTerms() if regex.fullmatch(b.getName())),
                  key=lambda name: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)])


def check_pin_side(block, pattern, side):
    names = port_names(block, pattern)
    wrong = [n for n in names if pin_box(block, n) is None or edge_of(block, pin_box(block, n)) != side]
    check(names and not wrong, f"{len(names)} pins {pattern} on the {side} edge" + (f", not {wrong[:4]}" if wrong else ""))


def utilization(block):
    core = block.getCoreArea()
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER",) or master.getName().startswith(("FILLER", "DECAP")):
            continue
        area += master.getWidth() * master.getHeight()
    return area / (core.dx() * core.dy())


SOURCED = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\] (\S+)\]", re.M)


def sets_padding(hook, seen=()):
    """A hook that is padding.tcl, or a flow script that sources it, directly or through other scripts."""
    name = Path(hook).name
    if name == "padding.tcl":
        return True
    script = Path(__file__).resolve().parent.parent / "flow" / "scripts" / name
    if name == "" or name in seen or not script.is_file():
        return False
    return any(sets_padding(sourced, seen + (name,)) for sourced in SOURCED.findall(script.read_text()))


def check_layers(placement, routing, level):
    low, high = LEVELS[level]["layers"]
    for stage, settings in (("placement", placement), ("clock tree and routing", routing)):
        check(settings.get("MIN_ROUTING_LAYER") == low and settings.get("MAX_ROUTING_LAYER") == high,
              f"{stage}: routing layers {settings.get('MIN_ROUTING_LAYER')}-{settings.get('MAX_ROUTING_LAYER')} "
              f"(target {low}-{high})")
    clock = LEVELS[level]["clock_layers"]
    check(routing.get("MIN_CLK_ROUTING_LAYER") == clock,
          f"clock trunks {routing.get('MIN_CLK_ROUTING_LAYER')}-{high} (target {clock}-{high})")
    hooks = [("PRE_GLOBAL_PLACE_TCL", placement), ("PRE_DETAIL_PLACE_TCL", placement),
             ("PRE_REPAIR_TIMING_POST_PLACE_TCL", placement), ("PRE_CTS_TCL", routing),
             ("PRE_GLOBAL_ROUTE_TCL", routing)]
    for hook, settings in hooks:
        check(sets_padding(settings.get(hook, "")), f"padding set in {hook} ({Path(settings.get(hook, '')).name})")


def clock_root(net, depth=0):
    """Port that clocks a net, back through clock buffers and clock gates."""
    if net is None or depth > 40:
        return None
    for bterm in net.getBTerms():
        return bterm.getName()
    for iterm in net.getITerms():
        if not iterm.isOutputSignal():
            continue
        inst = iterm.getInst()
        for name in ("CLK", "A"):
            source = inst.findITerm(name)
            if source is not None and source.getNet() is not None:
                return clock_root(source.getNet(), depth + 1)
    return None


def next_on_chain(net, scan_out, seen, depth=0):
    """The next scan flop that a net reaches on an SI pin, or the scan_out port, through buffers."""
    if any(b.getName() == scan_out for b in net.getBTerms()):
        return scan_out
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.getMTerm().getName() == "SI" and inst.getName() not in seen:
            return inst
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and inst.getMaster().getName().startswith(("BUF", "HB")) and depth < 20:
            found = next_on_chain(inst.findITerm("Y").getNet(), scan_out, seen, depth + 1)
            if found is not None:
                return found
    return None


def chain_from(net, scan_out, seen):
    """Flops of one chain, following SI pins from a net until the scan_out port."""
    flops = []
    while True:
        found = next_on_chain(net, scan_out, seen)
        if found is None:
            return None
        if found == scan_out:
            return flops
        seen.add(found.getName())
        flops.append(found)
        net = found.findITerm("QN").getNet()


def check_scan(block, level):
    expected = LEVELS[level]["chains"]
    flops = {i.getName(): i for i in block.getInsts() if i.getMaster().getName().startswith("SDFH")}
    plain = [i.getName() for i in block.getInsts() if i.getMaster().getName().startswith(("DFFH", "DFFL"))]
    check(not plain, f"every flop is a scan flop ({len(flops)} scan flops" + (f", {len(plain)} plain" if plain else "") + ")")
    seen = set()
    for clock, numbers in expected.items():
        for number in numbers:
            scan_in = block.findBTerm(f"scan_in[{number}]")
            if scan_in is None or scan_in.getNet() is None:
                check(False, f"chain {number}: scan_in[{number}] is not connected")
                continue
            chain = chain_from(scan_in.getNet(), f"scan_out[{number}]", seen)
            if not chain:
                check(False, f"chain {number}: no path of scan flops from scan_in[{number}] to scan_out[{number}]")
                continue
            roots = {clock_root(f.findITerm("CLK").getNet()) for f in chain}
            last = chain[-1].getName()
            ends_on_capture = re.search(r"sync\.capture|reset\.capture", last) is not None
            check(roots == {clock} and not ends_on_capture,
                  f"chain {number}: {len(chain)} flops on {sorted(r or '?' for r in roots)}, ends on {last}")
    missing = set(flops) - seen
    check(not missing, f"every scan flop of this level is on a chain ({len(missing)} left out)")


def check_partition(block, settings):
    core = box_um(block, block.getCoreArea())
    width, height = core[2] - core[0], core[3] - core[1]
    check(PARTITION_ASPECT[0] <= height / width <= PARTITION_ASPECT[1],
          f"partition core {width:.1f} x {height:.1f} um, 1:{height / width:.2f} (target about 1:1.2)")
    used = utilization(block)
    check(UTILIZATION[0] <= used <= UTILIZATION[1], f"utilization {100 * used:.1f}% (target 54%)")

    halo = float(settings.get("MACRO_ROWS_HALO_X", "0"))
    srams = sorted((i for i in block.getInsts() if i.getMaster().getName() == "fakeregfile_128x64"),
                   key=lambda i: i.getBBox().xMin())
    check(len(srams) == 4, f"{len(srams)} staging SRAMs (target 4)")
    if len(srams) == 4:
        boxes = [box_um(block, s.getBBox()) for s in srams]
        orients = [s.getOrient() for s in srams]
        check(orients == ["R0", "MY", "R0", "MY"], f"SRAM orientations west to east {orients} (target R0 MY R0 MY)")
        check(len({round(b[1], 3) for b in boxes}) == 1, "SRAMs in one row")
        check(boxes[0][1] - core[1] < 0.3 * height, f"SRAM row at y {boxes[0][1]:.1f} um, in the south of the core")
        for pair in (0, 2):
            gap = boxes[pair + 1][0] - boxes[pair][2]
            check(PAIR_GAP[0] <= gap <= PAIR_GAP[1], f"gap between the backs of SRAMs {pair} and {pair + 1}: {gap:.2f} um")
        # Room in front of each pin column, up to the core edge or the next SRAM's pins
        fronts = [boxes[0][0] - core[0], boxes[2][0] - boxes[1][2], core[2] - boxes[3][2]]
        check(min(fronts) >= PIN_SIDE_ROOM, f"logic in front of the SRAM pins: {', '.join(f'{f:.1f}' for f in fronts)} um (at least {PIN_SIDE_ROOM})")
        check(all(s.getPlacementStatus() in ("FIRM", "LOCKED", "COVER") for s in srams), "SRAMs fixed")
        check_keepouts(block, srams, halo)
        check_pins_on_tracks(block, srams)

    check_pin_side(block, r"(desc|opnd)_.*", "north")
    check_pin_side(block, r"(link_.*|issue_valid|cfg_.*|rst_n|scan_.*|test_mode)", "south")
    clock = pin_box(block, "core_clk")
    die = box_um(block, block.getDieArea())
    check(clock is not None and edge_of(block, clock) == "south" and abs((clock[0] + clock[2]) / 2 - die[2] / 2) < 1.0,
          "core_clk at the middle of the south edge")
    order = ["desc_valid"] + [f"desc_data[{i}]" for i in range(64)] + ["desc_ready", "opnd_valid"] \
        + [f"opnd_data[{i}]" for i in range(256)] + ["opnd_ready"]
    xs = [pin_box(block, n)[0] for n in order if pin_box(block, n)]
    check(len(xs) == len(order) and xs == sorted(xs), "north pins in their fixed order, west to east")


def check_pins_on_tracks(block, srams):
    """Every M4 signal pin of the SRAMs centred on a horizontal M4 track of the die's grid."""
    layer = block.getDataBase().getTech().findLayer("M4")
    grid = block.findTrackGrid(layer)
    tracks = set(grid.getGridY()) if grid else set()
    off = []
    for sram in srams:
        transform = sram.getTransform()
        for mterm in sram.getMaster().getMTerms():
            if mterm.getSigType() in ("POWER", "GROUND"):
                continue
            for mpin in mterm.getMPins():
                for shape in mpin.getGeometry():
                    if shape.getTechLayer() != layer:
                        continue
                    centre = odb.Point((shape.xMin() + shape.xMax()) // 2, (shape.yMin() + shape.yMax()) // 2)
                    transform.apply(centre)
                    if centre.y() not in tracks:
                        off.append(f"{sram.getName()}/{mterm.getName()} at y {microns(block, centre.y()):.3f}")
    check(tracks and not off, f"SRAM M4 pins on M4 tracks: {len(off)} off"
          + (f", first {off[0]}" if off else "") + ("" if tracks else ", no M4 track grid"))


def check_keepouts(block, macros, halo):
    """No row, and once legalized no cell, within the halo around each macro."""
    boxes = [box_um(block, m.getBBox()) for m in macros]
    margin = halo - 0.001

    def near(b):
        return any(b[0] < m[2] + margin and b[2] > m[0] - margin and b[1] < m[3] + margin and b[3] > m[1] - margin
                   for m in boxes)

    rows = [r.getName() for r in block.getRows() if near(box_um(block, r.getBBox()))]
    check(not rows, f"no row within {halo} um of a macro" + (f", found {len(rows)}: {rows[:3]}" if rows else ""))
    row_origins = {r.getOrigin()[1] for r in block.getRows()}
    cells = [i for i in block.getInsts() if not i.getMaster().isBlock() and i.isPlaced()]
    if any(i.getLocation()[1] not in row_origins for i in cells):
        print(f"note: cells are not legalized yet, so only rows are held to the keep-out")
        return
    inside = [i.getName() for i in cells if near(box_um(block, i.getBBox()))]
    check(not inside, f"no cell within {halo} um of a macro" + (f", found {len(inside)}: {inside[:3]}" if inside else ""))


def buffered_loads(net, depth=0):
    """Instance pins that a net reaches through buffers."""
    loads = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        if inst.getMaster().getName().startswith(("BUF", "HB")) and depth < 20:
            loads += buffered_loads(inst.findITerm("Y").getNet(), depth + 1)
        else:
            loads.append((inst.getName(), iterm.getMTerm().getName()))
    return loads


def check_top(block, settings):
    die = box_um(block, block.getDieArea())
    width, height = die[2] - die[0], die[3] - die[1]
    check(TOP_ASPECT[0] <= width / height <= TOP_ASPECT[1], f"top die {width:.1f} x {height:.1f} um, {width / height:.2f}:1 (target about 3:1)")

    parts = sorted((i for i in block.getInsts() if i.getMaster().getName() == "qdp_part"), key=lambda i: i.getName())
    check(len(parts) == 4, f"{len(parts)} partitions (target 4)")
    boxes = [box_um(block, p.getBBox()) for p in parts]
    check([b[0] for b in boxes] == sorted(b[0] for b in boxes), "partitions in sub-core order west to east")
    check(all(die[3] - b[3] <= EDGE_GAP for b in boxes), "partitions against the north edge")
    for k in range(len(boxes) - 1):
        channel = boxes[k + 1][0] - boxes[k][2]
        check(0 < channel <= MAX_CHANNEL, f"channel between partitions {k} and {k + 1}: {channel:.2f} um (at most {MAX_CHANNEL})")

    srams = [i for i in block.getInsts() if i.getMaster().getName() == "fakeregfile_64x64"]
    check(len(srams) == 16, f"{len(srams)} egress SRAMs (target 16)")
    check(all(s.getOrient() == "R0" for s in srams), "egress SRAMs in R0, pins facing west")
    rows = sorted({round(box_um(block, s.getBBox())[1], 3) for s in srams})
    columns = sorted({round(box_um(block, s.getBBox())[0], 3) for s in srams})
    check(len(rows) == 4 and len(columns) == 4, f"egress array of {len(rows)} rows and {len(columns)} columns")
    sram_height = microns(block, srams[0].getMaster().getHeight()) if srams else 0
    for r in range(len(rows) - 1):
        channel = rows[r + 1] - rows[r] - sram_height
        check(EGRESS_ROW_CHANNEL[0] <= channel <= EGRESS_ROW_CHANNEL[1], f"channel above egress row {r}: {channel:.2f} um")
    if boxes and columns:
        check(columns[0] > boxes[-1][2], "egress array east of partition 3")
    check_keepouts(block, srams, float(settings.get("MACRO_ROWS_HALO_X", "0")))
    check_pins_on_tracks(block, srams)

    drops = []
    for k, part in enumerate(parts):
        master = part.getMaster()
        for name in port_names(block, rf"sc{k}_.*"):
            top = pin_box(block, name)
            mterm = master.findMTerm(name[len(f"sc{k}_"):])
            if top is None or mterm is None:
                drops.append(name)
                continue
            x = boxes[k][0] + microns(block, (mterm.getBBox().xMin() + mterm.getBBox().xMax()) / 2)
            if edge_of(block, top) != "north" or abs((top[0] + top[2]) / 2 - x) > 0.002:
                drops.append(name)
    check(not drops, "every sub-core pin on the north edge straight above its partition pin" + (f", not {drops[:4]}" if drops else ""))
    check_pin_side(block, r"smp_.*", "east")
    check_pin_side(block, r"reg_.*", "west")
    check_pin_side(block, r"(scan_.*|test_mode)", "south")
    scan = [pin_box(block, n) for n in port_names(block, r"scan_.*|test_mode")]
    check(all(b and b[2] <= width / 2 for b in scan), "test pins on the west half of the south edge")
    clock = pin_box(block, "core_clk")
    check(clock is not None and clock[0] <= 5 and clock[1] <= 5, "core_clk at the southwest corner")
    passing = []
    for k in range(32):
        scan_in = block.findBTerm(f"scan_in[{k}]")
        loads = buffered_loads(scan_in.getNet()) if scan_in and scan_in.getNet() else []
        wanted = (parts[k // 8].getName(), f"scan_in[{k % 8}]") if len(parts) == 4 else None
        if loads != [wanted]:
            passing.append(k)
    check(not passing, "chains 0 to 31 pass to their partitions" + (f", not {passing[:4]}" if passing else ""))

    m7 = block.getDb().getTech().findLayer("M7")
    grid = block.findTrackGrid(m7)
    tracks = grid.getGridX() if grid else []
    reserved = {(o.getBBox().xMin() + o.getBBox().xMax()) // 2 for o in block.getObstructions()
                if o.getBBox().getTechLayer() is not None and o.getBBox().getTechLayer().getName() == "M7"
                and o.getBBox().getDY() == block.getDieArea().dy()}
    wanted = set(tracks[0::4])
    check(bool(tracks) and tracks[0] == block.getDbUnitsPerMicron() * 16 // 1000 and wanted <= reserved,
          f"every fourth M7 track reserved from x = 0.016 um ({len(wanted & reserved)} of {len(wanted)})")


def main():
    if len(sys.argv) != 6 or sys.argv[1] not in LEVELS:
        sys.exit("usage: openroad -python check_floorplan.py part|top DATABASE CONFIG ROUTE_CONFIG FLOORPLAN_SETTINGS")
    level, database, config, route, floorplan = sys.argv[1:]
    for path in (database, config, route, floorplan):
        if not Path(path).is_file():
            sys.exit(f"check_floorplan: {path} is missing")
    # The stages up to placement run with config.mk, the clock tree and routing with route.mk,
    # which includes config.mk and sets its own hooks.
    settings = read_settings(config)
    settings.update(read_settings(floorplan))
    routing = dict(settings)
    routing.update(read_settings(route))
    tech = Tech()
    design = Design(tech)
    design.readDb(database)
    block = design.getBlock()
    print(f"{level}: {database}")

    check_layers(settings, routing, level)
    if level == "part":
        check_partition(block, settings)
    else:
        check_top(block, settings)
    check_scan(block, level)

    print(f"{len(failures)} failed" if failures else "all floorplan and scan targets met")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
