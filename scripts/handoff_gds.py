import os
import re
import sys

import pya

gds_file = globals()["gds_file"]
handoff_dir = globals()["handoff_dir"]
faults = []

# OUTLINE, KEEP-OUT AND MEMORIES
# The outline comes from the hand-off LEF, the keep-out from the flow's settings, and the memory count from the
# netlist.
with open(f"{handoff_dir}/dcoh.lef") as lef:
    width, height = (float(value) for value in re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read()).groups())
with open("flow/settings.tcl") as settings:
    keepout = [float(value) for value in re.search(r"^set keepout \{([^}]*)\}", settings.read(), re.M).group(1).split()]
with open(f"{handoff_dir}/dcoh.v") as netlist:
    memories = len(re.findall(r"^ fakeregfile_128x64 ", netlist.read(), re.M))

layout = pya.Layout()
layout.read(gds_file)
tops = layout.top_cells()
if [cell.name for cell in tops] != ["dcoh"]:
    faults.append(f"top cells {[cell.name for cell in tops]}, not dcoh alone")
top = layout.cell("dcoh")

box = top.dbbox()
if box.left < 0 or box.bottom < 0 or box.right > width + 1e-6 or box.top > height + 1e-6:
    faults.append(f"the layout spans {box}, beyond the outline {width} x {height}")

# The memory is the only cell without a layout, and every instance of it is there.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
if empty != ["fakeregfile_128x64"]:
    faults.append(f"cells without layout: {empty}")
placed = [inst for inst in top.each_inst() if inst.cell.name == "fakeregfile_128x64"]
if len(placed) != memories:
    faults.append(f"{len(placed)} memory instances in the layout, {memories} in the netlist")

# Nothing of the block inside the keep-out on any layer of the kit: those of the technology's layer map, bar the
# die area, and those of the cells' own layouts. Other layers are named in a note.
with open(f"{os.environ['PLATFORM_DIR']}/KLayout/asap7.lyt") as technology:
    mapped = set(re.findall(r"'([\w.]+) : (\d+/\d+)'", technology.read()))
die_layer = dict(mapped).get("DIEAREA")
kit_layers = {number for name, number in mapped if name != "DIEAREA"}
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index():
        kit_layers.update(str(layout.get_info(layer)) for layer in layout.layer_indexes() if not cell.shapes(layer).is_empty())
square = pya.DBox(*keepout)
notes = []
for layer in layout.layer_indexes():
    name = str(layout.get_info(layer))
    if name == die_layer:
        continue
    shapes = top.begin_shapes_rec_overlapping(layer, square)
    count = 0
    while not shapes.at_end():
        count += 1
        shapes.next()
    if count and name in kit_layers:
        faults.append(f"{count} shapes on {name} inside the keep-out {keepout}")
    elif count:
        notes.append(f"{name}, not a layer of the kit, has {count} shapes in the keep-out")

for note in notes:
    print(f"note: {note}")
for fault in faults:
    print(f"fault: {fault}")
print(f"gds: {'FAIL' if faults else 'pass'}, {len(faults)} faults, top dcoh {box.width():.2f} x {box.height():.2f} um, "
      f"{len(list(layout.each_cell()))} cells, {len(placed)} empty memory cells placed, keep-out {keepout} checked on "
      f"{len(kit_layers)} layers")
sys.exit(1 if faults else 0)
