"""Feed points of the partition's supplies: where the top's M7 straps of a net cross the partition's M6 supply
pins of that net, in the partition's own coordinates.

    python3 scripts/partition_feed.py --toml signoff/fpd_part.toml
"""
import argparse
import re
import shlex
import sys
from collections import Counter

NETS = ("VDD", "VSS")


def fail(message):
    sys.exit(f"partition_feed: {message}")


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


# TOP GRID FROM THE SETTINGS
def tcl_numbers(path, names):
    values = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        found = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not found or found.group(1) not in names:
            continue
        try:
            values[found.group(1)] = float(found.group(2))
        except ValueError:
            fail(f"{path}:{number}: {found.group(1)} is not a plain number: {found.group(2)}")
    missing = [name for name in names if name not in values]
    if missing:
        fail(f"{path}: no {', '.join(missing)}")
    return values


def tcl_commands(path):
    text = re.sub(r"\\\n\s*", " ", read_text(path))
    for line in text.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def command_options(line, path, known):
    try:
        words = shlex.split(line)
    except ValueError:
        fail(f"{path}: cannot split: {line}")
    options = {}
    index = 1
    while index < len(words):
        key = words[index]
        if key not in known:
            fail(f"{path}: option {key} not understood in: {line}")
        if known[key]:
            if index + 1 >= len(words):
                fail(f"{path}: {key} has no value in: {line}")
            options[key] = words[index + 1]
            index += 2
        else:
            options[key] = True
            index += 1
    return options


STRIPE_OPTIONS = {"-grid": 1, "-layer": 1, "-width": 1, "-pitch": 1, "-offset": 1, "-spacing": 1,
                  "-starts_with": 1, "-nets": 1, "-extend_to_core_ring": 0, "-extend_to_boundary": 0,
                  "-snap_to_grid": 0}
GRID_OPTIONS = {"-name": 1, "-voltage_domains": 1, "-starts_with": 1, "-pins": 1}


def settings_straps(settings_path, grid_path, layer):
    sizes = tcl_numbers(settings_path, [f"{layer.lower()}_strap_width", f"{layer.lower()}_strap_pitch",
                                        "core_inset"])

    def value(text, what):
        if text.startswith("$"):
            name = text[1:].strip("{}")
            if name not in sizes:
                fail(f"{grid_path}: {what} {text} is not a settings value read here")
            return sizes[name]
        try:
            return float(text)
        except ValueError:
            fail(f"{grid_path}: {what} {text} is not a plain number or settings variable")

    grid_start = "GROUND"
    stripe = None
    for line in tcl_commands(grid_path):
        words = line.split()
        if words[0] == "define_pdn_grid" and "-name core" in line:
            grid_start = command_options(line, grid_path, GRID_OPTIONS).get("-starts_with", "GROUND")
        if words[0] == "add_pdn_stripe" and f"-layer {layer}" in line.split(";")[0]:
            if stripe is not None:
                fail(f"{grid_path}: more than one {layer} stripe command")
            stripe = command_options(line, grid_path, STRIPE_OPTIONS)
    if stripe is None:
        fail(f"{grid_path}: no add_pdn_stripe on {layer}")
    if stripe.get("-grid") != "core" or "-nets" in stripe:
        fail(f"{grid_path}: the {layer} stripes are not plain core-grid stripes")
    width = value(stripe["-width"], "-width")
    pitch = value(stripe["-pitch"], "-pitch")
    offset = value(stripe.get("-offset", "0"), "-offset")
    step = width + value(stripe["-spacing"], "-spacing") if "-spacing" in stripe else pitch / 2
    start = stripe.get("-starts_with", grid_start)
    nets = ("VDD", "VSS") if start == "POWER" else ("VSS", "VDD")
    return {"width": width, "pitch": pitch, "origin": sizes["core_inset"] + offset, "step": step,
            "nets": nets}


# DEF READING
def def_header(text, path):
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA (.*);", text, re.M)
    if not units or not die:
        fail(f"{path}: no UNITS or DIEAREA")
    points = [int(v) for v in re.findall(r"-?\d+", die.group(1))]
    return int(units.group(1)), points


def def_section(text, name, path):
    section = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not section:
        fail(f"{path}: no {name} section")
    return section.group(1)


