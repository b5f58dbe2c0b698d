import re
import sys

import pya

# SETTINGS
# Passed with -rd: tech (the platform's .lyt), def, top, lefs, gds (space-separated), allow_empty, out.
tech_file = globals()["tech"]
def_file = globals()["def"]
top_name = globals()["top"]
lef_files = globals()["lefs"].split()
gds_files = globals()["gds"].split()
allow_empty = globals().get("allow_empty", "")
out_file = globals()["out"]

# LAYOUT FROM DEF
# The LEF paths are given in full, because the .lyt's own are taken from the DEF's folder and vias go
# missing with only a warning when they are not found.
technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no cell {top_name} in {def_file}")

# CELL LAYOUTS
# The abstracts taken from LEF are emptied and then filled from the kit's GDS.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in gds_files:
    layout.read(path)

errors = 0
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or cell.name.startswith("VIA"):
        continue
    if not cell.is_empty():
        continue
    if allow_empty and re.fullmatch(allow_empty, cell.name):
        print(f"NOTE cell {cell.name} has no layout and stays a black box")
    else:
        print(f"ERROR cell {cell.name} has no layout")
        errors += 1

# PIN SHAPES
# Port shapes are also drawn on the metal itself, so a trace of the metal reaches every port.
for info in list(layout.layer_infos()):
    if info.datatype == 251:
        pin_layer = layout.layer(info)
        metal_layer = layout.layer(info.layer, 0)
        top.shapes(metal_layer).insert(top.shapes(pin_layer))

# WRITE
# Only the design's own hierarchy is written, not every cell of the kit's libraries.
save_options = pya.SaveLayoutOptions()
save_options.select_cell(top.cell_index())
layout.write(out_file, save_options)
print(f"wrote {out_file} with {layout.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
