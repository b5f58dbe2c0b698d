#!/usr/bin/env python3
import argparse
import collections
import gzip
import glob
import os
import re
import sys

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")

# Units by instance-name prefix, first match wins. Registers and macros carry their RTL names, and a
# combinational cell counts for the unit of the nearest named cell that it feeds.
UNITS = {
    "fpd_part": [
        ("lanes", r"g_lane\[\d+\]\.(u_lane\b|u_lane_gate\b|drain\b)"),
        ("twiddle", r"g_lane\[\d+\]\.u_twiddle"),
        ("whitening", r"u_whiten\b"),
        ("covariance", r"u_cov(_mem)?\b"),
        ("ingress", r"(u_ingress|u_tone_mem)\b|tone_\w+_port\b"),
        ("transform", r"u_xform\b"),
        ("return", r"u_collect\b|ret_\w+|sts_\w+"),
        ("control", r"u_seq\b|occ_\w+_port\b|reset\b|rst\b"),
    ],
    "fpd_top": [
        ("fronthaul and tone router", r"u_fh_rx\b|u_tone_router\b"),
        ("tone stations", r"u_tone_station"),
        ("occasion control and stations", r"u_occ_"),
        ("return stations", r"u_ret_station"),
        ("combiner", r"u_combiner\b|u_profile_mem\b"),
        ("back end", r"u_backend\b"),
        ("registers and crossings", r"u_ahb_regs\b|u_(config|status)_(send|receive)\b|u_\w*reset\w*sync\b"),
    ],
}
# Physical cells, as the layout's own cell count leaves them out
PHYSICAL = re.compile(r"^(TAPCELL|FILL|DECAP)")
BUFFER = re.compile(r"^(BUF|INV|HB)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bdhoBDHO][0-9a-fA-FxzXZ_]+|\d+|\S")


def fail(message):
    print(f"CELL UNITS FAIL: {message}")
    sys.exit(1)


