#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_pending(path):
    rows = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        rows.append(line.split()[0])
    return rows


def listed(rows, level, check):
    for key in rows:
        parts = key.split(":")
        if len(parts) < 2:
            continue
        name_ok = parts[0] in (level, "*") or re.fullmatch(parts[0].replace("*", ".*"), level)
        if name_ok and parts[1] == check:
            return True
    return False


def read_figures(path):
    figures = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) != 2:
            raise ValueError(f"{path}: unparsed line '{line}'")
        figures[words[0]] = float(words[1])
    return figures


def check_level(build, level, stage, rows):
    failures = []
    stage_dir = Path(build) / level / stage
    timing = stage_dir / "timing.txt"
    log = stage_dir / f"{stage}.log"
    for path in (timing, log):
        if not path.is_file():
            return [f"{level}: {path} is missing"]

    # SLACK
    figures = read_figures(timing)
    drc_file = stage_dir / "drc.txt"
    if stage in ("route", "eco", "final"):
        if not drc_file.is_file():
            return [f"{level}: {drc_file} is missing"]
        figures.update(read_figures(drc_file))
    if "wns_ps" not in figures:
        return [f"{level}: {timing} has no wns_ps"]
    wns = figures["wns_ps"]
    if wns < 0 and not listed(rows, level, "slack"):
        failures.append(f"{level}: setup WNS {wns:.1f} ps at {stage}, and signoff/pending lists no {level}:slack")
    hold = figures.get("whs_ps")
    if hold is not None and hold < 0 and not listed(rows, level, "slack"):
        failures.append(f"{level}: hold WNS {hold:.1f} ps at {stage}, and signoff/pending lists no {level}:slack")
    drc = figures.get("drc_violations")
    if drc is not None and drc > 0 and not listed(rows, level, "routing"):
        failures.append(f"{level}: {drc:.0f} router violations at {stage}, and signoff/pending lists no {level}:routing")

    # FLOW ERRORS
    text = log.read_text()
    for pattern, what in ((r"\[ERROR", "an error"), (r"DPL-\d+\].*(overlap|illegal|not legal)", "illegal placement"),
                          (r"unconnected supply|not connected to (VDD|VSS)", "an unconnected supply")):
        match = re.search(pattern, text, re.IGNORECASE)
        if match:
            failures.append(f"{level}: {log} shows {what}: {text[match.start():match.start() + 120].splitlines()[0]}")
    extra = "".join(f", {key} {figures[key]:g}" for key in ("whs_ps", "drc_violations") if key in figures)
    print(f"{level} {stage}: WNS {wns:.1f} ps, TNS {figures.get('tns_ps', float('nan')):.1f} ps{extra}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="place")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("levels", nargs="+", help="LEVEL or LEVEL:STAGE")
    args = parser.parse_args()

    rows = read_pending(args.pending)
    failures = []
    for word in args.levels:
        level, _, stage = word.partition(":")
        try:
            failures += check_level(args.build, level, stage or args.stage, rows)
        except (OSError, ValueError) as error:
            failures.append(f"{level}: {error}")
    for failure in failures:
        print("FAIL", failure)
    print("flow results:", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
