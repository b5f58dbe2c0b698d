#!/usr/bin/env python3
import argparse
import glob
import hashlib
import os
import re
import subprocess
import sys

# What made each view, by its name within a level's folder
MADE_BY = [
    (r"(?P<level>\w+)\.gds", "final stage, flow/stream.py (KLayout) from the routed DEF with the kit's cell GDS, at the top also the partition's"),
    (r"(?P<level>\w+)\.lef", "final stage, write_abstract_lef in flow/final.tcl"),
    (r"(?P<level>\w+)\.v", "final stage, write_verilog in flow/final.tcl"),
    (r"(?P<level>\w+)\.spef", "final stage, OpenROAD's extraction (flow/rcx_extract.tcl, run by flow/final.tcl) with the platform's rcx_patterns.rules and cut resistance"),
    (r"(?P<level>\w+)_(?P<corner>ss|tt|ff)\.lib", "final stage, write_timing_model in flow/final_views.tcl"),
    (r"(?P<level>\w+)\.(?P<mode>\w+)\.(?P<corner>ss|tt|ff)\.sdc",
     "scripts/handoff_sdc.tcl from constraints/{level}.{mode}.sdc, reference pin resolved on the routed layout"),
]


def fail(message):
    print(f"HANDOFF MANIFEST FAIL: {message}")
    sys.exit(1)


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()


def checkout():
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True,
                                 text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return commit + (" with local changes" if changed else "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("handoff_dir")
    parser.add_argument("--origin", action="append", default=[], help="LEVEL=FOLDER of the level's final stage")
    parser.add_argument("--expect", nargs="*", default=[], help="files that must be there, relative to the folder")
    options = parser.parse_args()

    origins = {}
    for item in options.origin:
        level, _, folder = item.partition("=")
        stamps = sorted(os.path.basename(path) for path in glob.glob(os.path.join(folder, "done.*")))
        if len(stamps) != 1:
            fail(f"{folder} holds {len(stamps)} stage stamps, not one")
        origins[level] = f"{folder} ({stamps[0]})"

    missing = [name for name in options.expect if not os.path.isfile(os.path.join(options.handoff_dir, name))]
    if missing:
        fail(f"missing from {options.handoff_dir}: {', '.join(missing)}")

    rows = []
    for root, _, files in os.walk(options.handoff_dir):
        for name in sorted(files):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, options.handoff_dir)
            if relative == "manifest.tsv":
                continue
            made_by = None
            level = relative.split(os.sep)[0]
            for pattern, text in MADE_BY:
                found = re.fullmatch(pattern, name)
                if found and found.group("level") == level and level in origins:
                    made_by = text.format(**found.groupdict()) + f", from {origins[level]}"
                    break
            if made_by is None and relative.startswith("logs" + os.sep):
                made_by = "record of the hand-off checks"
            if made_by is None and name == "bus_plan.csv":
                made_by = "copy of doc/bus_plan.csv"
            if made_by is None:
                fail(f"{relative} is not a known hand-off file")
            rows.append((relative, os.path.getsize(path), digest(path), made_by))
    rows.sort()

    with open(os.path.join(options.handoff_dir, "manifest.tsv"), "w") as handle:
        handle.write(f"# written by scripts/handoff_manifest.py, checkout {checkout()}\n")
        handle.write("file\tbytes\tsha256\tmade_by\n")
        for row in rows:
            handle.write("\t".join(str(item) for item in row) + "\n")
    print(f"HANDOFF MANIFEST {len(rows)} files in {options.handoff_dir}/manifest.tsv")


if __name__ == "__main__":
    main()
