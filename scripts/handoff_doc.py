#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_units

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
LEVELS = ("fpd_part", "fpd_top")
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
# Input slew at which the partition's insertion delay is read from its Liberty views
CLOCK_SLEW_PS = 20.0
BLOCK_START = re.compile(r"^\.\. begin generated (\S+)$")
BLOCK_END = ".. end generated"


def fail(message):
    print(f"HANDOFF DOC FAIL: {message}")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


def table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines


def number(value):
    return f"{value:,.3f}".rstrip("0").rstrip(".")


def bit_ranges(names):
    """tone_data[0] ... tone_data[63] -> tone_data[63:0], in the order first seen."""
    buses = collections.OrderedDict()
    for name in names:
        found = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (found.group(1), int(found.group(2))) if found else (name, None)
        buses.setdefault(base, []).append(bit)
    parts = []
    for base, bits in buses.items():
        if bits == [None]:
            parts.append(f"``{base}``")
            continue
        bits = sorted(bits)
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        text = ", ".join(f"{high}:{low}" if high != low else f"{low}" for low, high in reversed(runs))
        parts.append(f"``{base}[{text}]``")
    return ", ".join(parts)


# TECH
def layer_directions():
    text = read_text(f"{PLATFORM_DIR}/lef/asap7_tech_1x_201209.lef")
    return {name: direction.lower() for name, direction in
            re.findall(r"^LAYER (\w+)\s*\n(?:(?!^END).*\n)*?\s*DIRECTION (\w+)", text, re.M)}


# ABSTRACT
def read_lef(path, level):
    text = read_text(path)
    found = re.search(rf"MACRO {level}\b(.*?)^END {level}\b", text, re.S | re.M)
    if not found:
        fail(f"{path} holds no macro {level}")
    body = found.group(1)
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body).groups())
    pins = {}
    for name, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        use = re.search(r"USE (\w+)", pin_body)
        shapes = []
        for layer, rects in re.findall(r"LAYER (\w+) ;\s*((?:RECT[^;]*;\s*)+)", pin_body):
            for rect in re.findall(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", rects):
                shapes.append((layer, tuple(map(float, rect))))
        pins[name] = (use.group(1) if use else "SIGNAL", shapes)
    obstructions = sorted(set(re.findall(r"LAYER (M\d+) ;", body.split("  OBS", 1)[1]))) if "  OBS" in body else []
    return width, height, pins, obstructions


def read_outline(def_path, width, height):
    """Die outline as a list of points; the abstract's rectangle when no DEF is at hand."""
    if def_path and os.path.isfile(def_path):
        units = 1000.0
        with open(def_path) as handle:
            for line in handle:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = float(found.group(1))
                if line.startswith("DIEAREA"):
                    points = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)]
                    if len(points) == 2:
                        (x1, y1), (x2, y2) = points
                        points = [(x1, y1), (x2, y1), (x2, y2), (x1, y2)]
                    return points
                if line.startswith("COMPONENTS"):
                    break
    return [(0.0, 0.0), (width, 0.0), (width, height), (0.0, height)]


def edge_names(points):
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    edges = []
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if y1 == y2:
            name = "south" if y1 == min(ys) else "north" if y1 == max(ys) else f"notch, y = {number(y1)}"
        else:
            name = "west" if x1 == min(xs) else "east" if x1 == max(xs) else f"notch, x = {number(x1)}"
        edges.append((name, (x1, y1), (x2, y2)))
    return edges


def nearest_edge(edges, x, y):
    def distance(start, end):
        (x1, y1), (x2, y2) = start, end
        if y1 == y2:
            return abs(y - y1) + max(0.0, min(x1, x2) - x, x - max(x1, x2))
        return abs(x - x1) + max(0.0, min(y1, y2) - y, y - max(y1, y2))
    name, start, end = min(edges, key=lambda edge: distance(edge[1], edge[2]))
    return name, start[1] == end[1]


def pins_by_edge(level, lef, outline):
    _, _, pins, _ = lef
    edges = edge_names(outline)
    groups = collections.OrderedDict()
    for name, (use, shapes) in pins.items():
        if use in ("POWER", "GROUND") or not shapes:
            continue
        layer, (x1, y1, x2, y2) = shapes[0]
        edge, horizontal = nearest_edge(edges, (x1 + x2) / 2, (y1 + y2) / 2)
        along = (x1 + x2) / 2 if horizontal else (y1 + y2) / 2
        groups.setdefault((edge, layer), []).append((along, name))
    rows = []
    for (edge, layer), members in sorted(groups.items()):
        spots = [along for along, _ in members]
        axis = "x" if edge in ("south", "north") or edge.startswith("notch, y") else "y"
        rows.append([f"``{level}``", edge, layer, str(len(members)),
                     f"{axis} = {number(min(spots))} to {number(max(spots))}", bit_ranges([n for _, n in sorted(members)])])
    return rows


