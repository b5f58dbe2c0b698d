"""Clip the obstructions of an abstract to the die outline of its DEF, for a die that is not a rectangle.

    python3 scripts/lef_outline.py LEVEL.lef LEVEL.def

write_abstract_lef blocks the whole bounding box on every layer, which would keep an integrator's own
blocks out of the notch of an L-shaped top. Each OBS rectangle is replaced by its overlap with the
rectangles that make up the outline. A rectangular die leaves the LEF unchanged.
"""
import re
import sys
from pathlib import Path


def fail(message):
    sys.exit(f"lef_outline: {message}")


def outline(def_text):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M)
    die = re.search(r"^DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", def_text, re.M)
    if not units or not die:
        fail("no UNITS or DIEAREA in the DEF")
    dbu = int(units.group(1))
    points = [(int(x) / dbu, int(y) / dbu) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    if len(points) == 2:
        (x0, y0), (x1, y1) = points
        return [(x0, y0, x1, y1)]
    if len(points) < 4:
        fail(f"a DIEAREA of {len(points)} points")
    return slabs(points)


def slabs(points):
    """Rectangles of a rectilinear polygon, one horizontal slab between each pair of corner heights."""
    edges = []
    for (xa, ya), (xb, yb) in zip(points, points[1:] + points[:1]):
        if xa == xb and ya != yb:
            edges.append((xa, min(ya, yb), max(ya, yb)))
        elif ya != yb:
            fail("a DIEAREA edge that is not rectilinear")
    heights = sorted({y for _, y in points})
    rects = []
    for low, high in zip(heights, heights[1:]):
        middle = (low + high) / 2
        crossings = sorted(x for x, y0, y1 in edges if y0 < middle < y1)
        if len(crossings) % 2:
            fail("an open DIEAREA outline")
        for x0, x1 in zip(crossings[0::2], crossings[1::2]):
            rects.append((x0, low, x1, high))
    return rects


def clip(rect, pieces):
    x0, y0, x1, y1 = rect
    for px0, py0, px1, py1 in pieces:
        cx0, cy0, cx1, cy1 = max(x0, px0), max(y0, py0), min(x1, px1), min(y1, py1)
        if cx0 < cx1 and cy0 < cy1:
            yield cx0, cy0, cx1, cy1


def main():
    if len(sys.argv) != 3:
        fail("usage: lef_outline.py LEVEL.lef LEVEL.def")
    lef_path, def_path = Path(sys.argv[1]), Path(sys.argv[2])
    for path in (lef_path, def_path):
        if not path.is_file():
            fail(f"{path} is missing")
    pieces = outline(def_path.read_text())
    lines = lef_path.read_text().splitlines()
    if len(pieces) == 1:
        print(f"lef_outline: {lef_path} kept, the die is a rectangle")
        return
    start = next((i for i, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        fail(f"{lef_path} has no OBS section")
    end = next((i for i in range(start, len(lines)) if lines[i].strip() == "END"), None)
    if end is None:
        fail(f"{lef_path} has an OBS section without its END")
    rect = re.compile(r"^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$")
    clipped = []
    count = 0
    for line in lines[start + 1:end]:
        found = rect.match(line)
        if not found:
            if not re.match(r"^\s*LAYER\s+\S+\s*;\s*$", line):
                fail(f"unparsed OBS line: {line.strip()}")
            clipped.append(line)
            continue
        indent = found.group(1)
        for x0, y0, x1, y1 in clip(tuple(float(found.group(k)) for k in range(2, 6)), pieces):
            clipped.append(f"{indent}RECT  {x0:g} {y0:g} {x1:g} {y1:g} ;")
        count += 1
    lef_path.write_text("\n".join(lines[:start + 1] + clipped + lines[end:]) + "\n")
    print(f"lef_outline: {count} obstruction rectangles clipped to the {len(pieces)} rectangles of the outline")


if __name__ == "__main__":
    main()
