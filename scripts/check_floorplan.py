#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

PLATFORM_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef")
ORIENTS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}

# TARGETS
UTILIZATION_PCT = (59.0, 67.0)
ASPECT = (1.5, 2.0)
TOP_LAYER = {"fpd_part": "M6", "fpd_top": "M7"}
CHAINS = {"fpd_part": 8, "fpd_top": 4}
PARTITION_CHANNEL_UM = 12.0
SRAM_INNER_CHANNEL_UM = 14.0
SRAM_OUTER_CHANNEL_UM = 8.0
PIN_SPAN_UM = 80.0
FRONTHAUL_SPAN_UM = 60.0


def read_sizes():
    sizes = {}
    for path in glob.glob(os.path.join(PLATFORM_LEF, "*.lef")) + glob.glob("build/fpd_part/place/fpd_part.lef"):
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "pins": {}}
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = re.search(r"DIEAREA ((?:\( [-\d]+ [-\d]+ \) )+);", text).group(1)
    design["die"] = [(int(x) / units, int(y) / units) for x, y in re.findall(r"\( ([-\d]+) ([-\d]+) \)", die)]
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in section.split(";"):
        found = re.search(r"- (\S+) (\S+).*\+ (PLACED|FIXED|FIRM|COVER) \( ([-\d]+) ([-\d]+) \) (\w+)", entry, re.S)
        if found:
            name, master, _, x, y, orient = found.groups()
            design["components"][name] = (master, int(x) / units, int(y) / units, ORIENTS[orient])
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S).group(1)
    for entry in section.split(";\n"):
        found = re.search(r"- (\S+) \+ NET.*?\+ USE (\w+).*?LAYER (\w+).*?\+ (?:PLACED|FIXED) \( ([-\d]+) ([-\d]+) \)",
                          entry, re.S)
        if found and found.group(2) == "SIGNAL":
            name, _, layer, x, y = found.groups()
            design["pins"][name.replace("\\", "")] = (layer, int(x) / units, int(y) / units)
    return design


def read_settings(level):
    settings = {}
    for line in open(f"flow/{level}/settings.tcl"):
        found = re.match(r"set (\w+) ([^\[\n]+)$", line.strip())
        if found:
            settings[found.group(1)] = found.group(2).strip().strip("{}")
    return settings


class Checker:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, ok, what):
        print(("PASS " if ok else "FAIL ") + what)
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def utilization(design, sizes, core):
    area = sum(sizes[master][0] * sizes[master][1] for master, *_ in design["components"].values()
               if not master.startswith(("FILL", "DECAP")))
    return 100.0 * area / core


def polygon_area(points):
    return abs(sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))) / 2


def check_layers(checker, level, settings, design):
    top = TOP_LAYER[level]
    checker.check(settings.get("top_routing_layer") == top, f"top routing layer {settings.get('top_routing_layer')} is {top}")
    upper = settings.get("signal_layers", "").split("-")[-1]
    checker.check(upper == top, f"signal layers {settings.get('signal_layers')} end on {top}")
    high = [name for name, (layer, *_) in design["pins"].items() if int(layer[1:]) > int(top[1:])]
    checker.check(not high, f"no pin above {top} ({len(high)} found)")


def check_scan(checker, level, chain_file):
    chains = [line.split() for line in open(chain_file)]
    checker.check(len(chains) == CHAINS[level], f"{len(chains)} scan chains, {CHAINS[level]} wanted")
    by_clock = {}
    for words in chains:
        by_clock.setdefault(words[3], []).append(int(words[5]))
    for clock, lengths in by_clock.items():
        checker.check(max(lengths) - min(lengths) <= 1, f"chains of {clock} balanced ({min(lengths)} to {max(lengths)})")
    sync_ends = [words[1] for words in chains if re.search(r"\.meta(\\?\[\d+\\?\])?(\$|$)", words[9])]
    checker.check(not sync_ends, f"no chain ends on a synchronizer's first stage ({sync_ends})")