def def_stripes(text, path, layer, direction):
    dbu, _ = def_header(text, path)
    stripe = re.compile(rf"^\s*(?:\+ ROUTED|ROUTED|NEW) {layer} (\d+) \+ SHAPE STRIPE "
                        r"\( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)\s*$")
    net = None
    straps = {}
    for line in def_section(text, "SPECIALNETS", path).splitlines():
        start = re.match(r"\s*- (\S+)", line)
        if start:
            net = start.group(1)
        if f" {layer} " not in line or "SHAPE STRIPE" not in line:
            continue
        if re.search(rf" {layer} 0 \+ SHAPE STRIPE \( -?\d+ -?\d+ \) \w+\s*$", line):
            continue
        found = stripe.match(line)
        if not found or net is None:
            fail(f"{path}: {layer} stripe not understood: {line.strip()}")
        width, x0, y0 = (int(v) for v in found.group(1, 2, 3))
        x1 = x0 if found.group(4) == "*" else int(found.group(4))
        y1 = y0 if found.group(5) == "*" else int(found.group(5))
        if direction == "horizontal" and y0 == y1:
            straps.setdefault(net, []).append((y0 / dbu, min(x0, x1) / dbu, max(x0, x1) / dbu, width / dbu))
        elif direction == "vertical" and x0 == x1:
            straps.setdefault(net, []).append((x0 / dbu, min(y0, y1) / dbu, max(y0, y1) / dbu, width / dbu))
        else:
            fail(f"{path}: a {layer} strap of {net} is not {direction}: {line.strip()}")
    for name in NETS:
        if not straps.get(name):
            fail(f"{path}: no {layer} straps on {name}")
    return straps


def def_instances(text, path, master):
    dbu, _ = def_header(text, path)
    placed = {}
    for line in def_section(text, "COMPONENTS", path).splitlines():
        if f" {master} " not in line:
            continue
        found = re.match(rf"\s*- (\S+) {master} \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (N|S|FN|FS|E|W|FE|FW) ;",
                         line)
        if not found:
            fail(f"{path}: placement not understood: {line.strip()}")
        placed[found.group(1)] = (int(found.group(2)) / dbu, int(found.group(3)) / dbu, found.group(4))
    if not placed:
        fail(f"{path}: no instance of {master}")
    return placed


