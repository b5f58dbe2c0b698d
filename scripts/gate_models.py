#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

FLAVOURS = ("R", "L", "SL")
KIT_FILES = (
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
)
PHYSICAL_ONLY = re.compile(r"^(FILLER|FILLERxp5|TAPCELL|DECAPx[0-9]+)_ASAP7_75t_(R|L|SL)$")
CELL_NAME = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_(?:R|L|SL))\s+\\?[A-Za-z_]", re.M)
UDP_BLOCK = re.compile(r"`ifdef _udp_def_\w+\s*`else.*?endprimitive\s*`endif", re.S)
FLOP_OUTPUT = re.compile(r"^(\s*)buf \((QN?), (int_fwire_IQN?)\);", re.M)


def flavour_text(text, flavour, clock_to_q):
    # Sequential tables are defined once, with the RVT copy.
    if flavour != "R":
        text = UDP_BLOCK.sub("", text)
        text = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)

    # Flop outputs change a little after the clock edge, so that a flop behind more zero-delay clock buffers
    # than its neighbour still takes the neighbour's old value.
    modules = re.split(r"(?=^module )", text, flags=re.M)
    out = []
    for module in modules:
        if module.startswith("module ") and ("altos_dff" in module or "altos_latch" in module):
            module = FLOP_OUTPUT.sub(rf"\1buf #({clock_to_q}) (\2, \3);", module)
        out.append(module)
    return "".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="folder of the RVT Verilog models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock-to-q", default="0.02", help="flop output delay in ns")
    parser.add_argument("netlists", nargs="*", help="netlists whose cells must all have a model")
    args = parser.parse_args()

    kit = pathlib.Path(args.kit)
    sources = []
    for name in KIT_FILES:
        path = kit / name
        if not path.is_file():
            sys.exit(f"missing cell model file {path}")
        sources.append(path.read_text())

    # FLAVOURS
    parts = [f"// Models of the R, L and SL cells, made from the RVT models in {kit}\n"]
    for flavour in FLAVOURS:
        for text in sources:
            parts.append(flavour_text(text, flavour, args.clock_to_q))
            parts.append("\n`timescale 1ns/10ps\n")
    defined = set(re.findall(r"^module (\w+)", "".join(parts), re.M))

    # PHYSICAL CELLS
    used = set()
    for netlist in args.netlists:
        try:
            used.update(CELL_NAME.findall(pathlib.Path(netlist).read_text()))
        except OSError as error:
            sys.exit(f"cannot read the netlist: {error}")
    for name in sorted(used - defined):
        if PHYSICAL_ONLY.match(name):
            parts.append(f"module {name};\nendmodule\n")
            defined.add(name)

    missing = sorted(used - defined)
    if missing:
        sys.exit("no model for " + " ".join(missing))
    pathlib.Path(args.out).write_text("".join(parts))
    print(f"cell models: {len(defined)} modules, {len(used)} used by the netlists, clock to output {args.clock_to_q} ns")


if __name__ == "__main__":
    main()