def check_partition(checker, design, sizes, settings):
    xs = [x for x, _ in design["die"]]
    ys = [y for _, y in design["die"]]
    width, height = max(xs) - min(xs), max(ys) - min(ys)
    checker.check(ASPECT[0] <= width / height <= ASPECT[1], f"aspect {width / height:.2f} within {ASPECT}")
    core = (width - 2 * 1.08) * (height - 2 * 1.08)
    percent = utilization(design, sizes, core)
    checker.check(UTILIZATION_PCT[0] <= percent <= UTILIZATION_PCT[1],
                  f"utilization {percent:.1f}% within {UTILIZATION_PCT}")

    srams = sorted((x, y, orient, master) for master, x, y, orient in design["components"].values()
                   if master.startswith("fakeram"))
    checker.check(len(srams) == 10, f"{len(srams)} SRAMs, 10 wanted")
    row_y = min(y for _, y, _, _ in srams)
    north = max(y + sizes[master][1] for _, y, _, master in srams)
    # The row sits on a 2.16 um grid inside the core, so up to 1.08 + 2.16 um may stay free above it.
    checker.check(height - north < 3.5, f"SRAM row against the north edge ({height - north:.2f} um left)")
    columns = sorted({(round(x, 3), orient) for x, _, orient, _ in srams})
    checker.check(len(columns) == 8, f"{len(columns)} SRAM columns, 8 wanted")
    orients = [orient for _, orient in columns]
    checker.check(orients == ["R0", "MY"] * 4, f"pairs back to back R0 and MY ({' '.join(orients)})")
    edges = [(x, x + 16.72) for x, _ in columns]
    gaps = [round(edges[i + 1][0] - edges[i][1], 3) for i in range(len(edges) - 1)]
    checker.check(gaps == [0, SRAM_INNER_CHANNEL_UM] * 3 + [0], f"channels between pairs {gaps[1::2]} um")
    checker.check(edges[0][0] - 1.08 >= SRAM_OUTER_CHANNEL_UM - 0.06, f"outer channel west {edges[0][0] - 1.08:.2f} um")

    halo_x, halo_y = (float(value) for value in settings["macro_halo"].split())
    keepout = (edges[0][0] - halo_x, row_y - halo_y, edges[-1][1] + halo_x, height)
    inside = [name for name, (master, x, y, _) in design["components"].items()
              if not master.startswith(("fakeram", "TAPCELL")) and keepout[0] < x + 0.01 < keepout[2]
              and keepout[1] < y + 0.01 < keepout[3]]
    checker.check(not inside, f"no cell in the SRAM row or its channels ({len(inside)} found)")

    off_side = [name for name, (_, x, y) in design["pins"].items()
                if abs(y) > 0.5 or x < width - PIN_SPAN_UM]
    checker.check(not off_side, f"every pin on the south edge in its east {PIN_SPAN_UM:.0f} um ({len(off_side)} off)")


def check_top(checker, design, sizes, settings):
    die = design["die"]
    checker.check(len(die) == 6, f"L-shaped die with {len(die)} corners")
    width = max(x for x, _ in die)
    height = max(y for _, y in die)
    notch_x = min(x for x, y in die if 0 < x < width)
    notch_y = min(y for x, y in die if 0 < y < height)
    percent = utilization(design, sizes, polygon_area(die))
    print(f"NOTE die {width:.1f} x {height:.1f} um, notch at x >= {notch_x:.1f}, y >= {notch_y:.1f}, "
          f"utilization {percent:.1f}%")

    partitions = sorted((y, x, orient, name) for name, (master, x, y, orient) in design["components"].items()
                        if master == "fpd_part")
    checker.check(len(partitions) == 4, f"{len(partitions)} partitions, 4 wanted")
    orients = [orient for _, _, orient, _ in partitions]
    checker.check(orients == ["MX", "R0", "MX", "R0"], f"partition orientations {' '.join(orients)}")
    part_height = sizes["fpd_part"][1]
    part_width = sizes["fpd_part"][0]
    channels = [round(partitions[i + 1][0] - partitions[i][0] - part_height, 3) for i in range(3)]
    checker.check(all(0 < gap <= PARTITION_CHANNEL_UM for gap in channels), f"channels {channels} um, 12 at most")
    checker.check(all(x + part_width <= notch_x for _, x, _, _ in partitions), "partitions in the west leg")

    srams = [orient for master, x, y, orient in design["components"].values() if master == "fakeram_256x64"]
    checker.check(srams == ["R0"] * 4, f"profile SRAMs R0 ({srams})")
    inside = [name for name, (master, x, y, _) in design["components"].items()
              if master.startswith("fakeram") and (x < notch_x or y >= notch_y)]
    checker.check(not inside, "profile SRAMs in the SE block")

    bad = []
    for name, (_, x, y) in design["pins"].items():
        if re.match(r"fh_t(data|user|last)", name):
            ok = abs(y - notch_y) < 0.5 and notch_x <= x <= notch_x + FRONTHAUL_SPAN_UM
        elif name.startswith("fh_"):
            ok = abs(x - notch_x) < 0.5 and notch_y <= y <= notch_y + FRONTHAUL_SPAN_UM
        else:
            ok = abs(y) < 0.5 and x >= notch_x
        if not ok:
            bad.append(name)
    checker.check(not bad, f"pins on their edges ({len(bad)} off, such as {bad[:3]})")


def main():
    parser = argparse.ArgumentParser(description="Floorplan and scan targets of a placed level.")
    parser.add_argument("level", choices=["fpd_part", "fpd_top"])
    parser.add_argument("--def", dest="def_path", help="placed DEF (default: build/LEVEL/place/LEVEL.def)")
    parser.add_argument("--chains", help="scan chain list (default: beside the DEF)")
    args = parser.parse_args()
    def_path = args.def_path or f"build/{args.level}/place/{args.level}.def"
    chain_file = args.chains or os.path.join(os.path.dirname(def_path), "scan_chains.txt")

    checker = Checker()
    try:
        design = read_def(def_path)
        sizes = read_sizes()
        settings = read_settings(args.level)
        check_layers(checker, args.level, settings, design)
        check_scan(checker, args.level, chain_file)
        if args.level == "fpd_part":
            check_partition(checker, design, sizes, settings)
        else:
            check_top(checker, design, sizes, settings)
    except (OSError, AttributeError, KeyError, ValueError, IndexError) as error:
        checker.check(False, f"could not read the design or its settings: {error!r}")
    print(f"{checker.passed} passed, {checker.failed} failed")
    return 1 if checker.failed else 0


if __name__ == "__main__":
    sys.exit(main())
