"""Cut each supply strap of a block's abstract into a row of abutting pin shapes of about the given length.

    python3 scripts/lef_pin_rows.py fpd_part.lef --layer M6 --length 5.4
"""
import argparse
import re
import sys


def fail(message):
    sys.exit(f"lef_pin_rows: {message}")


def cut(low, high, length, grid):
    """Edges of round((high - low) / length) equal pieces, on the grid."""
    pieces = max(1, round((high - low) / length))
    return [low] + [round((low + (high - low) * i / pieces) / grid) * grid for i in range(1, pieces)] + [high]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("lef")
    parser.add_argument("--layer", required=True)
    parser.add_argument("--length", type=float, required=True)
    parser.add_argument("--output", help="default: rewrite the LEF in place")
    args = parser.parse_args()
    if args.length <= 0:
        fail("--length must be positive")

    try:
        lines = open(args.lef).read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.lef}: {error.strerror}")
    units = next((re.match(r"\s*DATABASE MICRONS (\d+) ;", line) for line in lines
                  if re.match(r"\s*DATABASE MICRONS \d+ ;", line)), None)
    if not units:
        fail(f"{args.lef}: no DATABASE MICRONS")
    grid = 1.0 / int(units.group(1))
    digits = len(units.group(1)) - 1

    def text(value):
        return f"{value:.{digits}f}".rstrip("0").rstrip(".")

    # SUPPLY PINS
    pin = use = layer = None
    straps = pieces = 0
    output = []
    for number, line in enumerate(lines, 1):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin, use, layer = words[1], None, None
        elif pin and words[:1] == ["END"] and words[1:2] == [pin]:
            pin = None
        elif pin and words[:1] == ["USE"]:
            use = words[1].rstrip(";")
        elif pin and words[:1] == ["LAYER"]:
            layer = words[1]
        if not (pin and use in ("POWER", "GROUND") and layer == args.layer and words[:1] == ["RECT"]):
            output.append(line)
            continue
        found = re.match(r"(\s*)RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s*;\s*$", line)
        if not found:
            fail(f"{args.lef}:{number}: RECT not understood: {line.strip()}")
        indent = found.group(1)
        x0, y0, x1, y1 = (float(v) for v in found.group(2, 3, 4, 5))
        horizontal = x1 - x0 >= y1 - y0
        low, high = (x0, x1) if horizontal else (y0, y1)
        if high - low < 1.5 * args.length:
            output.append(line)
            continue
        edges = cut(low, high, args.length, grid)
        for start, end in zip(edges, edges[1:]):
            box = (start, y0, end, y1) if horizontal else (x0, start, x1, end)
            output.append(f"{indent}RECT  {' '.join(text(v) for v in box)} ;")
        straps += 1
        pieces += len(edges) - 1
    if straps == 0:
        fail(f"{args.lef}: no supply strap on {args.layer} longer than {1.5 * args.length:g} um")

    with open(args.output or args.lef, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"lef_pin_rows: {straps} supply straps on {args.layer} cut into {pieces} pin shapes")


if __name__ == "__main__":
    main()
