# Partition GDS for the top's merge: the cells that the flow generates for the routed layout (its
# vias, VIA_*) get the partition's name as a prefix. The top's own GDS holds via cells of the same
# names with other shapes, and the merge keeps one cell a name, which would redraw the partition.
# Run as: klayout -b -r gds_prefix.py -rd source=IN.gds -rd target=OUT.gds -rd top=NAME
import sys

import pya

layout = pya.Layout()
layout.read(source)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    sys.exit(f"gds_prefix: {source} has top cells {tops}, expected {top}")

renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = f"{top}_{cell.name}"
        renamed += 1
if renamed == 0:
    sys.exit(f"gds_prefix: {source} holds no VIA_ cell to rename")

layout.write(target)
print(f"gds_prefix: {renamed} via cells of {top} renamed, written to {target}")
