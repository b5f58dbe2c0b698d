#!/usr/bin/env python3
import argparse
import csv
import re
import sys
from pathlib import Path

PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
REGION_NAMES = {"se_block": "SE block", "strip": "strip", "channel_a": "channel A", "channel_b": "channel B",
                "channel_c": "channel C", "margin": "margin"}
REGION_NAMES.update({f"over_{name}": f"over ``{name}``" for name in PARTITIONS})
# Regions in the order an input bus meets them from the SE block to its partition, an output in reverse
ROUTE_ORDER = ["se_block", "strip", "channel_c"] + [f"over_{name}" for name in PARTITIONS] \
    + ["channel_a", "channel_b", "margin"]
REPEATER_REGIONS = ["channel_a", "channel_b", "channel_c", "strip", "se_block", "margin"]
# A region carrying less of a bus's wire than this is given apart, with its share
NAMED_SHARE = 0.05


class InputError(Exception):
    pass


def read_csv(path):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle))
    except OSError as error:
        raise InputError(f"{path} can't be read ({error.strerror})")
    if not rows:
        raise InputError(f"{path} holds no rows")
    return rows


def number(row, key, path):
    try:
        return float(row[key])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path}: bus {row.get('bus', '?')} has no number in column {key}")


def plan_layers(text):
    """Layers that a plan row allows, from entries such as 'M1-M7 / M2 M4 M6'."""
    layers = set()
    for word in text.replace("/", " ").split():
        found = re.fullmatch(r"M(\d+)(?:-M(\d+))?", word)
        if not found:
            raise InputError(f"the plan names an unknown layer {word!r}")
        low = int(found.group(1))
        high = int(found.group(2) or low)
        layers.update(f"M{level}" for level in range(low, high + 1))
    return layers


def plan_bits(text):
    count = 0
    for word in text.split():
        found = re.fullmatch(r"\w+\[(\d+):(\d+)\]", word)
        count += abs(int(found.group(1)) - int(found.group(2))) + 1 if found else 1
    return count


