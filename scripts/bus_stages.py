#!/usr/bin/env python3
import argparse
import csv
import glob
import gzip
import os
import re
import sys
from collections import defaultdict

PLATFORM_DIR = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms/asap7"))
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]
STATION = re.compile(r"^u_\w*_station\w*\.")

# BUS FAMILIES
# Source and destination registers by instance name, from the RTL of the top, the stations and fpd_part.
# Cycles count clock edges from the source register to the destination register, so a bus with one
# station takes 2. Families are matched to the rows of the plan by the prefix of the bus name.
FAMILIES = {
    "tone": {"source": r"^u_tone_router\.tone_(valid|data|tag)\b",
             "destination": r"^tone_(valid|data|tag)_port\b", "limit": None},
    "occ": {"source": r"^u_occ_ctrl\.(occ_cmd|occ_param|part_rst_n)\b",
            "destination": r"^(occ_cmd_port|occ_param_port|reset_port_n)\b", "limit": 3},
    "ret": {"source": r"^(ret_valid|ret_data)\b", "destination": r"^u_combiner\.", "limit": 4},
    "sts": {"source": r"^(sts_busy|sts_error)\b", "destination": r"^(u_occ_ctrl|u_combiner)\.", "limit": 4},
    "scan_in": {"limit": None},
    "scan_out": {"limit": None},
    "test": {"limit": None},
}

# Bits that end at no register by design: the combiner reads the return valid of u_part0 only. Any other bit
# that ends open fails.
EXPECTED_OPEN = {"ret_valid": PARTITIONS[1:]}


class CheckError(Exception):
    pass