def supply_straps(level, lef, directions):
    width, height, pins, _ = lef
    rows = []
    for name, (use, shapes) in pins.items():
        if use not in ("POWER", "GROUND"):
            continue
        by_layer = collections.defaultdict(list)
        for layer, rect in shapes:
            by_layer[layer].append(rect)
        for layer, rects in sorted(by_layer.items()):
            horizontal = directions.get(layer) == "horizontal"
            # The longest shapes are the straps; short stubs at the edges repeat them.
            length = max((x2 - x1) if horizontal else (y2 - y1) for x1, y1, x2, y2 in rects)
            straps = sorted({(y1, y2) if horizontal else (x1, x2) for x1, y1, x2, y2 in rects
                             if ((x2 - x1) if horizontal else (y2 - y1)) > 0.5 * length})
            centres = [(low + high) / 2 for low, high in straps]
            steps = sorted({round(b - a, 3) for a, b in zip(centres, centres[1:])})
            pitch = number(steps[0]) if len(steps) == 1 else ", ".join(number(step) for step in steps[:3])
            rows.append([f"``{level}``", f"``{name}``", layer, "horizontal" if horizontal else "vertical",
                         number(straps[0][1] - straps[0][0]), pitch, str(len(straps)),
                         f"{'y' if horizontal else 'x'} = {number(centres[0])} to {number(centres[-1])}"])
    return rows


# SETTINGS
def settings(level):
    text = read_text(f"flow/{level}/settings.tcl")
    return {name: value for name, value in re.findall(r"^set (\w+) ([-\d.]+)\s*$", text, re.M)}


def top_grid(directions, part_lef):
    values = settings("fpd_top")
    part_width, part_height, _, _ = part_lef
    rows = []
    for layer in ("M5", "M6", "M7", "M8", "M9"):
        key = layer.lower()
        if f"{key}_strap_width" not in values:
            continue
        width = float(values[f"{key}_strap_width"])
        pitch = float(values[f"{key}_strap_pitch"])
        horizontal = directions.get(layer) == "horizontal"
        span = part_height if horizontal else part_width
        lands = {
            "M5": "SE block only",
            "M6": "SE block rows outside the channel mouths",
            "M7": f"crosses the partition's M6 straps, about {int(span // pitch)} straps of each net over a partition",
            "M8": "none over a partition, joins M7 and M9",
            "M9": "supply pins of the top, fed from the bumps",
        }[layer]
        rows.append([layer, "horizontal" if horizontal else "vertical", number(width), number(pitch), lands])
    bumps = [f"``{name}`` = {value}" for name, value in values.items() if re.search(r"bump|pad", name)]
    return rows, bumps


def supply_sites():
    with open("signoff/fpd_top.toml", "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    parts = []
    for net, sites in sorted(sources.items()):
        layers = sorted({site[0] for site in sites})
        xs = sorted({site[1] for site in sites})
        ys = sorted({site[2] for site in sites})
        steps = [round(b - a, 3) for axis in (xs, ys) for a, b in zip(axis, axis[1:])]
        spacing = f", {number(min(steps))} um apart" if steps else ""
        parts.append(f"``{net}`` {len(sites)} on {', '.join(layers)}{spacing}")
    return parts


def ir_limits():
    limits = {}
    for level in LEVELS:
        with open(f"signoff/{level}.limits.toml", "rb") as handle:
            data = tomllib.load(handle)
        limits[level] = data.get("limits", {}).get("ir_drop_pct")
    return limits


def ir_figures(report_path):
    if not report_path:
        return None
    with open(report_path) as handle:
        report = json.load(handle)
    found = {}

    def walk(node, path):
        if isinstance(node, dict):
            for key, value in node.items():
                if key.startswith("ir_drop") and isinstance(value, (int, float)):
                    found[".".join(path + [key])] = value
                walk(value, path + [key])
        elif isinstance(node, list):
            for item in node:
                walk(item, path)
    walk(report, [])
    return found


# CLOCK
def liberty_clock(path):
    text = read_text(path)
    found = re.search(r"pin\(\"?clk_core\"?\)\s*\{(.*?)\n    \}", text, re.S)
    if not found:
        fail(f"{path} has no clk_core pin")
    body = found.group(1)
    voltage = re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1)
    temperature = re.search(r"nom_temperature\s*:\s*([-\d.]+)", text).group(1)
    result = {"voltage": voltage, "temperature": temperature}
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        arc = re.search(rf"timing_type\s*:\s*{kind};.*?cell_rise\((\w+)\)\s*\{{\s*values\(\"([^\"]+)\"\)", body, re.S)
        if not arc:
            fail(f"{path} has no {kind} on clk_core")
        template = re.search(rf"lu_table_template\({arc.group(1)}\)\s*\{{.*?index_1\(\"([^\"]+)\"\)", text, re.S)
        slews = [float(value) for value in template.group(1).split(",")]
        delays = [float(value) for value in arc.group(2).split(",")]
        result[kind] = interpolate(slews, delays, CLOCK_SLEW_PS)
    return result


