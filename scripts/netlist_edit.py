#!/usr/bin/env python3
import argparse
import re
import sys


def instance_span(text, name):
    escaped = "\\" + name + " " if re.search(r"[^A-Za-z0-9_]", name) else name + " "
    match = re.search(r"^\s*\w+\s+" + re.escape(escaped) + r"\s*\(", text, re.M)
    if not match:
        raise ValueError(f"no instance {name}")
    end = text.find(");", match.end())
    return match.start(), end + 2


def pin_net(block, pin):
    match = re.search(r"\." + re.escape(pin) + r"\(([^()]*)\)", block)
    if not match:
        raise ValueError(f"no pin {pin} in {block.split('(')[0].strip()}")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("out")
    parser.add_argument("--connect", nargs=3, action="append", default=[], metavar=("INSTANCE", "PIN", "TARGET"),
                        help="TARGET is a net, a constant such as 1'b1, or INSTANCE/PIN for the net on that pin")
    args = parser.parse_args()

    with open(args.netlist) as netlist:
        text = netlist.read()
    try:
        for instance, pin, target in args.connect:
            if "/" in target:
                other, other_pin = target.rsplit("/", 1)
                start, end = instance_span(text, other)
                target = pin_net(text[start:end], other_pin).group(1).strip()
            start, end = instance_span(text, instance)
            block = text[start:end]
            match = pin_net(block, pin)
            print(f"{instance}/{pin}: {match.group(1).strip()} -> {target}")
            block = block[: match.start(1)] + target + block[match.end(1):]
            text = text[:start] + block + text[end:]
    except ValueError as error:
        sys.exit(f"error: {error}")

    with open(args.out, "w") as out:
        out.write(text)


if __name__ == "__main__":
    main()