# CELL LIBRARY
class Library:
    def __init__(self):
        self.cells = {}

    def read_liberty(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        pattern = re.compile(r"^\s*(cell|pin|bus|ff|latch|statetable|memory|direction|"
                             r"clock_gating_integrated_cell)\s*[(:]\s*\"?([^\"();]*)", re.M)
        cell = None
        pin = None
        for found in pattern.finditer(text):
            key, value = found.group(1), found.group(2).strip()
            if key == "cell":
                cell = self.cells.setdefault(value, {"pins": {}, "buses": {}, "sequential": False})
                pin = None
            elif cell is None:
                continue
            elif key in ("pin", "bus"):
                pin = value
            elif key == "direction" and pin is not None:
                cell["pins"][pin] = value
            elif key in ("ff", "latch", "statetable", "memory", "clock_gating_integrated_cell"):
                cell["sequential"] = True

    def read_lef(self, path):
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = {"pins": {}, "buses": {}, "sequential": False, "block": False}
                self.cells[words[1]] = macro
            elif macro is None:
                continue
            elif words[:2] == ["CLASS", "BLOCK"]:
                macro["block"] = True
                macro["sequential"] = True
            elif words[:1] == ["PIN"]:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and pin:
                direction = words[1].lower()
                found = re.match(r"(\w+)\[(\d+)\]$", pin)
                if found:
                    low, high, _ = macro["buses"].get(found.group(1), (None, None, direction))
                    index = int(found.group(2))
                    low = index if low is None else min(low, index)
                    high = index if high is None else max(high, index)
                    macro["buses"][found.group(1)] = (low, high, direction)
                macro["pins"][pin] = direction

    def add_module(self, netlist):
        cell = {"pins": {}, "buses": {}, "sequential": False, "block": True}
        for name, (direction, high, low) in netlist.port_ranges.items():
            if high is None:
                cell["pins"][name] = direction
            else:
                cell["buses"][name] = (min(high, low), max(high, low), direction)
                for index in range(min(high, low), max(high, low) + 1):
                    cell["pins"][f"{name}[{index}]"] = direction
        self.cells[netlist.name] = cell


# NETLIST PARSER
# A flat gate netlist as the layout tool writes it: one module, port and wire declarations, assigns and
# cell instances with named connections. Any other statement stops the check.
TOKEN = re.compile(r"(\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))|(\\\S+)|([A-Za-z_][A-Za-z0-9_$]*)|"
                   r"(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\]{}.,;:=#])|(.)", re.S)
IDENTIFIER = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class Netlist:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.ports = {}
        self.port_ranges = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []
        self.text = open(path).read()
        self.parse()

    def fail(self, position, message):
        line = self.text.count("\n", 0, position) + 1
        raise CheckError(f"{self.path} line {line}: {message}")

    def statements(self):
        statement = []
        start = 0
        for found in TOKEN.finditer(self.text):
            kind = found.lastindex
            if kind == 1:
                continue
            if kind == 6:
                self.fail(found.start(), f"unexpected character {found.group()!r}")
            token = found.group()
            if not statement:
                start = found.start()
            if kind == 2:
                token = token[1:]
                kind = 3 if IDENTIFIER.match(token) else 2
            if token == ";" and kind == 5:
                yield start, found.end(), statement
                statement = []
            elif token == "endmodule" and kind == 3 and not statement:
                yield start, found.end(), [(3, token)]
            else:
                statement.append((kind, token))
        if statement:
            self.fail(start, "statement without an end")

    def parse(self):
        modules = 0
        for start, end, tokens in self.statements():
            head = tokens[0][1]
            if head == "module":
                modules += 1
                if modules > 1:
                    self.fail(start, "more than one module")
                self.name = tokens[1][1]
            elif head in ("input", "output", "inout", "wire"):
                self.declare(start, head, tokens[1:])
            elif head == "assign":
                self.assign(start, tokens[1:])
            elif head == "endmodule":
                continue
            elif tokens[0][0] in (2, 3) and len(tokens) > 3 and tokens[2][1] == "(":
                self.instance(start, end, tokens)
            else:
                self.fail(start, f"cannot parse a statement beginning {' '.join(t for _, t in tokens[:4])!r}")
        if self.name is None:
            raise CheckError(f"{self.path}: no module")

    def declare(self, start, kind, tokens):
        high = low = None
        if tokens and tokens[0][1] == "[":
            if len(tokens) < 5 or tokens[2][1] != ":" or tokens[4][1] != "]":
                self.fail(start, "bad range")
            high, low = int(tokens[1][1]), int(tokens[3][1])
            tokens = tokens[5:]
        names = [token for kind_, token in tokens if kind_ in (2, 3)]
        if [token for _, token in tokens if token != ","] != names or not names:
            self.fail(start, f"bad {kind} declaration")
        for name in names:
            self.ranges[name] = (high, low)
            if kind != "wire":
                self.ports[name] = kind
                self.port_ranges[name] = (kind, high, low)

    def bits(self, start, tokens):
        # Bits of an expression, most significant first
        position = 0

        def primary():
            nonlocal position
            kind, token = tokens[position]
            position += 1
            if kind == 4:
                found = re.match(r"(\d+)'[sS]?([bBoOdDhH])(.+)$", token)
                width = int(found.group(1)) if found else 32
                return [f"'const{index}" for index in range(width)]
            if kind not in (2, 3):
                self.fail(start, f"unexpected {token!r} in an expression")
            if position < len(tokens) and tokens[position][1] == "[":
                first = int(tokens[position + 1][1])
                if tokens[position + 2][1] == "]":
                    position += 3
                    return [f"{token}[{first}]"]
                if tokens[position + 2][1] != ":" or tokens[position + 4][1] != "]":
                    self.fail(start, "bad part select")
                second = int(tokens[position + 3][1])
                position += 5
                step = -1 if first >= second else 1
                return [f"{token}[{index}]" for index in range(first, second + step, step)]
            high, low = self.ranges.get(token, (None, None))
            if high is None:
                return [token]
            step = -1 if high >= low else 1
            return [f"{token}[{index}]" for index in range(high, low + step, step)]

        def expression():
            nonlocal position
            if tokens[position][1] != "{":
                return primary()
            position += 1
            parts = []
            while True:
                parts += expression()
                separator = tokens[position][1]
                position += 1
                if separator == "}":
                    return parts
                if separator != ",":
                    self.fail(start, f"unexpected {separator!r} in a concatenation")

        try:
            result = expression()
        except (IndexError, ValueError):
            self.fail(start, "bad expression")
        if position != len(tokens):
            self.fail(start, "trailing tokens in an expression")
        return result

    def assign(self, start, tokens):
        split = [index for index, (_, token) in enumerate(tokens) if token == "="]
        if len(split) != 1:
            self.fail(start, "bad assign")
        left = self.bits(start, tokens[:split[0]])
        right = self.bits(start, tokens[split[0] + 1:])
        if len(left) != len(right):
            self.fail(start, "assign of unequal widths")
        self.assigns.append((left, right))

    def instance(self, start, end, tokens):
        cell, name = tokens[0][1], tokens[1][1]
        if tokens[-1][1] != ")":
            self.fail(start, f"bad instance {name}")
        body = tokens[3:-1]
        connections = {}
        position = 0
        while position < len(body):
            if body[position][1] != "." or body[position + 2][1] != "(":
                self.fail(start, f"instance {name} has a connection that is not by name")
            pin = body[position + 1][1]
            depth = 0
            close = position + 2
            while True:
                token = body[close][1]
                depth += token == "("
                depth -= token == ")"
                if depth == 0:
                    break
                close += 1
            inner = body[position + 3:close]
            connections[pin] = self.bits(start, inner) if inner else []
            position = close + 1
            if position < len(body):
                if body[position][1] != ",":
                    self.fail(start, f"instance {name} has no comma between connections")
                position += 1
        self.instances.append((name, cell, connections, start, end))


# CONNECTIVITY
class Design:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.parent = {}
        for left, right in netlist.assigns:
            for a, b in zip(left, right):
                self.union(a, b)
        self.names = []
        self.cells = []
        self.kinds = []
        self.inputs = []
        self.outputs = []
        self.data_input = []
        self.pin_net = []
        self.loads = defaultdict(list)
        self.driver = {}
        self.physical = 0
        self.by_name = {}
        for name, cell, connections, _, _ in netlist.instances:
            model = library.cells.get(cell)
            if model is None:
                if any(connections.values()):
                    raise CheckError(f"{netlist.path}: cell {cell} of {name} is in no library")
                self.physical += 1
                continue
            index = len(self.names)
            self.names.append(name)
            self.cells.append(cell)
            self.by_name[name] = index
            if model.get("block"):
                kind = "block"
            elif model["sequential"]:
                kind = "register"
            else:
                kind = "logic"
            self.kinds.append(kind)
            inputs, outputs, pins = [], [], {}
            for pin, nets in connections.items():
                if pin in model["buses"]:
                    low, high, direction = model["buses"][pin]
                    pin_bits = [f"{pin}[{bit}]" for bit in range(high, low - 1, -1)]
                    if len(nets) != len(pin_bits):
                        raise CheckError(f"{netlist.path}: {name}.{pin} has {len(nets)} of {len(pin_bits)} bits")
                elif pin in model["pins"]:
                    direction = model["pins"][pin]
                    pin_bits = [pin]
                    if len(nets) > 1:
                        raise CheckError(f"{netlist.path}: {name}.{pin} takes one bit")
                else:
                    raise CheckError(f"{netlist.path}: {cell} has no pin {pin} ({name})")
                for pin_bit, net in zip(pin_bits, nets):
                    if net.startswith("'const"):
                        continue
                    net = self.find(net)
                    pins[pin_bit] = net
                    if direction == "output":
                        outputs.append(net)
                        self.driver.setdefault(net, []).append((index, pin_bit))
                    else:
                        inputs.append(net)
                        self.loads[net].append((index, pin_bit))
            self.inputs.append(inputs)
            self.outputs.append(outputs)
            self.pin_net.append(pins)
            self.data_input.append(pins.get("D"))
            if kind == "register" and "D" not in model["pins"] and model["pins"]:
                if not re.match(r"ICG", cell):
                    raise CheckError(f"{netlist.path}: register cell {cell} has no D pin")
        self.port_net = {}
        for name, (direction, high, low) in netlist.port_ranges.items():
            if high is None:
                bits = [name]
            else:
                step = -1 if high >= low else 1
                bits = [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            for bit in bits:
                net = self.find(bit)
                self.port_net[bit] = net
                if direction == "input":
                    self.driver.setdefault(net, []).append((-1, bit))
                else:
                    self.loads[net].append((-1, bit))

    def instance_net(self, name, pin):
        index = self.by_name.get(name)
        if index is None:
            raise CheckError(f"{self.netlist.path}: no instance {name}")
        return self.pin_net[index].get(pin)

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, a, b):
        if a.startswith("'const") or b.startswith("'const"):
            return
        a, b = self.find(a), self.find(b)
        if a != b:
            self.parent[a] = b

    def forward(self, nets):
        # Registers, blocks and ports that the nets reach through logic cells
        seen = set(nets)
        stack = list(nets)
        ends = []
        while stack:
            net = stack.pop()
            for index, pin in self.loads.get(net, ()):
                if index >= 0 and self.kinds[index] == "logic":
                    for output in self.outputs[index]:
                        if output not in seen:
                            seen.add(output)
                            stack.append(output)
                else:
                    ends.append((index, pin))
        return ends

    def backward(self, net):
        # Registers, blocks and ports that drive the net through logic cells
        seen = {net}
        stack = [net]
        ends = []
        while stack:
            net = stack.pop()
            drivers = self.driver.get(net)
            if not drivers:
                ends.append((None, net))
                continue
            for index, pin in drivers:
                if index >= 0 and self.kinds[index] == "logic":
                    for source in self.inputs[index]:
                        if source not in seen:
                            seen.add(source)
                            stack.append(source)
                else:
                    ends.append((index, pin))
        return ends


# PLAN
def expand(text):
    bits = []
    for word in text.split():
        found = re.match(r"(\w+)\[(\d+):(\d+)\]$", word)
        if found:
            high, low = int(found.group(2)), int(found.group(3))
            bits += [f"{found.group(1)}[{bit}]" for bit in range(high, low - 1, -1)]
        else:
            bits.append(word)
    return bits


def read_plan(path):
    rows = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            family = next((name for name in sorted(FAMILIES, key=len, reverse=True)
                           if re.match(rf"{name}\d+$", row["bus"])), None)
            if family is None:
                raise CheckError(f"{path}: bus {row['bus']} belongs to no family")
            partition = row["to"] if row["to"] in PARTITIONS else row["from"]
            if partition not in PARTITIONS:
                raise CheckError(f"{path}: bus {row['bus']} names no partition")
            stations = [] if row["stations"] == "none" else row["stations"].split()
            entry = {"bus": row["bus"], "family": family, "partition": partition, "bits": expand(row["bits"]),
                     "stations": stations, "cycles": int(row["cycles"]), "paths": defaultdict(list), "ports": []}
            for side in ("from", "to"):
                found = re.match(r"ports? (.+)$", row[side])
                if found:
                    entry["ports"] = expand(found.group(1))
                    entry["port_side"] = side
            if family in ("scan_in", "scan_out", "test") and len(entry["ports"]) != len(entry["bits"]):
                raise CheckError(f"{path}: bus {row['bus']} has {len(entry['ports'])} ports for "
                                 f"{len(entry['bits'])} bits")
            rows.append(entry)
    return rows


# TRACING
class Tracer:
    def __init__(self, top, part, rows):
        self.top = top
        self.part = part
        self.rows = {(row["partition"], bit): row for row in rows if row["family"] in ("tone", "occ", "ret", "sts")
                     for bit in row["bits"]}
        self.part_inputs = {}
        self.notes = defaultdict(set)

    def row_for(self, partition, pin):
        return self.rows.get((partition, pin))

    def inside(self, pin):
        # Registers that a partition input pin reaches inside fpd_part
        if pin not in self.part_inputs:
            net = self.part.port_net.get(pin)
            if net is None:
                raise CheckError(f"fpd_part has no port {pin}")
            self.part_inputs[pin] = self.part.forward([net])
        return self.part_inputs[pin]

    def record(self, family, partition, pin, source, chain, end):
        row = self.row_for(partition, pin)
        if row is None or row["family"] != family:
            self.notes["unplanned"].add(f"{source} reaches {partition}/{pin}")
            return
        row["paths"][pin].append((source, tuple(chain), end))

    def walk_down(self, family, nets, source, chain, depth=0):
        if depth > 8:
            raise CheckError(f"{source}: more than 8 stations in a row")
        for index, pin in self.top.forward(nets):
            if index < 0:
                self.notes["side"].add(f"{source} reaches the port {pin}")
                continue
            name, kind = self.top.names[index], self.top.kinds[index]
            if kind == "block" and self.top.cells[index] == self.part.netlist.name:
                inside = self.inside(pin)
                ends = [end_index for end_index, end_pin in inside
                        if end_index >= 0 and self.part.kinds[end_index] == "register" and end_pin == "D"]
                for end_index, end_pin in inside:
                    if end_index < 0:
                        self.notes["side"].add(f"{name}/{pin} runs through to {name}/{end_pin}")
                if not ends:
                    self.record(family, name, pin, source, chain, None)
                for end_index in ends:
                    register = self.part.names[end_index]
                    if not re.match(FAMILIES[family]["destination"], register):
                        self.notes["side"].add(f"{source} reaches {name}/{register}")
                        continue
                    self.record(family, name, pin, source, chain, f"{name}/{register}")
            elif kind == "register" and pin == "D":
                if STATION.match(name):
                    self.walk_down(family, self.top.outputs[index], source, chain + [name], depth + 1)
                elif chain:
                    self.notes["side"].add(f"{chain[-1]} reaches {name}")

    def trace_down(self, family):
        pattern = re.compile(FAMILIES[family]["source"])
        sources = [index for index, name in enumerate(self.top.names)
                   if self.top.kinds[index] == "register" and pattern.match(name)]
        if not sources:
            raise CheckError(f"no source register of the {family} buses in {self.top.netlist.path}")
        for index in sources:
            self.walk_down(family, self.top.outputs[index], self.top.names[index], [])

    def walk_up(self, family, partition, pin, source):
        net = self.top.instance_net(partition, pin)
        if net is None:
            self.record(family, partition, pin, source, [], None)
            return
        pending = [(net, [])]
        while pending:
            net, chain = pending.pop()
            ends = self.top.forward([net])
            if not ends:
                self.record(family, partition, pin, source, chain, None)
            for index, end_pin in ends:
                if index < 0:
                    self.notes["side"].add(f"{partition}/{pin} reaches the port {end_pin}")
                    continue
                name, kind = self.top.names[index], self.top.kinds[index]
                if kind != "register" or end_pin != "D":
                    if kind == "block":
                        self.notes["side"].add(f"{partition}/{pin} reaches {name}/{end_pin}")
                    continue
                if STATION.match(name):
                    if len(chain) >= 8:
                        raise CheckError(f"{partition}/{pin}: more than 8 stations in a row")
                    for output in self.top.outputs[index]:
                        pending.append((output, chain + [name]))
                elif re.match(FAMILIES[family]["destination"], name):
                    self.record(family, partition, pin, source, chain, name)
                else:
                    self.notes["side"].add(f"{partition}/{pin} reaches {name}")

    def trace_up(self, family):
        pattern = re.compile(FAMILIES[family]["source"])
        found = False
        pins = sorted({pin for (_, pin), row in self.rows.items() if row["family"] == family})
        for pin in pins:
            if self.part.netlist.ports.get(pin.split("[")[0]) != "output":
                raise CheckError(f"fpd_part has no output {pin}")
            sources = [self.part.names[index] for index, _ in self.part.backward(self.part.port_net[pin])
                       if index is not None and index >= 0 and self.part.kinds[index] == "register"]
            sources = [name for name in sources if pattern.match(name)]
            if not sources:
                continue
            found = True
            for partition in PARTITIONS:
                self.walk_up(family, partition, pin, f"{partition}/{sources[0]}")
        if not found:
            raise CheckError(f"no source register of the {family} buses in {self.part.netlist.path}")

    def trace_pass(self, row):
        # Scan and test wires between a top port and a partition pin, with every register between them
        partition = row["partition"]
        for bit, port in zip(row["bits"], row["ports"]):
            if row["port_side"] == "from":
                start, wanted = self.top.instance_net(partition, bit), ("port", port)
            else:
                start, wanted = self.top.port_net.get(port), ("pin", partition, bit)
            if start is None:
                row["paths"][bit].append((port, (), None))
                continue
            chain = []
            net = start
            while True:
                ends = self.top.backward(net)
                registers = [(index, pin) for index, pin in ends if index is not None and index >= 0
                             and self.top.kinds[index] == "register"]
                if len(registers) == 1 and len(ends) == 1 and len(chain) < 8:
                    index = registers[0][0]
                    chain.append(self.top.names[index])
                    net = self.top.data_input[index]
                    continue
                break
            reached = None
            for index, pin in ends:
                if index == -1 and wanted[0] == "port" and pin == wanted[1]:
                    reached = f"port {pin}"
                elif index is not None and index >= 0 and wanted[0] == "pin" and \
                        self.top.names[index] == wanted[1] and pin == wanted[2]:
                    reached = f"{wanted[1]}/{pin}"
            if reached is None or len(ends) != 1:
                self.notes["side"].add(f"{row['bus']} {bit}: reaches {len(ends)} drivers, not only {wanted}")
                reached = None
            row["paths"][bit].append((port, tuple(reversed(chain)), reached))


# RESULTS
def evaluate(rows):
    failures = []
    table = []
    for row in rows:
        counts = set()
        stations = set()
        sources = set()
        ends = set()
        open_bits = []
        missing = []
        for bit in row["bits"]:
            paths = row["paths"].get(bit, [])
            traced = [path for path in paths if path[2] is not None]
            if not paths:
                missing.append(bit)
            elif not traced:
                open_bits.append(bit)
            for source, chain, end in traced:
                counts.add(len(chain) + (0 if row["family"] in ("scan_in", "scan_out", "test") else 1))
                stations.update(name.split(".")[0] for name in chain)
                sources.add(re.sub(r"(\[\d+\])+|\$.*$", "", source.split("/")[-1]))
                ends.add(re.sub(r"(\[\d+\])+|\$.*$", "", end.split("/")[-1]))
        if row["family"] in ("scan_in", "scan_out", "test"):
            pins = f"{row['partition']} pins"
            sources, ends = ({"ports"}, {pins}) if row["port_side"] == "from" else ({pins}, {"ports"})
        traced_bits = len(row["bits"]) - len(open_bits) - len(missing)
        problems = []
        if missing:
            problems.append(f"untraced {compress(missing)}")
        unexpected = [bit for bit in open_bits if row["partition"] not in EXPECTED_OPEN.get(bit, ())]
        if unexpected:
            problems.append(f"open {compress(unexpected)}")
        if traced_bits == 0:
            problems.append("no bit traced")
        if len(counts) > 1:
            problems.append(f"bits differ ({sorted(counts)})")
        cycles = min(counts) if len(counts) == 1 else None
        if cycles is not None and cycles != row["cycles"]:
            problems.append(f"{cycles} cycles against {row['cycles']} planned")
        if traced_bits and sorted(stations) != sorted(row["stations"]):
            problems.append(f"stations {' '.join(sorted(stations)) or 'none'} against "
                            f"{' '.join(row['stations']) or 'none'} planned")
        row["found"] = cycles
        table.append((row["bus"], row["partition"], f"{traced_bits}/{len(row['bits'])}",
                      compress(open_bits) or "-", " ".join(sorted(stations)) or "none",
                      "?" if cycles is None else str(cycles), str(row["cycles"]),
                      "PASS" if not problems else "FAIL " + ", ".join(problems),
                      f"{' '.join(sorted(sources))} -> {' '.join(sorted(ends))}" if sources else "-"))
        if problems:
            failures.append(f"{row['bus']}: {', '.join(problems)}")

    groups = []
    for family, rule in FAMILIES.items():
        members = [row for row in rows if row["family"] == family]
        if not members:
            failures.append(f"{family}: no bus in the plan")
            continue
        found = [row["found"] for row in members]
        equal = len(set(found)) == 1 and None not in found
        within = equal and (rule["limit"] is None or found[0] <= rule["limit"])
        limit = "none" if rule["limit"] is None else str(rule["limit"])
        verdict = "PASS" if equal and within else "FAIL"
        groups.append((family, " ".join("?" if value is None else str(value) for value in found),
                       "yes" if equal else "no", limit, verdict))
        if verdict == "FAIL":
            failures.append(f"{family} group: cycles {found}, limit {limit}, equal {equal}")
    return table, groups, failures


def compress(bits):
    grouped = defaultdict(list)
    for bit in bits:
        found = re.match(r"(\w+)\[(\d+)\]$", bit)
        if found:
            grouped[found.group(1)].append(int(found.group(2)))
        else:
            grouped[bit] = []
    words = []
    for name, indices in grouped.items():
        if not indices:
            words.append(name)
            continue
        indices.sort()
        runs = []
        for index in indices:
            if runs and index == runs[-1][1] + 1:
                runs[-1][1] = index
            else:
                runs.append([index, index])
        words += [f"{name}[{high}:{low}]" if high != low else f"{name}[{low}]" for low, high in runs]
    return " ".join(words)


def print_table(header, lines):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *lines)]
    for line in [header] + lines:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(line, widths)).rstrip())


