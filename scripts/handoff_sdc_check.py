#!/usr/bin/env python3
import argparse
import collections
import os
import re
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("sdc", help="hand-off SDC")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True, help="space-separated list")
    parser.add_argument("--lef", required=True, help="space-separated list")
    parser.add_argument("--expected", help="the sign-off constraints as read, from scripts/handoff_sdc.tcl")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()
    name = os.path.basename(options.sdc)
    problems = []

    # TEXT
    for path in [options.sdc, options.netlist] + options.liberty.split() + options.lef.split():
        if not os.path.isfile(path):
            problems.append(f"{path} is missing")
    if problems:
        finish(name, problems)
    with open(options.sdc) as handle:
        for number, line in enumerate(handle, 1):
            code = line.split("#", 1)[0]
            if re.match(r"\s*source\b", code):
                problems.append(f"line {number} sources a file: {line.strip()}")
            if re.search(r"at_mean_arrival|mean_clock_arrival|\{\*\}\$", code):
                problems.append(f"line {number} still needs the sign-off procedures: {line.strip()}")

    # SESSION
    written = os.path.splitext(options.log)[0] + ".read.sdc"
    environment = dict(os.environ, HANDOFF_LEVEL=options.level, HANDOFF_NETLIST=options.netlist,
                       HANDOFF_SDC=options.sdc, HANDOFF_READ=written, HANDOFF_LIBERTY=options.liberty,
                       HANDOFF_LEF=options.lef)
    if os.path.exists(written):
        os.remove(written)
    command = ["openroad", "-no_splash", "-exit", "-threads", "2", "scripts/handoff_sdc_check.tcl"]
    try:
        result = subprocess.run(command, env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=options.timeout)
        output = result.stdout
        if result.returncode != 0:
            problems.append(f"openroad ended with exit code {result.returncode}")
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout.decode() if isinstance(expired.stdout, bytes) else (expired.stdout or "")
        problems.append(f"openroad timed out after {options.timeout} s")
    with open(options.log, "w") as handle:
        handle.write(output)

    lines = output.splitlines()
    if "HANDOFF SDC READ BEGIN" not in lines or "HANDOFF SDC READ END" not in lines:
        problems.append("the session never finished reading the SDC")
    else:
        # Every message while the SDC is read counts: an unknown object shows only as a warning.
        begin = lines.index("HANDOFF SDC READ BEGIN")
        end = lines.index("HANDOFF SDC READ END")
        for line in lines[begin + 1:end]:
            if re.search(r"\[(WARNING|ERROR)\b|\berror\b|not found", line, re.I):
                problems.append(f"while reading: {line.strip()}")
    problems += [line for line in lines if line.startswith("HANDOFF SDC DEFINES")]
    if "HANDOFF SDC SESSION DONE" not in lines:
        problems.append("the session did not finish")

    # SAME CONSTRAINTS AS SIGN-OFF
    # Both sides are as OpenSTA writes them back, whose order of equal commands varies between sessions.
    if options.expected and os.path.isfile(options.expected) and os.path.isfile(written):
        with open(options.expected) as handle:
            expected = collections.Counter(handle.read().splitlines())
        with open(written) as handle:
            found = collections.Counter(handle.read().splitlines())
        lost = sorted((expected - found).elements())
        added = sorted((found - expected).elements())
        if lost or added:
            problems.append(f"{len(lost)} constraints of sign-off are missing and {len(added)} are new, "
                            f"first: {(lost + added)[0]}")
    elif options.expected:
        problems.append(f"no constraints to compare ({options.expected} or {written} missing)")
    finish(name, problems)


def finish(name, problems):
    if problems:
        print(f"HANDOFF SDC FAIL {name}")
        for problem in problems[:20]:
            print(f"  {problem}")
        if len(problems) > 20:
            print(f"  and {len(problems) - 20} more")
        sys.exit(1)
    print(f"HANDOFF SDC PASS {name}")


if __name__ == "__main__":
    main()
