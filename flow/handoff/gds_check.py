# The top's GDS must hold the partition's layout, not an empty cell of its name

import sys
import pya

layout = pya.Layout()
layout.read(gds)

top_cells = [cell.name for cell in layout.top_cells()]
if top_cells != ["cbe_top"]:
    sys.exit(f"top cells {top_cells}, expected cbe_top alone")

partition = layout.cell("cbe_core")
if partition is None:
    sys.exit("no cbe_core cell")

shapes = 0
for layer in layout.layer_indexes():
    iterator = partition.begin_shapes_rec(layer)
    while not iterator.at_end():
        shapes += 1
        iterator.next()
instances = partition.child_instances()
box = partition.dbbox()
print(f"cbe_core: {instances} instances, {shapes} shapes, {box.width():.3f} x {box.height():.3f} um")
if instances == 0 or shapes == 0:
    sys.exit("cbe_core is empty")

placed = sum(1 for instance in layout.cell("cbe_top").each_inst() if instance.cell.name == "cbe_core")
print(f"cbe_top: {placed} placement of cbe_core, die {layout.cell('cbe_top').dbbox().width():.3f} x {layout.cell('cbe_top').dbbox().height():.3f} um")
if placed != 1:
    sys.exit("cbe_core is not placed once in cbe_top")