def interpolate(xs, ys, x):
    for (x1, y1), (x2, y2) in zip(zip(xs, ys), zip(xs[1:], ys[1:])):
        if x1 <= x <= x2:
            return y1 + (y2 - y1) * (x - x1) / (x2 - x1)
    fail(f"slew {x} ps is outside the table {xs}")


def sdc_reference(path):
    text = read_text(path)
    found = re.findall(r"^# (\w+): mean arrival ([\d.]+) ps at (\d+) registers, reference pin (\S+) at ([-\d.]+) ps", text, re.M)
    if not found:
        fail(f"{path} names no reference")
    origin = re.search(r"^# on the netlist and SPEF of (.*)\.$", text, re.M)
    return found, origin.group(1) if origin else "unknown"


# SCAN
def scan_chains(level, netlist, libraries, part_lengths=None):
    directions = cell_units.read_directions(libraries)
    instances, aliases = cell_units.read_netlist(netlist, level)
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net
    for left, right in aliases:
        root[find(left)] = find(right)
    # Bus pins are connected by concatenation, most significant bit first.
    def bits(pin, nets):
        if len(nets) == 1:
            return [(pin, nets[0])]
        return [(f"{pin}[{len(nets) - 1 - index}]", net) for index, net in enumerate(nets)]

    sinks = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell_units.PHYSICAL.match(cell):
            continue
        for pin, nets in pins.items():
            if directions.get(cell, {}).get(pin) == "input":
                for bit, net in bits(pin, nets):
                    sinks[find(net)].append((name, bit))

    # A scan output port can be joined to its driver's net by an assign, so ports are matched by their root.
    names = {net for left, right in aliases for net in (left, right)}
    names.update(net for _, pins in instances.values() for nets in pins.values() for net in nets)
    scan_outputs = {find(net): net for net in names if re.fullmatch(r"scan_out\[\d+\]", net)}

    def next_stops(net):
        """Scan inputs, partition chain inputs or chain outputs reached through buffers only."""
        stops = []
        frontier = [find(net)]
        seen = set()
        while frontier:
            current = frontier.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in scan_outputs:
                stops.append(("port", scan_outputs[current]))
            for name, pin in sinks.get(current, []):
                cell, pins = instances[name]
                if cell.startswith("SDF") and pin == "SI":
                    stops.append(("flop", name))
                elif cell == "fpd_part" and re.fullmatch(r"scan_in\[\d+\]", pin):
                    stops.append(("part", (name, pin)))
                elif re.match(r"(BUF|HB|INV|CKINV)", cell):
                    output = [n for p, ns in pins.items() if directions[cell].get(p) == "output" for n in ns]
                    frontier += [find(n) for n in output]
        return stops

    chains = []
    for port in sorted({net for net in sinks if re.fullmatch(r"scan_in\[\d+\]", net)},
                       key=lambda net: int(re.search(r"\d+", net).group())):
        length = 0
        inside = []
        net = port
        end = None
        while end is None:
            stops = next_stops(net)
            if len(stops) != 1:
                fail(f"{level} chain from {port} reaches {len(stops)} next stages after {length} flops")
            kind, stop = stops[0]
            if kind == "port":
                end = stop
            elif kind == "flop":
                length += 1
                _, pins = instances[stop]
                net = pins["QN"][0]
            else:
                name, pin = stop
                bit = int(re.search(r"\d+", pin).group())
                length += part_lengths[bit]
                inside.append(f"``{name}`` chain {bit}")
                net = dict(bits("scan_out", instances[name][1]["scan_out"]))[f"scan_out[{bit}]"]
        chains.append((port, end, length, inside))
    return chains


