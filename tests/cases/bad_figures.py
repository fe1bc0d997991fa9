"""Bad inputs for scripts/figures.py, made from a placed database (openroad -python).

slvt: every second standard cell is swapped to its SLVT twin, about 50% of cells.
channel: the second partition is moved 4 um east, which opens a 14.4 um channel.
"""

import sys

from openroad import Design, Tech

kind, source, target = sys.argv[1:4]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()
db = block.getDb()

if kind == "slvt":
    swapped = 0
    for number, inst in enumerate(block.getInsts()):
        master = inst.getMaster()
        name = master.getName()
        if number % 2 or master.isBlock() or not name.endswith(("_R", "_L")):
            continue
        twin = db.findMaster(name.rsplit("_", 1)[0] + "_SL")
        if twin is not None and inst.swapMaster(twin):
            swapped += 1
    print(f"swapped {swapped} cells to SLVT")
elif kind == "channel":
    part = block.findInst("u_part1")
    part.setPlacementStatus("PLACED")
    x, y = part.getLocation()
    part.setLocation(x + 4 * block.getDbUnitsPerMicron(), y)
    print(f"moved u_part1 east by 4 um")
else:
    sys.exit(f"bad_figures: unknown case {kind}")

design.writeDb(target)