def list_table(title, widths, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def route_text(row, direction):
    total = sum(float(row[f"{region}_um"]) for region in ROUTE_ORDER)
    order = ROUTE_ORDER if direction == "in" else list(reversed(ROUTE_ORDER))
    named, minor = [], []
    for region in order:
        length = float(row[f"{region}_um"])
        if total and length / total >= NAMED_SHARE:
            named.append(REGION_NAMES[region])
        elif length > 0:
            minor.append(f"{REGION_NAMES[region]} {100 * length / total:.0f}%" if length / total >= 0.005
                         else f"{REGION_NAMES[region]} {length:.0f} um")
    return " / ".join(named) + (f" (also {', '.join(minor)})" if minor else "")


def main():
    parser = argparse.ArgumentParser(description="the as-routed bus table beside the bus plan")
    parser.add_argument("--routes", type=Path, default=Path("build/checks"),
                        help="folder with bus_routes.csv and bus_over_partitions.csv of scripts/bus_routes.tcl")
    parser.add_argument("--plan", type=Path, default=Path("doc/bus_plan.csv"))
    parser.add_argument("--commit", required=True, help="commit whose flow built the layout")
    parser.add_argument("--out", type=Path, default=Path("doc/bus_routes.rst"))
    arguments = parser.parse_args()
    try:
        lines, failures = build(arguments)
    except InputError as error:
        print(f"BUS ROUTES FAIL: {error}")
        return 1
    if failures:
        for failure in failures:
            print(f"BUS ROUTES FAIL: {failure}")
        return 1
    arguments.out.write_text("\n".join(lines))
    print(f"BUS ROUTES PASS: {arguments.out} written from the layout of {arguments.commit}")
    return 0


def build(arguments):
    if not re.fullmatch(r"[0-9a-f]{7,40}", arguments.commit):
        raise InputError(f"{arguments.commit!r} is no commit")
    plan_path = arguments.plan
    routes_path = arguments.routes / "bus_routes.csv"
    over_path = arguments.routes / "bus_over_partitions.csv"
    facts_path = arguments.routes / "bus_routes_facts.csv"
    plan = read_csv(plan_path)
    routes = {row["bus"]: row for row in read_csv(routes_path)}
    facts = {row["key"]: row["value"] for row in read_csv(facts_path)}
    try:
        with open(over_path, newline="") as handle:
            over = list(csv.DictReader(handle))
    except OSError as error:
        raise InputError(f"{over_path} can't be read ({error.strerror})")
    for key in ("layers", "loose_terminals", "unrouted_hops"):
        if key not in facts:
            raise InputError(f"{facts_path} has no {key}")
    for row in plan:
        for key in ("bus", "bits", "from", "to", "route", "layers", "stations", "repeaters", "feedthroughs"):
            if not row.get(key):
                raise InputError(f"{plan_path}: a row has no {key}")

    failures = []
    if int(facts["unrouted_hops"]):
        failures.append(f"{facts['unrouted_hops']} hops of the traced buses have no wire between their pins")
    layer_names = facts["layers"].split()
    for name in layer_names:
        if f"{name}_um" not in next(iter(routes.values())):
            raise InputError(f"{routes_path} has no column for layer {name}")
    used_layers = []
    checked = []
    for entry in plan:
        bus = entry["bus"]
        row = routes.get(bus)
        partition = entry["to"] if re.fullmatch(r"u_part\d+", entry["to"]) else entry["from"]
        if row is None:
            failures.append(f"bus {bus} of the plan ({partition}) is not in the layout")
            continue
        if row["partition"] != partition:
            failures.append(f"bus {bus} runs to {row['partition']} in the layout, to {partition} in the plan")
        if int(row["pins"]) < plan_bits(entry["bits"]):
            failures.append(f"bus {bus} has {row['pins']} of the plan's {plan_bits(entry['bits'])} bits in the layout")
        allowed = plan_layers(entry["layers"])
        for name in layer_names:
            if number(row, f"{name}_um", routes_path) > 0:
                if name not in allowed:
                    failures.append(f"bus {bus} has {row[name + '_um']} um of wire on {name}, outside the plan's "
                                    f"{entry['layers']}")
                if name not in used_layers:
                    used_layers.append(name)
        checked.append((entry, row))
    used_layers.sort(key=layer_names.index)

    # TABLES
    route_rows, layer_rows, repeater_rows = [], [], []
    for entry, row in checked:
        bus = f"``{entry['bus']}``"
        stations = row["stations"]
        planned_stations = entry["stations"]
        station_text = " ".join(f"``{name}``" for name in stations.split()) if stations != "none" else "none"
        if sorted(stations.split()) != sorted(planned_stations.split()):
            station_text += f" (plan: {planned_stations})"
        feedthroughs = "none" if row["feedthroughs"] == "0" else row["feedthroughs"]
        open_bits = "" if row["open"] == "-" else f", ``{row['open']}`` open"
        route_rows.append([bus, entry["route"], route_text(row, row["direction"]),
                           f"{row['route_mean_um']} / {row['route_max_um']}",
                           row["pin_side_max_um"] if stations != "none" else "-",
                           f"{row['traced']} of {row['pins']}{open_bits}", station_text, feedthroughs])
        wire = number(row, "wire_um", routes_path)
        shares = [f"{100 * float(row[name + '_um']) / wire:.0f}" if wire else "-" for name in used_layers]
        layer_rows.append([bus, entry["layers"], f"{wire:.0f}"] + shares)
        repeater_rows.append([bus, entry["repeaters"], row["repeaters_per_bit_mean"], row["repeaters_per_bit_max"],
                              row["repeaters"]] + [row[f"repeaters_{region}"] for region in REPEATER_REGIONS]
                             + [row["logic"]])

    lines = [f".. Generated by scripts/bus_routes.py from the routed top of commit {arguments.commit} "
             "(make bus-routes), do not edit.", ""]
    lines += list_table(f"Routes as routed, layout of {arguments.commit}", [10, 16, 26, 11, 8, 10, 12, 7],
                        ["Bus", "Route (plan)", "Route (as routed)", "Length mean / max (um)",
                         "Station to pin, max (um)", "Bits traced", "Stations", "Feedthroughs"], route_rows)
    lines += list_table(f"Layers as routed, share of each bus's wire in %, layout of {arguments.commit}",
                        [10, 22, 10] + [7] * len(used_layers),
                        ["Bus", "Layers (plan)", "Wire (um)"] + used_layers, layer_rows)
    lines += list_table(f"Repeaters as routed, layout of {arguments.commit}", [10, 8, 8, 7, 8, 8, 8, 8, 8, 8, 8, 7],
                        ["Bus", "Per wire (plan)", "Per wire, mean", "Per wire, max", "Cells",
                         "Channel A", "Channel B", "Channel C", "Strip", "SE block", "Margin", "Gates"],
                        repeater_rows)
    if over:
        over_rows = [[f"``{row['net']}``", " ".join(f"``{bus}``" for bus in row["buses"].split()) if row["buses"] != "-"
                      else "none", f"``{row['partition']}``", row["layer"], row["length_um"], f"``{row['driver']}``",
                      " ".join(f"``{load}``" for load in row["loads"].split())] for row in over]
        lines += list_table(f"Top signal wires over the partitions, layout of {arguments.commit}",
                            [12, 12, 10, 7, 9, 20, 30],
                            ["Net", "Buses", "Over", "Layer", "Length (um)", "Driver", "Loads"], over_rows)
    else:
        lines += [f"No top signal wire crosses a partition in the layout of {arguments.commit}.", ""]
    if int(facts["loose_terminals"]):
        lines += [f"{facts['loose_terminals']} pins of the traced nets have no wire inside their own shape, so "
                  "their wire was measured from the nearest point of the net.", ""]
    return lines, failures


if __name__ == "__main__":
    sys.exit(main())
