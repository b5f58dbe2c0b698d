import re
import sys

import pya

# Passed with -rd: gds, top, lef (the level's abstract), allow_empty.
gds_file = globals()["gds"]
top_name = globals()["top"]
lef_file = globals()["lef"]
allow_empty = globals().get("allow_empty", "")


def fail(message):
    print(f"HANDOFF GDS FAIL: {message}")
    sys.exit(1)


layout = pya.Layout()
layout.read(gds_file)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top_name]:
    fail(f"{gds_file} has top cells {tops}, not {top_name} alone")
top = layout.cell(top_name)

# OUTLINE AGAINST THE ABSTRACT
with open(lef_file) as handle:
    found = re.search(rf"MACRO {top_name}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", handle.read(), re.S)
if not found:
    fail(f"{lef_file} gives no SIZE for {top_name}")
width, height = float(found.group(1)), float(found.group(2))
box = top.dbbox()
print(f"HANDOFF GDS {top_name} extent {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f} um, "
      f"LEF size {width:.3f} x {height:.3f} um")
if box.left < -0.001 or box.bottom < -0.001 or box.right > width + 0.001 or box.top > height + 0.001:
    fail(f"the layout reaches outside the abstract's {width} x {height} um")

# CELLS WITHOUT LAYOUT
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top.cell_index())
unexpected = [name for name in empty if not (allow_empty and re.fullmatch(allow_empty, name))]
print(f"HANDOFF GDS {top_name} {layout.cells()} cells, without layout: {', '.join(empty) or 'none'}")
if unexpected:
    fail(f"cells without layout: {', '.join(unexpected)}")
print(f"HANDOFF GDS PASS {top_name}")
