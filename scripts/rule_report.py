"""Rule report of a level: reserved M7 tracks, cell padding and clock trunk layers (openroad -python)."""

import argparse
import bisect
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

import odb
from openroad import Design, Tech

TREE_CELL = re.compile(r"^(BUF|HB\d|INV|CKINV|CLKBUF)")
CLOCK_GATE = re.compile(r"^ICG")
FILL_CELL = re.compile(r"^(FILLER|DECAP)")
EXAMPLES = 10

failures = []
report = {}


def check(condition, message):
    print(("PASS " if condition else "FAIL ") + message)
    if not condition:
        failures.append(message)


def layer_range(text, tech):
    match = re.fullmatch(r"(M\d+)-(M\d+)", text)
    if not match:
        sys.exit(f"rule_report: layer range {text} is not of the form M5-M6")
    low, high = (tech.findLayer(name) for name in match.groups())
    if low is None or high is None:
        sys.exit(f"rule_report: no layer {text} in the technology")
    return {layer.getName() for layer in tech.getLayers()
            if layer.getType() == "ROUTING" and low.getRoutingLevel() <= layer.getRoutingLevel() <= high.getRoutingLevel()}


def wire_shapes(net):
    """(layer name, x0, y0, x1, y1) of every routed wire and via metal of a net."""
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    while paths.getNextPath(path):
        item = odb.dbWirePathShape()
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = item.point.getX(), item.point.getY()
                for box in via.getBoxes():
                    layer = box.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        yield layer.getName(), x + box.xMin(), y + box.yMin(), x + box.xMax(), y + box.yMax()
            else:
                yield shape.getTechLayer().getName(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()


def special_shapes(net):
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                x, y = box.getViaXY()
                for part in via.getBoxes():
                    layer = part.getTechLayer()
                    if layer is not None and layer.getType() == "ROUTING":
                        yield layer.getName(), x + part.xMin(), y + part.yMin(), x + part.xMax(), y + part.yMax()
            else:
                yield box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()


def instance_shapes(inst, layer_name):
    """Pin and obstruction shapes of a placed master on one layer."""
    transform = inst.getTransform()
    master = inst.getMaster()
    boxes = list(master.getObstructions())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            boxes += list(mpin.getGeometry())
    for box in boxes:
        layer = box.getTechLayer()
        if layer is None or layer.getName() != layer_name:
            continue
        rect = odb.Rect(box.xMin(), box.yMin(), box.xMax(), box.yMax())
        transform.apply(rect)
        yield rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax()


# (a) Reserved tracks

def reserved_tracks(design, block, script, routed, unit):
    print(f"(a) metal on the reserved tracks of {script}")
    before = {o.getId() for o in block.getObstructions()}
    # The script is run on the database in memory only, and the obstructions it adds are the
    # reserved strips; the database is never written back.
    design.evalTclString(f"source {{{script}}}")
    strips = sorted((o.getBBox().xMin(), o.getBBox().xMax(), o.getBBox().getTechLayer().getName())
                    for o in block.getObstructions() if o.getId() not in before)
    layers = {strip[2] for strip in strips}
    if not strips or len(layers) != 1:
        check(False, f"(a) {script} reserved {len(strips)} strips on layers {sorted(layers)}, expected one layer")
        return
    layer = layers.pop()
    starts = [strip[0] for strip in strips]
    print(f"    {len(strips)} strips on {layer} centred from x {(strips[0][0] + strips[0][1]) / 2 / unit:.3f} um, "
          f"{(strips[1][0] - strips[0][0]) / unit if len(strips) > 1 else 0:.3f} um apart")

    def on_strip(x0, x1):
        k = bisect.bisect_left(starts, x1)
        return k > 0 and strips[k - 1][1] > x0

    found = defaultdict(int)
    examined = defaultdict(int)
    examples = []

    def note(kind, owner, x0, y0, x1, y1):
        found[kind] += 1
        if len(examples) < EXAMPLES:
            examples.append(f"{kind} {owner} ({x0 / unit:.3f}, {y0 / unit:.3f}) ({x1 / unit:.3f}, {y1 / unit:.3f})")

    for net in block.getNets():
        for shape_layer, x0, y0, x1, y1 in wire_shapes(net):
            examined["wire"] += shape_layer == layer
            if shape_layer == layer and on_strip(x0, x1):
                note("wire", net.getName(), x0, y0, x1, y1)
        for shape_layer, x0, y0, x1, y1 in special_shapes(net):
            examined["special wire"] += shape_layer == layer
            if shape_layer == layer and on_strip(x0, x1):
                note("special wire", net.getName(), x0, y0, x1, y1)
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() == layer \
                        and on_strip(box.xMin(), box.xMax()):
                    note("port", bterm.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            for x0, y0, x1, y1 in instance_shapes(inst, layer):
                if on_strip(x0, x1):
                    note("instance", inst.getName(), x0, y0, x1, y1)

    print(f"    {layer} shapes examined: " + ", ".join(f"{count} {kind}" for kind, count in examined.items()))
    for line in examples:
        print(f"    {line}")
    report["reserved_tracks"] = {"layer": layer, "strips": len(strips), "examined": dict(examined),
                                 "shapes": dict(found), "examples": examples}
    total = sum(found.values())
    kinds = ", ".join(f"{count} {kind}" for kind, count in sorted(found.items())) or "none"
    check(total == 0, f"(a) shapes on reserved {layer} tracks: {kinds}")
    if not routed:
        check(False, "(a) no routing: signal wires not checked")


# (b) Padding

def read_padding(design, script):
    """The masters and sites of set_placement_padding, from the flow's own script."""
    design.evalTclString("""
        set ::padding_calls {}
        rename set_placement_padding ::padding_original
        proc set_placement_padding {args} { lappend ::padding_calls $args }
    """)
    design.evalTclString(f"source {{{script}}}")
    text = design.evalTclString("""
        set lines {}
        foreach call $::padding_calls {
          array unset option
          if {[llength $call] % 2} { lappend lines "unparsed $call"; continue }
          array set option $call
          if {[lsort [array names option]] ne {-left -masters -right}} { lappend lines "unparsed $call"; continue }
          lappend lines "$option(-left) $option(-right) $option(-masters)"
        }
        rename set_placement_padding {}
        rename ::padding_original set_placement_padding
        join $lines "\n"
    """)
    padding = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0] == "unparsed" or not words[0].isdigit() or not words[1].isdigit():
            sys.exit(f"rule_report: cannot read a set_placement_padding call in {script}: {line}")
        for master in words[2:]:
            padding[master] = (int(words[0]), int(words[1]))
    if not padding:
        sys.exit(f"rule_report: {script} padded no master")
    return padding


def cell_padding(design, block, script, unit):
    print(f"(b) padding of {script}")
    padding = read_padding(design, script)
    rows = list(block.getRows())
    if not rows:
        check(False, "(b) no rows")
        return
    site = rows[0].getSite().getWidth()
    lanes = defaultdict(list)
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or FILL_CELL.match(master.getName()) or not inst.isPlaced():
            continue
        box = inst.getBBox()
        lanes[box.yMin()].append((box.xMin(), box.xMax(), master.getName(), inst.getName()))

    padded, short = 0, []
    for cells in lanes.values():
        cells.sort()
        for left, right in zip(cells, cells[1:]):
            need = padding.get(left[2], (0, 0))[1] + padding.get(right[2], (0, 0))[0]
            if not need:
                continue
            padded += 1
            space = (right[0] - left[1]) / site
            if space < need:
                short.append((left[3], right[3], space, need, left[1]))
    for left, right, space, need, x in short[:EXAMPLES]:
        print(f"    {left} | {right}: {space:g} sites, {need} needed, at x {x / unit:.3f} um")
    report["padding"] = {"masters": len(padding), "neighbour_pairs": padded, "short": len(short),
                         "examples": [f"{s[0]} | {s[1]}: {s[2]:g} of {s[3]} sites" for s in short[:EXAMPLES]]}
    print(f"    {len(padding)} padded masters, {padded} pairs of row neighbours held to padding")
    check(not short, f"(b) row neighbours closer than their padding: {len(short)}")


# (c) Clock trunk layers

def clock_trunks(block, clocks, blocks, label, allowed, reach, routed, unit):
    print(f"(c) clock nets above the leaf buffers on {label}, pin access within {reach / unit:g} um")
    trunks, leaves, seen = [], 0, set()
    pending = []
    for name in clocks:
        bterm = block.findBTerm(name)
        if bterm is None or bterm.getNet() is None:
            check(False, f"(c) clock port {name} missing or unconnected")
            continue
        pending.append(bterm.getNet())
    while pending:
        net = pending.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        loads = [i for i in net.getITerms() if i.isInputSignal() or i.getIoType() == "INPUT"]
        tree = True
        for iterm in loads:
            master = iterm.getInst().getMaster()
            gate = CLOCK_GATE.match(master.getName()) and iterm.getMTerm().getName() == "CLK"
            if not master.isBlock() and (TREE_CELL.match(master.getName()) or gate):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() is not None:
                        pending.append(output.getNet())
            elif master.getName() in blocks:
                continue
            else:
                tree = False
        if any(b.getIoType() == "OUTPUT" for b in net.getBTerms()):
            tree = False
        if loads and tree:
            trunks.append(net)
        else:
            leaves += 1

    print(f"    {len(trunks)} nets above the leaf buffers, {leaves} leaf nets")
    report["clock_trunks"] = {"trunk_nets": len(trunks), "leaf_nets": leaves}
    if not routed:
        check(False, "(c) no routing: clock wires not checked")
        return
    check(trunks, f"(c) clock nets above the leaf buffers: {len(trunks)}")

    wrong = []
    for net in trunks:
        pins = [i.getBBox() for i in net.getITerms()]
        pins += [b.getBBox() for b in net.getBTerms()]
        for layer, x0, y0, x1, y1 in wire_shapes(net):
            if layer in allowed:
                continue
            near = any(x0 >= p.xMin() - reach and x1 <= p.xMax() + reach and y0 >= p.yMin() - reach and y1 <= p.yMax() + reach
                       for p in pins)
            if not near:
                wrong.append((net.getName(), layer, x0, y0, x1, y1))
    for name, layer, x0, y0, x1, y1 in wrong[:EXAMPLES]:
        print(f"    {name} {layer} ({x0 / unit:.3f}, {y0 / unit:.3f}) ({x1 / unit:.3f}, {y1 / unit:.3f})")
    by_net = defaultdict(int)
    for item in wrong:
        by_net[item[0]] += 1
    report["clock_trunks"].update({"shapes_off_layers": len(wrong), "nets_off_layers": dict(by_net)})
    check(not wrong, f"(c) trunk shapes off {label} away from pins: {len(wrong)} on {len(by_net)} nets")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database")
    parser.add_argument("--padding", required=True, help="the flow's padding script")
    parser.add_argument("--clocks", nargs="+", required=True, help="clock ports")
    parser.add_argument("--clock-layers", required=True, help="layers of the clock trunks, e.g. M5-M6")
    parser.add_argument("--reserve", help="the flow's track reservation script (top only)")
    parser.add_argument("--through-blocks", nargs="*", default=[],
                        help="masters whose clock pins lead to leaf buffers inside them (the partition at the top)")
    parser.add_argument("--pin-reach", type=float, default=1.5, help="um around a pin where other layers are pin access")
    parser.add_argument("--json")
    args = parser.parse_args()
    for path in [args.database, args.padding] + ([args.reserve] if args.reserve else []):
        if not Path(path).is_file():
            sys.exit(f"rule_report: {path} is missing")

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    if block is None:
        sys.exit(f"rule_report: no block in {args.database}")
    unit = block.getDbUnitsPerMicron()
    routed = sum(1 for net in block.getNets() if net.getWire() is not None)
    print(f"{block.getName()}: {args.database}, {routed} routed nets" + ("" if routed else " (no routing)"))
    report["database"] = args.database
    report["routed_nets"] = routed

    if args.reserve:
        reserved_tracks(design, block, args.reserve, routed > 0, unit)
    else:
        print("(a) not a check of this level: no reserved tracks")
    cell_padding(design, block, args.padding, unit)
    allowed = layer_range(args.clock_layers, block.getDb().getTech())
    clock_trunks(block, args.clocks, set(args.through_blocks), args.clock_layers, allowed, round(args.pin_reach * unit), routed > 0, unit)

    report["failures"] = failures
    if args.json:
        Path(args.json).parent.mkdir(parents=True, exist_ok=True)
        Path(args.json).write_text(json.dumps(report, indent=2) + "\n")
        print(f"wrote {args.json}")
    print(f"{len(failures)} failed" if failures else "rule report clean")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