# BYPASS COPY
# Writes a copy of a netlist in which every register of one station is replaced by an inverter from D to
# QN (and a buffer to Q), so the station's stage drops out and the check can be seen to fail.
def verilog_name(net):
    return net if re.match(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?$", net) else f"\\{net} "


def write_bypass(netlist, library, station, out_path):
    pieces = []
    last = 0
    replaced = 0
    for name, cell, connections, start, end in netlist.instances:
        if not name.startswith(station + "."):
            continue
        model = library.cells.get(cell)
        if model is None or not model["sequential"]:
            continue
        data = connections.get("D")
        if not data:
            raise CheckError(f"{name} has no D connection")
        text = []
        for pin, gate in (("QN", "INVx1_ASAP7_75t_R"), ("Q", "BUFx2_ASAP7_75t_R")):
            nets = connections.get(pin)
            if nets:
                text.append(f"{gate} \\{name}_bypass_{pin} (.A({verilog_name(data[0])}), "
                            f".Y({verilog_name(nets[0])}))")
        pieces.append(netlist.text[last:start])
        pieces.append(";\n ".join(text) + ";")
        last = end
        replaced += 1
    if not replaced:
        raise CheckError(f"no register of {station} in {netlist.path}")
    pieces.append(netlist.text[last:])
    with open(out_path, "w") as handle:
        handle.write("".join(pieces))
    print(f"{out_path}: {replaced} registers of {station} bypassed")


def read_library(platform_dir):
    library = Library()
    libs = []
    for vt in ("RVT", "LVT", "SLVT"):
        for family in ("SEQ", "INVBUF", "SIMPLE", "AO", "OA"):
            libs += glob.glob(os.path.join(platform_dir, f"lib/NLDM/asap7sc7p5t_{family}_{vt}_SS_nldm_*.lib*"))
    if len(libs) != 15:
        raise CheckError(f"{len(libs)} of 15 cell libraries in {platform_dir}")
    for path in sorted(libs):
        library.read_liberty(path)
    macros = glob.glob(os.path.join(platform_dir, "lef/fakeram_*.lef"))
    if not macros:
        raise CheckError(f"no SRAM abstract in {platform_dir}")
    for path in macros:
        library.read_lef(path)
    return library


def main():
    parser = argparse.ArgumentParser(description="Register stages on the top-level buses against the bus plan.")
    parser.add_argument("--top", required=True, help="gate netlist of fpd_top")
    parser.add_argument("--part", required=True, help="gate netlist of fpd_part")
    parser.add_argument("--plan", default="doc/bus_plan.csv")
    parser.add_argument("--platform", default=PLATFORM_DIR)
    parser.add_argument("--bypass", metavar="STATION", help="write a copy of the top netlist without STATION")
    parser.add_argument("--bypass-out", metavar="FILE")
    args = parser.parse_args()

    try:
        for path in (args.top, args.part, args.plan):
            if not os.path.isfile(path):
                raise CheckError(f"{path} is missing")
        library = read_library(args.platform)
        if args.bypass:
            if not args.bypass_out:
                raise CheckError("--bypass needs --bypass-out")
            write_bypass(Netlist(args.top), library, args.bypass, args.bypass_out)
            return 0

        rows = read_plan(args.plan)
        part_netlist = Netlist(args.part)
        part = Design(part_netlist, library)
        library.add_module(part_netlist)
        top_netlist = Netlist(args.top)
        top = Design(top_netlist, library)
        placed = [name for name in PARTITIONS if name in top.by_name]
        if placed != PARTITIONS:
            raise CheckError(f"{args.top}: partitions {placed}, not {PARTITIONS}")

        tracer = Tracer(top, part, rows)
        tracer.trace_down("tone")
        tracer.trace_down("occ")
        tracer.trace_up("ret")
        tracer.trace_up("sts")
        for row in rows:
            if row["family"] in ("scan_in", "scan_out", "test"):
                tracer.trace_pass(row)
        table, groups, failures = evaluate(rows)
        failures += [f"unplanned path: {note}" for note in sorted(tracer.notes["unplanned"])]
    except CheckError as error:
        print(f"BUS STAGES FAIL: {error}")
        return 1

    print(f"top {args.top}, {len(top.names)} cells, partition {args.part}, {len(part.names)} cells")
    print()
    print_table(("bus", "partition", "bits", "open", "stations", "cycles", "plan", "result", "registers"), table)
    print()
    print_table(("family", "cycles", "equal", "limit", "result"), groups)
    for kind, title in (("side", "Side loads"), ("unplanned", "Unplanned paths")):
        notes = tracer.notes.get(kind)
        if not notes:
            continue
        print()
        print(f"{title} ({len(notes)}):")
        for note in sorted(notes)[:20]:
            print(f"  {note}")
        if len(notes) > 20:
            print(f"  and {len(notes) - 20} more")
    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("BUS STAGES " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
