#!/usr/bin/env python3
import argparse
import csv
import re
import sys
import tomllib
from pathlib import Path

SESSIONS = ["func_ss", "func_ff", "shift_ss", "shift_ff"]
CLASSES = ["part_to_top", "top_to_part", "part_to_part"]
INSTANCES = ["u_part0", "u_part1", "u_part2", "u_part3"]
# A pin that nothing loads on its far side has no budget to keep
OPEN_REASONS = ["no load at the top", "no load in the partition"]
CLOCKS = ["clk_core", "clk_fabric"]
TIMING_FACTS = ["mode", "corner", "check", "wns_ps", "tns_ps", "violating_endpoints", "top_spef", "part_spef",
                "reference_side", "clk_core_reference", "clk_core_flat_reference", "complete"] \
    + [f"{name}_paths" for name in CLASSES]
BUDGET_FACTS = ["mode", "corner", "side", "top_spef", "part_spef", "complete"]


def read_rows(path):
    with open(path, newline="") as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def read_session(folder, needed, files):
    """Facts of one session and the faults that make it count as not run."""
    faults = []
    code = folder / "rc"
    if not code.is_file():
        return {}, ["did not run"]
    status = code.read_text().strip()
    if status != "0":
        meaning = {"124": "timed out", "5": "stopped at its deadline"}.get(status, f"ended with code {status}")
        log = folder / "session.log"
        stops = [line.strip() for line in log.read_text(errors="replace").splitlines()
                 if line.startswith(("FLAT FAIL", "Error"))] if log.is_file() else []
        return {}, [meaning + (f" ({stops[0]})" if stops else "")]
    facts = {}
    if (folder / "facts.tsv").is_file():
        facts = {row["key"]: row["value"] for row in read_rows(folder / "facts.tsv")}
    for key in needed:
        if key not in facts:
            faults.append(f"no {key}")
    for name in files:
        if not (folder / name).is_file():
            faults.append(f"no {name}")
    return facts, faults


def table(header, rows):
    """An RST simple table."""
    columns = [header] + rows
    widths = [max(len(str(row[index])) for row in columns) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def development(facts_list):
    return any(facts.get("development") == "1" for facts in facts_list)


def development_note(facts_list):
    if development(facts_list):
        spefs = sorted({facts.get("top_spef", "?") for facts in facts_list})
        return [f"Development run: the top's parasitics come from {', '.join(spefs)}, so these figures sign "
                "nothing off.", ""]
    return []


def timing(folder):
    rows = []
    boundary_lines = []
    failures = []
    all_facts = []
    for session in SESSIONS:
        facts, faults = read_session(folder / session, TIMING_FACTS,
                                     ["boundary.tsv", "clocks.tsv", "worst.rpt", "boundary.rpt"])
        all_facts.append(facts)
        if faults:
            failures.append(f"{session}: {', '.join(faults)}")
            rows.append([session, "-", "-", "-", "-", "-", "-", "-", "not run"])
            continue
        worst = float(facts["wns_ps"])
        boundary_worst = [facts.get(f"{name}_wns_ps", "-") for name in CLASSES]
        verdict = "pass" if worst >= 0 else "fail"
        if worst < 0:
            failures.append(f"{session}: {facts['check']} WNS {worst:.1f} ps over "
                            f"{facts['violating_endpoints']} endpoints")
        rows.append([session, facts["check"], f"{worst:.1f}", f"{float(facts['tns_ps']):.1f}",
                     facts["violating_endpoints"]]
                    + [value if value == "-" else f"{float(value):.1f}" for value in boundary_worst] + [verdict])
        paths = read_rows(folder / session / "boundary.tsv")
        boundary_lines += ["", f"{session} ({facts['check']}), worst boundary paths", ""]
        if paths:
            worst_five = sorted(paths, key=lambda path: float(path["slack_ps"]))[:5]
            boundary_lines += table(["class", "slack_ps", "startpoint", "endpoint"],
                                    [[path["class"], path["slack_ps"], path["startpoint"], path["endpoint"]]
                                     for path in worst_five])
        else:
            boundary_lines.append("No path crosses a partition boundary.")
    verdict = "FLAT TIMING FAIL" if failures else "FLAT TIMING PASS"
    if development(all_facts):
        verdict += " (development run, no sign-off)"
    lines = ["Flat timing", "===========", ""] + development_note(all_facts)
    lines += ["Worst slack in ps of each session, of the paths that cross a partition boundary by class, and of "
              "the paths that start or end at a top port or end in each partition.", ""]
    lines += table(["session", "check", "wns_ps", "tns_ps", "violating", "part_to_top", "top_to_part",
                    "part_to_part", "verdict"], rows)
    lines += [""] + table(["session", "top_ports"] + INSTANCES,
                          [[session, facts.get("ports_wns_ps", "-")]
                           + [facts.get(f"{instance}_wns_ps", "-") for instance in INSTANCES]
                           for session, facts in zip(SESSIONS, all_facts)])
    references = [[session, clock, facts["reference_side"], facts[f"{clock}_flat_reference"],
                   facts[f"{clock}_flat_reference_ps"], facts[f"{clock}_reference"], facts[f"{clock}_reference_ps"]]
                  for session, facts in zip(SESSIONS, all_facts) for clock in CLOCKS
                  if f"{clock}_reference" in facts]
    if references:
        lines += ["", "The top's port delays refer to the top register nearest the mean clock arrival of the top's "
                  "own registers (top), in place of the register nearest the mean of every register in the flat "
                  "netlist (flat), which the SDC's at_mean_arrival would take. Arrivals in ps, late at SS and "
                  "early at FF.", ""]
        lines += table(["session", "clock", "side", "flat", "flat_ps", "top", "top_ps"], references)
    lines += boundary_lines + [""]
    lines += [f"{verdict}: {failure}" for failure in failures] or [verdict]
    return lines, verdict, failures


def pattern_matches(pattern, name):
    """SDC-style match: * and ? are wildcards, brackets are literal."""
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, name) is not None


