"""Bad input for scripts/rule_report.py, made from a routed database (openroad -python).

Three wires are added: an M7 wire on reserved track 0 and one on the free track 1, both on the
first signal net, and a 3 um M2 wire on the clock net under the root buffer, away from its pins.
The report must find exactly the first and the third.
"""

import sys

import odb
from openroad import Design, Tech

source, target, clock_net = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db_tech = block.getDb().getTech()
unit = block.getDbUnitsPerMicron()


def add_wire(net, layer_name, points):
    layer = db_tech.findLayer(layer_name)
    encoder = odb.dbWireEncoder()
    if net.getWire() is None:
        encoder.begin(odb.dbWire_create(net))
    else:
        encoder.append(net.getWire())
    encoder.newPath(layer, "ROUTED")
    for x, y in points:
        encoder.addPoint(x, y)
    encoder.end()
    print(f"added {layer_name} wire {points} to {net.getName()}")


m7 = db_tech.findLayer("M7")
tracks = block.findTrackGrid(m7).getGridX()
signal = next(n for n in block.getNets() if n.getSigType() == "SIGNAL" and n.getWire() is not None)
add_wire(signal, "M7", [(tracks[0], 2 * unit), (tracks[0], 4 * unit)])
add_wire(signal, "M7", [(tracks[1], 2 * unit), (tracks[1], 4 * unit)])

# A point at least 3 um from every pin of the clock net
clock = block.findNet(clock_net)
pins = [i.getBBox() for i in clock.getITerms()] + [b.getBBox() for b in clock.getBTerms()]
die = block.getDieArea()
m2_pitch = block.findTrackGrid(db_tech.findLayer("M2")).getGridY()
for y in m2_pitch:
    start = (die.xMin() + 3 * unit, y)
    end = (start[0] + 3 * unit, y)
    if all(abs(y - (p.yMin() + p.yMax()) / 2) > 3 * unit or p.xMax() < start[0] - 3 * unit or p.xMin() > end[0] + 3 * unit
           for p in pins):
        add_wire(clock, "M2", [start, end])
        break
else:
    sys.exit("bad_routing: no free spot for the clock wire")

design.writeDb(target)
