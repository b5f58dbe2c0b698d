#!/usr/bin/env python3
import argparse
import re
import sys

MARGIN_CYCLES = 64
MIN_OVERLAP = 64
REPORT_LINE = re.compile(r"^chain (\d+) clock (\S+) length (\d+) first (\S+) last (\S+)$")
INVERT = str.maketrans("01", "10")


def read_report(path):
    lengths = {}
    with open(path) as report:
        for line in report:
            line = line.strip()
            if not line:
                continue
            match = REPORT_LINE.match(line)
            if not match:
                raise ValueError(f"{path}: unparsed line: {line}")
            lengths[int(match.group(1))] = int(match.group(3))
    if not lengths:
        raise ValueError(f"{path}: no chain")
    return lengths


def expected_lengths(args):
    expected = {}
    if args.partition_report:
        part = read_report(args.partition_report)
        width = len(part)
        for partition in range(args.partitions):
            for chain, length in part.items():
                expected[partition * width + chain] = length
    for path in args.report:
        expected.update(read_report(path))
    return expected


def read_stream(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    header = re.match(r"^chains (\d+) flush (\d+) check (\d+) period_ns (\S+)$", lines[0] if lines else "")
    if not header:
        raise ValueError(f"{path}: no header line")
    chains, flush, check = (int(header.group(i)) for i in (1, 2, 3))
    if lines[-1] != "end":
        raise ValueError(f"{path}: the run did not reach its end")
    seen = [[] for _ in range(chains)]
    driven = [[] for _ in range(chains)]
    for number, line in enumerate(lines[1:-1]):
        match = re.match(rf"^(\d+) ([01x]{{{chains}}}) ([01]{{{chains}}})$", line)
        if not match or int(match.group(1)) != number:
            raise ValueError(f"{path}: unparsed line: {line}")
        for chain in range(chains):
            seen[chain].append(match.group(2)[chain])
            driven[chain].append(match.group(3)[chain])
    if len(lines) - 2 != flush + check:
        raise ValueError(f"{path}: {len(lines) - 2} cycles, {flush + check} expected")
    return flush, ["".join(bits) for bits in seen], ["".join(bits) for bits in driven], header.group(4)


def learn(seen, driven, flush):
    # Length and polarity come from the first pattern alone, which is pseudo-random, so only one answer fits.
    found = []
    for length in range(1, flush - MIN_OVERLAP + 1):
        window = seen[length:flush]
        if window == driven[: flush - length]:
            found.append((length, False))
        elif window == driven[: flush - length].translate(INVERT):
            found.append((length, True))
    return found


def check(args):
    expected = expected_lengths(args)
    flush, seen, driven, period = read_stream(args.stream)
    chains = list(range(len(seen)))
    failures = 0
    for chain in sorted(set(expected) - set(chains)):
        print(f"chain {chain} of the report has no scan port in the run")
        failures += 1
    print(f"{'chain':>5} {'report':>6} {'length':>6} {'inverting':>9} {'unknown before':>14} {'errors':>6}  verdict")
    for chain in chains:
        problems = []
        report = expected.get(chain)
        if report is None:
            problems.append("not in the chain report")
        found = learn(seen[chain], driven[chain], flush)
        if len(found) != 1:
            problems.append("no length fits the first pattern" if not found else f"{len(found)} lengths fit")
            print(f"{chain:>5} {report or '-':>6} {'-':>6} {'-':>9} {'-':>14} {'-':>6}  FAIL: {', '.join(problems)}")
            failures += 1
            continue
        length, inverting = found[0]

        # The second pattern must come out exactly, and every flop must have started unknown.
        reference = driven[chain][: len(driven[chain]) - length]
        if inverting:
            reference = reference.translate(INVERT)
        errors = sum(1 for a, b in zip(seen[chain][length:], reference) if a != b)
        unknown_before = seen[chain][:length].count("x")
        if errors:
            problems.append(f"{errors} bits differ")
        if unknown_before != length:
            problems.append(f"{length - unknown_before} known bits before the first pattern arrived")
        if report is not None and length != report:
            problems.append(f"length {length} against {report} in the report")
        if inverting != (length % 2 == 1):
            problems.append("polarity differs from one inversion a flop")
        verdict = "ok" if not problems else "FAIL: " + ", ".join(problems)
        failures += bool(problems)
        print(f"{chain:>5} {report or '-':>6} {length:>6} {'yes' if inverting else 'no':>9} "
              f"{unknown_before:>14} {errors:>6}  {verdict}")

    print(f"{len(chains)} chains, shift period {period} ns, {len(driven[0])} cycles, {failures} failing")
    return failures == 0


def plan(args):
    longest = max(expected_lengths(args).values())
    print(f"+flush_cycles={longest + MARGIN_CYCLES} +check_cycles={longest + MARGIN_CYCLES}")
    return True


def first_flop(args):
    # The report escapes brackets for Tcl; the netlist names the flop without the backslashes.
    with open(args.report[0]) as report:
        for line in report:
            match = REPORT_LINE.match(line.strip())
            if match and int(match.group(1)) == args.chain:
                print(match.group(4).replace("\\", ""))
                return True
    raise ValueError(f"no chain {args.chain} in {args.report[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=("plan", "check", "first"))
    parser.add_argument("--stream")
    parser.add_argument("--report", action="append", default=[], help="chain report, chains by their index")
    parser.add_argument("--partition-report", help="chain report of the partition, repeated for each copy")
    parser.add_argument("--partitions", type=int, default=1)
    parser.add_argument("--chain", type=int, help="chain whose first flop is named")
    args = parser.parse_args()
    try:
        passed = {"plan": plan, "check": check, "first": first_flop}[args.mode](args)
    except (OSError, ValueError) as error:
        print(f"error: {error}")
        passed = False
    if args.mode == "check":
        print("SCAN SHIFT PASS" if passed else "SCAN SHIFT FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