# LANDINGS
def model_columns(model, x_from, x_to):
    columns = []
    k = int((x_from - model["origin"]) // model["pitch"]) - 1
    while model["origin"] + k * model["pitch"] <= x_to:
        for index, net in enumerate(model["nets"]):
            x = model["origin"] + k * model["pitch"] + index * model["step"]
            if x_from <= x <= x_to:
                columns.append((net, round(x, 4), None, None, model["width"]))
        k += 1
    return columns


def landings(columns, m6, placement, size):
    """Local points where a top strap column of a net lies wholly on a partition M6 strap of that net."""
    x_origin, y_origin, orient = placement
    width, height = size
    if orient not in ("N", "FS", "FN", "S"):
        fail(f"orientation {orient} turns the partition's straps vertical")
    mirror_x = orient in ("FN", "S")
    mirror_y = orient in ("FS", "S")
    points = {net: set() for net in NETS}
    for net, x_top, y_low, y_high, strap_width in columns:
        x = x_origin + width - x_top if mirror_x else x_top - x_origin
        for y, x0, x1, m6_width in m6[net]:
            if not (x0 <= x - strap_width / 2 and x + strap_width / 2 <= x1):
                continue
            y_top = y_origin + height - y if mirror_y else y_origin + y
            if y_low is not None and not (y_low <= y_top - m6_width / 2 and y_top + m6_width / 2 <= y_high):
                continue
            points[net].add((round(x, 3), round(y, 3)))
    return points


def pitch_of(values):
    steps = Counter(round(b - a, 3) for a, b in zip(values, values[1:]))
    return steps.most_common(1)[0][0] if steps else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-settings", default="flow/fpd_top/settings.tcl")
    parser.add_argument("--top-grid", default="flow/fpd_top/grid.tcl")
    parser.add_argument("--top-def", default="build/fpd_top/floorplan/fpd_top.def")
    parser.add_argument("--part-def", default="build/fpd_part/final/fpd_part.def")
    parser.add_argument("--straps-from", choices=["settings", "def"], default="settings",
                        help="take the top's M7 straps from its settings and grid script, or from --top-def")
    parser.add_argument("--toml", help="replace sources.VDD and sources.VSS of this file's [power] section")
    args = parser.parse_args()

    part_text = read_text(args.part_def)
    part_dbu, part_die = def_header(part_text, args.part_def)
    size = (part_die[2] / part_dbu, part_die[3] / part_dbu)
    m6 = def_stripes(part_text, args.part_def, "M6", "horizontal")
    del part_text

    top_text = read_text(args.top_def)
    placed = def_instances(top_text, args.top_def, "fpd_part")
    top_m7 = def_stripes(top_text, args.top_def, "M7", "vertical")
    del top_text

    # TOP STRAPS OVER THE PARTITIONS
    x_from = min(x for x, _, _ in placed.values())
    x_to = max(x for x, _, _ in placed.values()) + size[0]
    def_columns = [(net, x, y0, y1, w) for net in NETS for x, y0, y1, w in top_m7[net] if x_from <= x <= x_to]
    model = settings_straps(args.top_settings, args.top_grid, "M7")
    print(f"# settings: M7 {model['width']:.3f} um every {model['pitch']:.3f} um, first {model['nets'][0]} at "
          f"x = {model['origin']:.3f}, {model['nets'][1]} {model['step']:.3f} um east", file=sys.stderr)
    for net in NETS:
        xs = sorted({x for name, x, _, _, _ in def_columns if name == net})
        widths = sorted({w for name, _, _, _, w in def_columns if name == net})
        print(f"# {args.top_def}: {len(xs)} {net} M7 straps over the partitions, {widths} um every "
              f"{pitch_of(xs)} um", file=sys.stderr)
    model_x = {(net, x) for net, x, _, _, _ in model_columns(model, x_from, x_to)}
    def_x = {(net, round(x, 4)) for net, x, _, _, _ in def_columns}
    if model_x == def_x:
        print("# the floorplan's M7 straps are those of the settings", file=sys.stderr)
    else:
        print(f"# the floorplan's M7 straps differ from the settings ({len(def_x & model_x)} shared, "
              f"{len(def_x - model_x)} only in the DEF, {len(model_x - def_x)} only in the settings)",
              file=sys.stderr)
    if args.straps_from == "settings":
        columns = model_columns(model, x_from, x_to)
    else:
        columns = def_columns

    # EVERY PLACED CONTEXT
    lattices = {}
    for name in sorted(placed):
        lattices[name] = landings(columns, m6, placed[name], size)
        x, y, orient = placed[name]
        counts = ", ".join(f"{len(lattices[name][net])} {net}" for net in NETS)
        print(f"# {name} at ({x:.3f}, {y:.3f}) {orient}: {counts}", file=sys.stderr)
    first = sorted(placed)[0]
    union = {net: set().union(*(lattice[net] for lattice in lattices.values())) for net in NETS}
    if all(lattice == lattices[first] for lattice in lattices.values()):
        print(f"# all {len(placed)} contexts give the same landings", file=sys.stderr)
    else:
        print(f"# the contexts differ: the union is fed", file=sys.stderr)
    for net in NETS:
        if not union[net]:
            fail(f"no top strap lands on a {net} strap of the partition")
        xs = sorted({x for x, _ in union[net]})
        ys = sorted({y for _, y in union[net]})
        print(f"# {net}: {len(union[net])} points, {len(xs)} columns x {len(ys)} straps, x {xs[0]} to {xs[-1]} "
              f"every {pitch_of(xs)}, y {ys[0]} to {ys[-1]} every {pitch_of(ys)}", file=sys.stderr)

    lines = {net: f"sources.{net} = [" + ", ".join(f'["M6", {x:.3f}, {y:.3f}]' for x, y in sorted(union[net]))
             + "]" for net in NETS}
    if not args.toml:
        print("\n".join(lines[net] for net in NETS))
        return
    text = read_text(args.toml)
    power = re.search(r"^\[power\]\n(.*?)(?=^\[|\Z)", text, re.S | re.M)
    if not power:
        fail(f"{args.toml}: no [power] section")
    body = power.group(1)
    for net in NETS:
        body, count = re.subn(rf"^sources\.{net} = .*$", lambda _: lines[net], body, flags=re.M)
        if count != 1:
            fail(f"{args.toml}: [power] has {count} sources.{net} lines, not one")
    with open(args.toml, "w") as handle:
        handle.write(text[:power.start(1)] + body + text[power.end(1):])
    print(f"# wrote sources.VDD and sources.VSS into {args.toml}", file=sys.stderr)


if __name__ == "__main__":
    main()