# VIEWS
def views(handoff_dir):
    manifest = read_text(os.path.join(handoff_dir, "manifest.tsv"))
    rows = []
    for line in manifest.splitlines():
        if line.startswith("#") or line.startswith("file\t"):
            continue
        path, size, digest, _ = line.split("\t", 3)
        if path.startswith("logs/"):
            continue
        name = os.path.basename(path)
        corner = re.search(r"[._](ss|tt|ff)\.(lib|sdc)$", name)
        rows.append([f"``{path}``", corner.group(1).upper() if corner else "all",
                     f"{int(size):,}", f"``{digest[:16]}``"])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff_dir")
    parser.add_argument("--from", dest="origins", action="append", default=[],
                        help="LEVEL=FOLDER of the final stage, for the die outline in its DEF")
    parser.add_argument("--signoff", action="append", default=[], help="LEVEL=report.json of a whole sign-off run")
    parser.add_argument("--doc", default="doc/integration.rst")
    options = parser.parse_args()
    origins = dict(item.split("=", 1) for item in options.origins)
    reports = dict(item.split("=", 1) for item in options.signoff)
    handoff = options.handoff_dir
    directions = layer_directions()
    lefs = {level: read_lef(f"{handoff}/{level}/{level}.lef", level) for level in LEVELS}
    manifest_head = read_text(f"{handoff}/manifest.tsv").splitlines()[0].lstrip("# ")
    origin_text = {level: sdc_reference(f"{handoff}/{level}/{level}.func.ss.sdc")[1] for level in LEVELS}
    source = (f"Generated by scripts/handoff_doc.py from {handoff} ({manifest_head}), "
              f"views of {origin_text['fpd_part']} and {origin_text['fpd_top']}.")
    blocks = {"source": [source]}

    # ABSTRACTS
    rows = []
    for level in LEVELS:
        width, height, pins, obstructions = lefs[level]
        signals = [name for name, (use, _) in pins.items() if use not in ("POWER", "GROUND")]
        supplies = [name for name, (use, _) in pins.items() if use in ("POWER", "GROUND")]
        outline = read_outline(os.path.join(origins.get(level, ""), f"{level}.def"), width, height)
        shape = "rectangle" if len(outline) == 4 else f"{len(outline)}-sided outline"
        rows.append([f"``{level}``", f"{number(width)} x {number(height)}", shape, str(len(signals)),
                     ", ".join(f"``{name}``" for name in sorted(supplies)),
                     f"{obstructions[0]} to {obstructions[-1]}" if obstructions else "none"])
    blocks["abstracts"] = table(["Level", "Abstract (um)", "Outline", "Signal pins", "Supply pins", "Blocked layers"],
                                rows, [12, 22, 16, 12, 16, 22])

    # PINS
    rows = []
    for level in LEVELS:
        width, height, _, _ = lefs[level]
        outline = read_outline(os.path.join(origins.get(level, ""), f"{level}.def"), width, height)
        rows += pins_by_edge(level, lefs[level], outline)
    blocks["pins"] = table(["Level", "Edge", "Layer", "Pins", "Along the edge (um)", "Ports"], rows,
                           [11, 14, 8, 7, 20, 40])

    # SUPPLY
    rows = []
    for level in LEVELS:
        rows += supply_straps(level, lefs[level], directions)
    blocks["supply"] = table(["Level", "Net", "Layer", "Direction", "Width (um)", "Pitch (um)", "Straps", "Centres (um)"],
                             rows, [11, 8, 7, 11, 10, 10, 8, 20])
    grid, bumps = top_grid(directions, lefs["fpd_part"])
    lines = table(["Top layer", "Direction", "Width (um)", "Pitch (um)", "Over the partitions"], grid, [10, 12, 10, 10, 48])
    sites = supply_sites()
    lines += ["", "The top's straps above are those of the layout settings and the supply sites those of the sign-off "
              "configuration in the checkout, whereas the supply pins come from the build named at the top of this page.",
              "", "Supply sites in the top's sign-off configuration: " + ("; ".join(sites) if sites else "none") + ".",
              "Bump pads in the top's layout settings: " + (", ".join(bumps) if bumps else "none named") + "."]
    blocks["top-grid"] = lines

    # IR
    limits = ir_limits()
    rows = []
    for level in LEVELS:
        figures = ir_figures(reports.get(level))
        measured = ("; ".join(f"{key} {value}" for key, value in sorted(figures.items())) if figures
                    else "to be filled from the final sign-off run")
        rows.append([f"``{level}``", f"{limits[level]}%", measured])
    total = sum(value for value in limits.values() if value)
    rows.append(["both levels", f"{number(total)}%", "the sum of the two"])
    blocks["ir"] = table(["Level", "Static IR drop limit", "Measured"], rows, [16, 24, 60])

    # CLOCK
    rows = []
    for corner in CORNERS:
        clock = liberty_clock(f"{handoff}/fpd_part/fpd_part_{corner}.lib")
        references, _ = sdc_reference(f"{handoff}/fpd_part/fpd_part.func.{corner}.sdc")
        _, mean, count, pin, at = references[0]
        rows.append([corner.upper(), f"{clock['voltage']} V, {number(float(clock['temperature']))} C",
                     f"{clock['min_clock_tree_path']:.1f} to {clock['max_clock_tree_path']:.1f}",
                     f"{float(mean):.1f}", f"``{pin}`` ({float(at):.1f})"])
    blocks["clock"] = table(["Corner", "Conditions", f"Insertion delay, Liberty (ps, {number(CLOCK_SLEW_PS)} ps slew)",
                             "Mean register arrival (ps)", "Reference pin (its arrival, ps)"], rows, [8, 14, 24, 16, 38])

    # REFERENCES
    rows = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                references, _ = sdc_reference(f"{handoff}/{level}/{level}.{mode}.{corner}.sdc")
                for clock, mean, count, pin, at in references:
                    rows.append([f"``{level}.{mode}.{corner}.sdc``", f"``{clock}``", f"{float(mean):.1f}", count,
                                 f"``{pin}``", f"{float(at) - float(mean):+.2f}"])
    blocks["references"] = table(["Hand-off SDC", "Clock", "Mean arrival (ps)", "Registers", "Reference pin",
                                  "Pin minus mean (ps)"], rows, [22, 10, 11, 9, 38, 10])

    # SCAN
    part_libraries = cell_units.default_libraries("fpd_part", "")
    part_chains = scan_chains("fpd_part", f"{handoff}/fpd_part/fpd_part.v", part_libraries)
    part_lengths = [length for _, _, length, _ in part_chains]
    top_libraries = part_libraries + [f"{handoff}/fpd_part/fpd_part_ss.lib"]
    top_chains = scan_chains("fpd_top", f"{handoff}/fpd_top/fpd_top.v", top_libraries, part_lengths)
    # Chains of one kind and length share a row.
    groups = collections.OrderedDict()
    for level, chains in (("fpd_part", part_chains), ("fpd_top", top_chains)):
        for start, end, length, inside in chains:
            through = re.sub(r" chain \d+$", "", inside[0]) + " chains" if inside else "own flops"
            groups.setdefault((level, through, length), []).append((start, end, inside))
    rows = []
    for (level, through, length), members in groups.items():
        starts = bit_ranges([start for start, _, _ in members])
        ends = bit_ranges([end for _, end, _ in members])
        if members[0][2]:
            bits = [int(re.search(r"(\d+)$", inside[0]).group(1)) for _, _, inside in members]
            through = f"{through} {min(bits)} to {max(bits)}" if len(bits) > 1 else f"{through[:-1]} {bits[0]}"
        rows.append([f"``{level}``", starts, ends, f"{length:,}" + (" each" if len(members) > 1 else ""), through])
    blocks["scan"] = table(["Level", "Scan in", "Scan out", "Flops", "Through"], rows, [12, 16, 16, 10, 46])

    # VIEWS
    blocks["views"] = table(["File", "Corner", "Bytes", "sha256 (first 16)"], views(handoff), [46, 10, 16, 28])

    # DOCUMENT
    text = read_text(options.doc)
    output = []
    lines = text.splitlines()
    at = 0
    done = set()
    while at < len(lines):
        found = BLOCK_START.match(lines[at])
        if not found:
            output.append(lines[at])
            at += 1
            continue
        name = found.group(1)
        if name not in blocks:
            fail(f"{options.doc} asks for a block {name} that is not generated")
        end = next((index for index in range(at + 1, len(lines)) if lines[index].startswith(BLOCK_END)), None)
        if end is None:
            fail(f"block {name} in {options.doc} is not closed")
        output += [lines[at], ""] + blocks[name] + ["", lines[end]]
        done.add(name)
        at = end + 1
    missing = sorted(set(blocks) - done)
    if missing:
        fail(f"{options.doc} has no place for {', '.join(missing)}")
    with open(options.doc, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"HANDOFF DOC {len(done)} tables written into {options.doc}")


if __name__ == "__main__":
    main()
