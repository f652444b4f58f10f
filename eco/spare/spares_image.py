# Picture of a level with its spare cells, drawn by KLayout without a display. Each module of spares gets a
# filled red box, at least 1.5% of the die's width across, so that every module shows at full-die scale, and
# the cells themselves are drawn in yellow inside it.
# Run as: klayout -zz -r spares_image.py -rd def=FILE -rd lefs="A.lef B.lef" -rd image=FILE.png
#     [-rd pattern=spare_*]
# LEF paths must be absolute, because KLayout reads them from the DEF's folder. The script fails when no
# instance matches the pattern.

import fnmatch
import re
import sys

import pya

pattern = globals().get("pattern", "spare_*")

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True

view = pya.LayoutView()
view.load_layout(globals()["def"], options, False)
layout = view.active_cellview().layout()
top = layout.top_cell()

# Cell sizes
# The kit's LEF names a layout for every cell (FOREIGN), so KLayout makes its cells empty ghosts, and a
# spare's box comes from its LEF SIZE instead.
sizes = {}
for lef in lefs.split():
    with open(lef) as text:
        macro = None
        for line in text:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None

# Spare cells by module
# The DEF reader keeps each instance's name as property 1. Names without a module number make a module
# of their own.
modules = {}
for instance in top.each_inst():
    name = instance.property(1)
    if name is None or not fnmatch.fnmatchcase(str(name), pattern):
        continue
    if instance.cell.name not in sizes:
        print(f"FAIL no LEF gives the size of {instance.cell.name}, the cell of {name}")
        sys.exit(1)
    width, height = sizes[instance.cell.name]
    box = pya.Box(0, 0, round(width / layout.dbu), round(height / layout.dbu)).transformed(instance.trans)
    match = re.match(r"spare_(\d+)_", str(name))
    key = match.group(1) if match else str(name)
    modules.setdefault(key, []).append(box)
cells = sum(len(boxes) for boxes in modules.values())
if cells == 0:
    print(f"FAIL no instance matches {pattern} in {globals()['def']}")
    sys.exit(1)

die = top.bbox()
least = int(die.width() * 0.015)
marker_layer = layout.layer(pya.LayerInfo(1000, 0, "SPARE_MODULES"))
cell_layer = layout.layer(pya.LayerInfo(1001, 0, "SPARE_CELLS"))
for boxes in modules.values():
    module = pya.Box()
    for box in boxes:
        module += box
        top.shapes(cell_layer).insert(box)
    grow_x = max(0, (least - module.width()) // 2)
    grow_y = max(0, (least - module.height()) // 2)
    top.shapes(marker_layer).insert(module.enlarged(grow_x, grow_y))
print(f"{cells} cells matching {pattern} in {len(modules)} modules")

# Cells by their Metal1, macros by their Metal4, the Metal5 and TopMetal1 straps, and the spares on top
styles = {
    "OUTLINE": (0x404040, 0xffffff, 1),
    "Metal1": (0x206020, 0x40a040, 0),
    "Metal4": (0x606060, 0xb0b0b0, 2),
    "Metal5": (0x2060c0, 0x80a0e0, 9),
    "TopMetal1": (0xc06000, 0xe0a060, 9),
    "SPARE_MODULES": (0x900000, 0xe00000, 0),
    "SPARE_CELLS": (0x806000, 0xffe000, 0),
}
view.clear_layers()
for layer_name, (frame, fill, dither) in styles.items():
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name != layer_name:
            continue
        properties = pya.LayerPropertiesNode()
        properties.source = f"{info.layer}/{info.datatype}@1"
        properties.frame_color = frame
        properties.fill_color = fill
        properties.dither_pattern = dither
        properties.transparent = layer_name not in ("SPARE_CELLS", "SPARE_MODULES")
        view.insert_layer(view.end_layers(), properties)

# The picture keeps the die's proportions, 2,400 pixels wide.
width = 2400
height = max(240, round(width * die.height() / die.width()) + 40)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("ghost-cells-visible", "false")
view.max_hier()
view.zoom_fit()
view.save_image(image, width, height)
print(f"wrote {image}, {width} by {height} pixels")
