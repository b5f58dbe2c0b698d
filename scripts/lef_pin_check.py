"""Read two abstracts of a block in OpenROAD and compare the union of every pin's shapes, layer by layer.

    python3 scripts/lef_pin_check.py TECH_LEF BEFORE_LEF AFTER_LEF --macro fpd_part
"""
import argparse
import os
import subprocess
import sys
import tempfile
from bisect import bisect_left

DUMP = """
read_lef {tech}
read_lef {lef}
set master [[ord::get_db] findMaster {macro}]
if {{$master eq "NULL"}} {{
  puts "no master {macro}"
  exit 1
}}
puts "size [$master getWidth] [$master getHeight]"
foreach mterm [$master getMTerms] {{
  foreach mpin [$mterm getMPins] {{
    foreach box [$mpin getGeometry] {{
      puts "box [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }}
  }}
}}
"""


def fail(message):
    sys.exit(f"lef_pin_check: {message}")


def read_pins(tech, lef, macro):
    for path in (tech, lef):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl", delete=False) as script:
        script.write(DUMP.format(tech=tech, lef=lef, macro=macro))
    try:
        result = subprocess.run(["openroad", "-no_splash", "-exit", script.name], capture_output=True, text=True,
                                timeout=600)
    finally:
        os.unlink(script.name)
    log = result.stdout + result.stderr
    problems = [line for line in log.splitlines() if "[ERROR" in line or "[WARNING" in line or
                line.startswith("Error")]
    if result.returncode != 0 or problems:
        fail(f"{lef} does not read cleanly:\n" + "\n".join(problems or log.splitlines()[-5:]))
    size = None
    shapes = {}
    for line in log.splitlines():
        words = line.split()
        if words[:1] == ["size"]:
            size = tuple(int(v) for v in words[1:3])
        elif words[:1] == ["box"]:
            shapes.setdefault((words[1], words[2]), []).append(tuple(int(v) for v in words[3:7]))
    if size is None or not shapes:
        fail(f"{lef}: no size or no pin shapes read")
    return size, shapes


def covered(boxes, xs, ys):
    cells = set()
    for x0, y0, x1, y1 in boxes:
        for i in range(bisect_left(xs, x0), bisect_left(xs, x1)):
            for j in range(bisect_left(ys, y0), bisect_left(ys, y1)):
                cells.add((i, j))
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tech_lef")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--macro", required=True)
    args = parser.parse_args()

    size_before, before = read_pins(args.tech_lef, args.before, args.macro)
    size_after, after = read_pins(args.tech_lef, args.after, args.macro)
    if size_before != size_after:
        fail(f"size {size_before} against {size_after}")
    if set(before) != set(after):
        fail(f"pins or layers differ: {sorted(set(before) ^ set(after))[:10]}")

    # UNION OF EACH PIN
    changed = []
    for key in sorted(before):
        xs = sorted({b[0] for b in before[key] + after[key]} | {b[2] for b in before[key] + after[key]})
        ys = sorted({b[1] for b in before[key] + after[key]} | {b[3] for b in before[key] + after[key]})
        if covered(before[key], xs, ys) != covered(after[key], xs, ys):
            changed.append(key)
        elif len(before[key]) != len(after[key]):
            print(f"{key[0]} on {key[1]}: {len(before[key])} shapes before, {len(after[key])} after, same union")
    if changed:
        fail(f"union of pin shapes differs for {changed}")
    print(f"{len(before)} pins and layers read from both, every union unchanged")


if __name__ == "__main__":
    main()
