"""Feed points of the partition's supplies: the top's bump sites over one partition instance, each moved
onto the nearest strap of its net on the partition's top supply layer.

    python3 scripts/partition_sources.py DEF --origin X Y --orient MX|R0 > points.toml
"""
import argparse
import re
import sys

# BUMP LATTICE
# The top's bumps stand 50 um apart for each rail on the top's M9 straps of their rail, VDD at
# (32.33 + 50 i, 25 + 50 j), VSS at (44.83 + 50 i, 50 + 50 j).
BUMP_PITCH = 50.0
BUMP_OFFSET = {"VDD": (32.33, 25.0), "VSS": (44.83, 50.0)}


def read_straps(path, layer):
    text = open(path).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        sys.exit(f"{path}: no UNITS or DIEAREA")
    dbu = float(units.group(1))
    width, height = int(die.group(3)) / dbu, int(die.group(4)) / dbu
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no SPECIALNETS")
    straps = {}
    net = None
    stripe = re.compile(
        rf"(?:ROUTED|NEW) {layer} \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    for line in section.group(0).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
            continue
        found = stripe.search(line)
        if found and net:
            x0, y0 = int(found.group(1)), int(found.group(2))
            x1 = x0 if found.group(3) == "*" else int(found.group(3))
            y1 = y0 if found.group(4) == "*" else int(found.group(4))
            if y0 != y1:
                sys.exit(f"{path}: a {layer} strap of {net} is not horizontal")
            straps.setdefault(net, []).append((min(x0, x1) / dbu, max(x0, x1) / dbu, y0 / dbu))
    return width, height, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--origin", nargs=2, type=float, required=True)
    parser.add_argument("--orient", choices=["R0", "MX"], required=True)
    parser.add_argument("--layer", default="M6")
    args = parser.parse_args()

    width, height, straps = read_straps(args.def_file, args.layer)
    for net in ("VDD", "VSS"):
        if not straps.get(net):
            sys.exit(f"{args.def_file}: no {args.layer} straps on {net}")

    origin_x, origin_y = args.origin
    for net in ("VDD", "VSS"):
        points = []
        offset_x, offset_y = BUMP_OFFSET[net]
        x_top = offset_x
        while x_top < origin_x + width:
            y_top = offset_y
            while y_top < origin_y + height:
                x = x_top - origin_x
                y = y_top - origin_y if args.orient == "R0" else origin_y + height - y_top
                if 0.0 <= x <= width and 0.0 <= y <= height:
                    strap = min((s for s in straps[net] if s[0] <= x <= s[1]), key=lambda s: abs(s[2] - y),
                                default=None)
                    if strap is None:
                        sys.exit(f"no {net} strap reaches x = {x:.3f}")
                    points.append(f'["{args.layer}", {x:.3f}, {strap[2]:.3f}]')
                y_top += BUMP_PITCH
            x_top += BUMP_PITCH
        if not points:
            sys.exit(f"no {net} bump lies over the partition")
        print(f"sources.{net} = [" + ", ".join(points) + "]")


if __name__ == "__main__":
    main()