def budget(spec, group, direction, mode):
    """The binding (least, most) of a group's outside share in ps: every matching entry can only tighten it."""
    key = f"{direction}put_ns"
    bounds = []
    for entry in spec.get("timing", {}).get("port", []):
        if key not in entry or ("modes" in entry and mode not in entry["modes"]):
            continue
        names = entry.get("name", "*")
        names = [names] if isinstance(names, str) else names
        if any(pattern_matches(name, group) or pattern_matches(name, f"{group}[0]") for name in names):
            bounds.append(entry[key])
    if not bounds:
        return None
    return max(1000.0 * least for least, _ in bounds), min(1000.0 * most for _, most in bounds)


def budgets(folder, spec_path):
    spec = tomllib.loads(Path(spec_path).read_text())
    rows = []
    failures = []
    all_facts = []
    instances = []
    for session in SESSIONS:
        facts, faults = read_session(folder / session, BUDGET_FACTS, ["contexts.tsv", "open_pins.tsv", "clocks.tsv"])
        all_facts.append(facts)
        if faults:
            failures.append(f"{session}: {', '.join(faults)}")
            continue
        mode, side = facts["mode"], facts["side"]
        for row in read_rows(folder / session / "open_pins.tsv"):
            if row["reason"] not in OPEN_REASONS:
                failures.append(f"{session}: {row['pin']} is open ({row['reason']})")
        contexts = {}
        for row in read_rows(folder / session / "contexts.tsv"):
            contexts.setdefault((row["group"], row["direction"]), {})[row["instance"]] = row
        for (group, direction), by_instance in contexts.items():
            instances = sorted(by_instance)
            bounds = budget(spec, group, direction, mode)
            if bounds is None:
                failures.append(f"{session}: {spec_path} gives no {direction}put_ns for {group} in mode {mode}")
                continue
            limit = bounds[1] if side == "max" else bounds[0]
            values = [by_instance[instance]["figure_ps"] for instance in instances]
            timed = [float(value) for value in values if value != "-"]
            if not timed:
                failures.append(f"{session}: {group} is timed in no context")
                verdict = "untimed"
            else:
                worst = max(timed) if side == "max" else min(timed)
                over = [instance for instance, value in zip(instances, values)
                        if value != "-" and (float(value) > limit if side == "max" else float(value) < limit)]
                verdict = "pass"
                if over:
                    verdict = "fail"
                    relation = "over" if side == "max" else "under"
                    failures.append(f"{session}: {group} {worst:.0f} ps {relation} its {limit:.0f} ps budget in "
                                    f"{', '.join(over)}")
            rows.append([session, group, direction, side] + values + [f"{limit:.0f}", verdict])
    verdict = "FLAT BUDGETS FAIL" if failures else "FLAT BUDGETS PASS"
    if development(all_facts):
        verdict += " (development run, no sign-off)"
    lines = ["Flat partition budgets", "======================", ""] + development_note(all_facts)
    lines += [f"Budgets from {spec_path}. A late figure must not exceed the budget's most, an early one must not "
              "fall below its least.", ""]
    lines += table(["session", "group", "dir", "side"] + (instances or ["u_part0"]) + ["budget_ps", "verdict"], rows)
    open_pins = [f"{row['pin']} ({row['reason']})" for session in SESSIONS[:1]
                 if (folder / session / "open_pins.tsv").is_file()
                 for row in read_rows(folder / session / "open_pins.tsv")]
    if open_pins:
        lines += ["", f"Open in {SESSIONS[0]}: {', '.join(open_pins)}."]
    lines += [""] + ([f"{verdict}: {failure}" for failure in failures] or [verdict])
    return lines, verdict, failures


def main():
    parser = argparse.ArgumentParser(description="verdict and excerpt of the flat timing or budget sessions")
    parser.add_argument("kind", choices=["timing", "budgets"])
    parser.add_argument("folder", type=Path)
    parser.add_argument("--spec", default="signoff/fpd_part.toml")
    arguments = parser.parse_args()
    if arguments.kind == "timing":
        lines, verdict, failures = timing(arguments.folder)
    else:
        lines, verdict, failures = budgets(arguments.folder, arguments.spec)
    excerpt = arguments.folder / "excerpt.rst"
    excerpt.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"excerpt written to {excerpt}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
