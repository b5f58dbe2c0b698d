#!/usr/bin/env python3
"""Runs the project's own checks by make and judges them against the own rows of signoff/pending.

    python3 scripts/run_checks.py OUT_DIR TARGET=ROW ...

A check that fails is a listed miss when signoff/pending has its row, else a failure; a check that passes
while its row stands is a failure too, because the row must go. A check that can't run fails like any other.
"""
import subprocess
import sys
from pathlib import Path


def own_rows(path):
    rows = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key = line.split()[0]
        if ":" not in key:
            rows[key] = line[len(key):].strip()
    return rows


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: run_checks.py OUT_DIR TARGET=ROW ...")
    out_dir = Path(sys.argv[1])
    out_dir.mkdir(parents=True, exist_ok=True)
    rows = own_rows("signoff/pending")
    failures = []
    for entry in sys.argv[2:]:
        if "=" not in entry:
            sys.exit(f"'{entry}' is not TARGET=ROW")
        target, row = entry.split("=", 1)
        log = out_dir / f"{target}.log"
        with open(log, "w") as output:
            status = subprocess.run(["make", "--no-print-directory", target], stdout=output,
                                    stderr=subprocess.STDOUT).returncode
        if status == 0 and row in rows:
            verdict = f"FAIL  {target}: passes, so the pending row {row} must go"
            failures.append(target)
        elif status == 0:
            verdict = f"PASS  {target}"
        elif row in rows:
            verdict = f"OPEN  {target}: fails as listed ({row}: {rows[row]})"
        else:
            verdict = f"FAIL  {target}: exit status {status}, no pending row {row} (see {log})"
            failures.append(target)
        print(verdict, flush=True)
    print(f"OWN CHECKS {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
