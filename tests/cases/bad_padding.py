"""Bad input for scripts/rule_report.py, made from a placed database (openroad -python).

One clock gate, which padding.tcl always pads, is slid east until it abuts its row neighbour.
The report must find exactly that pair.
"""

import sys

from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

row = {}
for inst in block.getInsts():
    if not inst.getMaster().isBlock():
        row.setdefault(inst.getBBox().yMin(), []).append(inst)

for gate in sorted((i for i in block.getInsts() if i.getMaster().getName().startswith("ICG")), key=lambda i: i.getName()):
    box = gate.getBBox()
    east = [i for i in row[box.yMin()] if i.getBBox().xMin() >= box.xMax()]
    if not east:
        continue
    neighbour = min(east, key=lambda i: i.getBBox().xMin())
    space = neighbour.getBBox().xMin() - box.xMax()
    if space > 0:
        x, y = gate.getLocation()
        gate.setLocation(x + space, y)
        print(f"moved {gate.getName()} east by {space} to abut {neighbour.getName()}")
        break
else:
    sys.exit("bad_padding: no clock gate with room to its east")

design.writeDb(target)
