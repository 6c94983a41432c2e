import os
import re
import sys

import pya

platform = os.environ["PLATFORM_DIR"]
def_file = globals()["def_file"]
gds_file = globals()["gds_file"]

# Cells that may have no layout: the memories are abstracts of the kit with no GDS behind them.
allow_empty = re.compile(r"fakeregfile_.*")

# LAYERS AND VIEWS
# The technology's layer map is used, but its LEF paths count from the DEF's folder, so the LEFs are named here in
# full. Cells come out empty and take their layouts from the kit's GDS.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("R", "L", "SL")
] + [os.path.join(platform, "lef", "fakeregfile_128x64.lef")]
lefdef.read_lef_with_def = False
# The DEF's placement blockages would come out on a layer that the kit does not have.
lefdef.produce_placement_blockages = False
lefdef.macro_resolution_mode = 2

# DESIGN
layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
used = set()
for index in top.called_cells():
    used.add(layout.cell(index).name)

# CELL LAYOUTS
# Reading a library into the design adds its shapes to the cells of the same name.
for vt in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds"))

missing = []
for name in sorted(used):
    cell = layout.cell(name)
    if cell.is_empty() and cell.child_cells() == 0 and not allow_empty.fullmatch(name):
        missing.append(name)
if missing:
    print(f"no layout for {len(missing)} cells, such as {missing[0]}")
    sys.exit(1)

# Library cells that the design does not use are dropped.
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

# The library and cell records carry no date, so the same layout always gives the same file.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(gds_file, options)
print(f"wrote {gds_file}: {len(used)} cells under {top.name}")
