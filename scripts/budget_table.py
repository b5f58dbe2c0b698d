#!/usr/bin/env python3
import argparse
import sys
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from flat_report import budget, read_rows  # noqa: E402

INSTANCES = ["u_part0", "u_part1", "u_part2", "u_part3"]
# Flat sessions by the side of the budget they are checked against
FLAT_SESSIONS = [("func_ss", "late at SS", "most"), ("func_ff", "early at FF", "least")]


class InputError(Exception):
    pass


def rows_of(path):
    try:
        rows = read_rows(path)
    except OSError as error:
        raise InputError(f"{path} can't be read ({error.strerror})")
    if not rows:
        raise InputError(f"{path} holds no rows")
    return rows


def column(row, key, path):
    if row.get(key) in (None, ""):
        raise InputError(f"{path}: the row of {row.get('group', '?')} has no {key}")
    return row[key]


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines + [""]


def placed(folder, commit):
    contexts_path = folder / "contexts.tsv"
    budgets_path = folder / "budgets.tsv"
    contexts = {row["group"]: row for row in rows_of(contexts_path)}
    rows = []
    for row in rows_of(budgets_path):
        group = column(row, "group", budgets_path)
        if group not in contexts:
            raise InputError(f"{contexts_path} has no row for {group}")
        figures = [column(contexts[group], instance, contexts_path) for instance in INSTANCES]
        rows.append([f"``{group}``", column(row, "direction", budgets_path)] + figures
                    + [column(row, key, budgets_path) for key in ("specified_ps", "derived_ps", "partition_ps")]
                    + [column(row, "verdict", budgets_path)])
    header = ["Port group", "Direction"] + [f"``{name}``" for name in INSTANCES] \
        + ["Budget, most", "Worst with 10% margin", "Partition's share", "Verdict"]
    return list_table(f"Placed contexts at SS, latest figure in ps (make budgets, layouts of {commit})", header, rows)


def flat(folder, spec_path, commit):
    spec = tomllib.loads(spec_path.read_text())
    lines = []
    for session, side_text, bound in FLAT_SESSIONS:
        session_folder = folder / session
        code_path = session_folder / "rc"
        if not code_path.is_file():
            raise InputError(f"{session_folder} holds no finished session")
        if code_path.read_text().strip() != "0":
            raise InputError(f"the session in {session_folder} ended with code {code_path.read_text().strip()}")
        facts = {row["key"]: row["value"] for row in rows_of(session_folder / "facts.tsv")}
        if facts.get("development") == "1":
            raise InputError(f"{session_folder} is a development run without the top's parasitics")
        contexts_path = session_folder / "contexts.tsv"
        figures = {}
        for row in rows_of(contexts_path):
            key = (column(row, "group", contexts_path), column(row, "direction", contexts_path))
            figures.setdefault(key, {})[column(row, "instance", contexts_path)] = column(row, "figure_ps", contexts_path)
        rows = []
        for (group, direction), by_instance in figures.items():
            limits = budget(spec, group, direction, facts.get("mode", "func"))
            if limits is None:
                raise InputError(f"{spec_path} gives no {direction}put_ns for {group}")
            limit = limits[1] if bound == "most" else limits[0]
            values = [by_instance.get(instance, "-") for instance in INSTANCES]
            timed = [float(value) for value in values if value != "-"]
            if not timed:
                raise InputError(f"{contexts_path}: {group} is timed in no context")
            worst = max(timed) if bound == "most" else min(timed)
            fits = worst <= limit if bound == "most" else worst >= limit
            rows.append([f"``{group}``", direction] + values + [f"{limit:.0f}", "pass" if fits else "fail"])
        header = ["Port group", "Direction"] + [f"``{name}``" for name in INSTANCES] + [f"Budget, {bound}", "Verdict"]
        lines += list_table(f"Flat run, {side_text}, figure in ps from the partition's mean clock "
                            f"(make flat-budgets, layouts of {commit})", header, rows)
    return lines


def main():
    parser = argparse.ArgumentParser(description="the partition budget tables of the bus plan")
    parser.add_argument("--budgets", type=Path, default=Path("build/budgets"), help="output folder of make budgets")
    parser.add_argument("--flat", type=Path, default=Path("build/flat/budgets"),
                        help="output folder of make flat-budgets")
    parser.add_argument("--spec", type=Path, default=Path("signoff/fpd_part.toml"))
    parser.add_argument("--commit", required=True, help="commit whose flow built the layouts")
    parser.add_argument("--out", type=Path, default=Path("doc/budget_tables.rst"))
    arguments = parser.parse_args()
    try:
        if not arguments.spec.is_file():
            raise InputError(f"{arguments.spec} can't be read")
        lines = [f".. Generated by scripts/budget_table.py from make budgets and make flat-budgets on the layouts of "
                 f"commit {arguments.commit}, do not edit.", ""]
        lines += placed(arguments.budgets, arguments.commit)
        lines += flat(arguments.flat, arguments.spec, arguments.commit)
    except (InputError, tomllib.TOMLDecodeError) as error:
        print(f"BUDGET TABLE FAIL: {error}")
        return 1
    arguments.out.write_text("\n".join(lines))
    print(f"{arguments.out} written from {arguments.budgets} and {arguments.flat}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
