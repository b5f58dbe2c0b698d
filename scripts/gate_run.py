#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import shlex
import signal
import subprocess
import sys
import time

PASSED, FAILED, NOT_RUN = 0, 1, 2
SCAN_CHECK = pathlib.Path(__file__).with_name("scan_shift_check.py")
RESET_LINE = re.compile(r"^RESET (KNOWN .+|READY .+|ERROR .+|PASS|FAIL \(\d+ errors\))$")
CELL_LINE = re.compile(r"^CELL (ERROR .+|MODELS PASS|MODELS FAIL \(\d+ errors\))$")


def simulate(command, plusargs, folder, timeout):
    """Run the simulator into folder/sim.log; return the problem (None when it ended normally) and its time."""
    folder.mkdir(parents=True, exist_ok=True)
    log = folder / "sim.log"
    start = time.monotonic()
    problem = None
    try:
        with open(log, "w") as out:
            # A session of its own, so a time-out ends the simulator's helpers too.
            process = subprocess.Popen(shlex.split(command) + plusargs, stdout=out, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            try:
                status = process.wait(timeout=timeout)
                if status != 0:
                    problem = f"simulator exit status {status}"
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                problem = f"time-out after {timeout} s"
    except OSError as error:
        problem = f"simulator did not start: {error}"
    return problem, time.monotonic() - start, log


def bench_lines(log, pattern, prefix):
    """Lines of the bench's own output; any line with the prefix that the pattern does not know is a fault."""
    known, unparsed = [], []
    for line in log.read_text(errors="replace").splitlines():
        if line.startswith(prefix):
            (known if pattern.match(line) else unparsed).append(line)
    return known, unparsed


def judge_lines(args, pattern, prefix, pass_line):
    problem, seconds, log = simulate(args.sim, [], pathlib.Path(args.dir), args.timeout)
    if problem:
        tail = log.read_text(errors="replace").splitlines()[-5:] if log.exists() else []
        print("\n".join([f"{args.label}: {problem}"] + tail))
        return NOT_RUN, seconds
    lines, unparsed = bench_lines(log, pattern, prefix)
    print("\n".join(lines))
    for line in unparsed:
        print(f"unparsed line: {line}")
    passed = pass_line in lines and not unparsed and not any(" ERROR " in f" {line} " for line in lines)
    if not lines:
        print(f"{args.label}: the bench printed no verdict")
        return NOT_RUN, seconds
    return (PASSED if passed else FAILED), seconds


def run_scan(args):
    folder = pathlib.Path(args.dir)
    stream = folder / "stream.txt"
    if stream.exists():
        stream.unlink()
    plan = subprocess.run([sys.executable, str(SCAN_CHECK), "plan"] + args.reports, capture_output=True, text=True)
    if plan.returncode != 0:
        print(plan.stdout + plan.stderr)
        return NOT_RUN, 0.0
    plusargs = plan.stdout.split() + [f"+stream={stream}"]
    problem, seconds, log = simulate(args.sim, plusargs, folder, args.timeout)
    if problem:
        tail = log.read_text(errors="replace").splitlines()[-5:] if log.exists() else []
        print("\n".join([f"{args.label}: {problem}"] + tail))
        return NOT_RUN, seconds
    check = subprocess.run([sys.executable, str(SCAN_CHECK), "check", "--stream", str(stream)] + args.reports,
                           capture_output=True, text=True)
    (folder / "check.txt").write_text(check.stdout + check.stderr)
    print(check.stdout + check.stderr, end="")
    return (PASSED if check.returncode == 0 else FAILED), seconds


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("cells", "scan", "reset"))
    parser.add_argument("--label", required=True, help="name of the run in the summary line")
    parser.add_argument("--dir", required=True, help="run folder")
    parser.add_argument("--sim", required=True, help="simulator command line, without the run's plusargs")
    parser.add_argument("--timeout", type=int, default=900, help="seconds")
    args, rest = parser.parse_known_args()
    args.reports = rest

    if args.kind == "scan":
        verdict, seconds = run_scan(args)
    elif args.kind == "reset":
        verdict, seconds = judge_lines(args, RESET_LINE, "RESET ", "RESET PASS")
    else:
        verdict, seconds = judge_lines(args, CELL_LINE, "CELL ", "CELL MODELS PASS")
    word = {PASSED: "pass", FAILED: "fail", NOT_RUN: "not run"}[verdict]
    print(f"{args.label:<24} {word:<8} {seconds:6.0f} s  {args.dir}")
    sys.exit(verdict)


if __name__ == "__main__":
    main()