def read_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$\[\]]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(2)
                    continue
                found = re.match(r"\s*direction\s*:\s*(\w+)", line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
                    pin = None
    return directions


def default_libraries(level, part_dir):
    paths = sorted(glob.glob(f"{PLATFORM_DIR}/lib/NLDM/asap7sc7p5t_*_SS_nldm_*.lib*"))
    paths += [f"{PLATFORM_DIR}/lib/NLDM/fakeram_256x128.lib", f"{PLATFORM_DIR}/lib/NLDM/fakeram_256x64.lib"]
    if level == "fpd_top":
        views = [f"{part_dir}/{stage}/fpd_part_ss.lib" for stage in ("final", "place")]
        paths.append(next((view for view in views if os.path.isfile(view)), views[0]))
    return paths


# NETLIST
def expand(tokens, start):
    """Nets of one connection expression from tokens[start], and the index after it."""
    nets = []
    at = start
    if tokens[at] == "{":
        at += 1
        while tokens[at] != "}":
            if tokens[at] == ",":
                at += 1
                continue
            inner, at = expand(tokens, at)
            nets += inner
        return nets, at + 1
    name = tokens[at]
    at += 1
    if name[0].isdigit():
        return [], at
    if tokens[at] == "[":
        low = high = int(tokens[at + 1])
        at += 2
        if tokens[at] == ":":
            low = int(tokens[at + 1])
            at += 2
        at += 1
        step = 1 if high >= low else -1
        return [f"{name}[{bit}]" for bit in range(low, high + step, step)], at
    return [name], at


def read_netlist(path, module):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = re.sub(r"/\*.*?\*/", " ", handle.read(), flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = TOKEN.findall(text)
    instances = {}
    aliases = []
    at = 0
    inside = False
    while at < len(tokens):
        word = tokens[at]
        if word == "module":
            inside = tokens[at + 1] == module
            at = tokens.index(";", at) + 1
            continue
        if not inside:
            at += 1
            continue
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            at = tokens.index(";", at) + 1
            continue
        if word == "assign":
            end = tokens.index(";", at)
            equal = tokens.index("=", at)
            left, _ = expand(tokens, at + 1)
            right, _ = expand(tokens, equal + 1)
            aliases += list(zip(left, right))
            at = end + 1
            continue
        cell = word
        name = tokens[at + 1]
        at += 2
        if tokens[at] != "(":
            fail(f"{path}: unparsed statement at '{cell} {name} {tokens[at]}'")
        at += 1
        pins = {}
        while tokens[at] != ")":
            if tokens[at] == ",":
                at += 1
                continue
            if tokens[at] != ".":
                fail(f"{path}: instance {name} is connected by order")
            pin = tokens[at + 1]
            at += 3
            nets = []
            if tokens[at] != ")":
                nets, at = expand(tokens, at)
            pins[pin] = nets
            at += 1
        at += 2
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        fail(f"{path} holds no module {module} with instances")
    return instances, aliases


# ATTRIBUTION
def attribute(level, instances, aliases, directions):
    rules = [(unit, re.compile(pattern)) for unit, pattern in UNITS[level]]
    root = {}

    def find(net):
        while root.get(net, net) != net:
            net = root[net]
        return net

    for left, right in aliases:
        root[find(left)] = find(right)

    drivers = {}
    sinks = collections.defaultdict(list)
    unknown = set()
    for name, (cell, pins) in instances.items():
        if PHYSICAL.match(cell):
            continue
        known = directions.get(cell)
        if known is None:
            unknown.add(cell)
            continue
        for pin, nets in pins.items():
            direction = known.get(pin)
            if direction is None:
                fail(f"{cell} has no pin {pin} in the libraries (instance {name})")
            for net in nets:
                if direction == "output":
                    drivers[find(net)] = name
                else:
                    sinks[find(net)].append(name)
    if unknown:
        fail(f"no library cell for {', '.join(sorted(unknown))}")

    unit_of = {}
    for name in instances:
        for unit, pattern in rules:
            if pattern.match(name):
                unit_of[name] = unit
                break

    # Breadth first from every named cell towards its drivers, one level at a time, so a shared cone goes to
    # the nearest unit.
    frontier = [name for name in instances if name in unit_of]
    while frontier:
        following = []
        for name in frontier:
            cell, pins = instances[name]
            for pin, nets in pins.items():
                if directions[cell].get(pin) == "output":
                    continue
                for net in nets:
                    driver = drivers.get(find(net))
                    if driver and driver not in unit_of:
                        unit_of[driver] = unit_of[name]
                        following.append(driver)
        frontier = following

    # Cells that feed only ports or nothing named take the unit of what drives them.
    frontier = [name for name in instances if name in unit_of]
    while frontier:
        following = []
        for name in frontier:
            cell, pins = instances[name]
            for pin, nets in pins.items():
                if directions[cell].get(pin) != "output":
                    continue
                for net in nets:
                    for sink in sinks.get(find(net), []):
                        if sink not in unit_of:
                            unit_of[sink] = unit_of[name]
                            following.append(sink)
        frontier = following
    return unit_of


def count(level, netlist, libraries):
    directions = read_directions(libraries)
    instances, aliases = read_netlist(netlist, level)
    unit_of = attribute(level, instances, aliases, directions)
    table = collections.OrderedDict((unit, collections.Counter()) for unit, _ in UNITS[level])
    table["other"] = collections.Counter()
    macros = collections.Counter()
    for name, (cell, _) in instances.items():
        if cell.startswith("fakeram") or cell == "fpd_part":
            macros[cell] += 1
            continue
        if PHYSICAL.match(cell):
            continue
        row = table[unit_of.get(name, "other")]
        row["cells"] += 1
        row["buffers"] += bool(BUFFER.match(cell))
        row["registers"] += bool(REGISTER.match(cell))
    return table, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(UNITS))
    parser.add_argument("netlist")
    parser.add_argument("--part-dir", default="build/fpd_part", help="for the partition's Liberty view at the top")
    parser.add_argument("--liberty", nargs="*", help="instead of the platform's slow corner")
    parser.add_argument("--tsv", help="also write the table here")
    options = parser.parse_args()

    libraries = options.liberty or default_libraries(options.level, options.part_dir)
    for path in libraries + [options.netlist]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    table, macros = count(options.level, options.netlist, libraries)
    total = sum(row["cells"] for row in table.values())
    if total == 0:
        fail(f"{options.netlist} holds no standard cell")

    lines = [f"unit\tcells\tshare_pct\tregisters\tbuffers"]
    for unit, row in table.items():
        lines.append(f"{unit}\t{row['cells']}\t{100.0 * row['cells'] / total:.1f}\t{row['registers']}\t{row['buffers']}")
    lines.append(f"total\t{total}\t100.0\t{sum(r['registers'] for r in table.values())}\t"
                 f"{sum(r['buffers'] for r in table.values())}")
    print(f"# {options.level} cells by unit in {options.netlist}, written by scripts/cell_units.py")
    print("\n".join(lines))
    print("macros\t" + ", ".join(f"{cell} {number}" for cell, number in sorted(macros.items())))
    if options.tsv:
        with open(options.tsv, "w") as handle:
            handle.write(f"# written by scripts/cell_units.py from {options.netlist}\n")
            handle.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
