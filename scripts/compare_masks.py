import os
import re
import sys

import pya

start_file = globals()["start"]
final_file = globals()["final"]
properties = os.path.join(os.environ["PLATFORM_DIR"], "KLayout", "asap7.lyp")


def fail(text):
    print(f"FAIL {text}")
    sys.exit(1)


# LAYER NAMES
# The kit's layer properties name each layer and purpose, such as 'M2 drawing'.
names = {}
if not os.path.isfile(properties):
    fail(f"no layer properties in {properties}")
with open(properties) as channel:
    for name, layer, datatype in re.findall(r"<name>\s*\d+\s*/\s*\d+\s+([^<]*?)</name>\s*<source>(\d+)/(\d+)@1</source>",
                                            channel.read()):
        names[(int(layer), int(datatype))] = name

# LAYOUTS
# Both files are read whole, and each layer of the top cell is compared with all that lies below it.
layouts = []
for path in (start_file, final_file):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    layout = pya.Layout()
    layout.read(path)
    if len(layout.top_cells()) != 1:
        fail(f"{path} has {len(layout.top_cells())} top cells")
    layouts.append(layout)
start_layout, final_layout = layouts
if start_layout.dbu != final_layout.dbu:
    fail(f"database units differ: {start_layout.dbu} and {final_layout.dbu}")

keys = set()
for layout in layouts:
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        keys.add((info.layer, info.datatype))
if not keys:
    fail("no layers in either file")

# LAYER BY LAYER
store = pya.DeepShapeStore()
differ = []
print(f"{'layer':<24} {'start':>10} {'final':>10} {'changed':>10}")
for key in sorted(keys):
    regions = []
    for layout in layouts:
        index = layout.find_layer(pya.LayerInfo(*key))
        if index is None:
            regions.append(pya.Region())
        else:
            regions.append(pya.Region(layout.top_cell().begin_shapes_rec(index), store))
    start_region, final_region = regions
    changed = (start_region ^ final_region).merged()
    name = names.get(key, "unnamed")
    label = f"{key[0]}/{key[1]} {name}"
    print(f"{label:<24} {start_region.count():>10} {final_region.count():>10} {changed.count():>10}")
    if not changed.is_empty():
        differ.append(name if name != "unnamed" else f"{key[0]}/{key[1]}")

# Seen to name M2 drawing alone on a copy of the final GDS with one M2 rectangle added.
print(f"masks: {len(differ)} of {len(keys)} layers differ: {', '.join(differ) if differ else 'none'}")
