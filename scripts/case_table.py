#!/usr/bin/env python3
# ==============================================================================
# case_table.py : specification cases reached by the bench runs
# ==============================================================================
"""Sums the CASE lines of the bench logs in sign-off run folders and prints
one table row per case: section, case, the runs that reach it and the count.
A run named again in a later folder is left out, so the revisions' folders
add only their own runs to the base folder given first."""

import re
import sys
from pathlib import Path

CASE = re.compile(r"^CASE (\d+(?:\.\d+)*) ([a-z0-9_]+) (\d+)$")
SHOWN_RUNS = 3


def fail(message):
    print(f"case_table: FAIL {message}")
    sys.exit(1)


def run_name(path):
    # run.test=random,seed=1.log gives "random (seed 1)", and a run of the
    # tests dsack_vectors, dsack_random and dsack_toggle gives "dsack_*"
    fields = path.name[len("run."):-len(".log")].split(",")
    tests, options = [], []
    for field in fields:
        key, _, value = field.partition("=")
        if not value:
            tests.append(key)
        elif key == "test":
            tests.append(value)
        else:
            options.append(f"{key} {value}")
    name = tests[0]
    if len(tests) > 1:
        name = tests[0].split("_")[0] + "_*"
    return name + (f" ({', '.join(options)})" if options else "")


def read_log(path):
    counts = {}
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not line.startswith("CASE"):
            continue
        found = CASE.match(line)
        if not found:
            fail(f"{path} line {number} is not a CASE line: {line!r}")
        section, name, count = found[1], found[2], int(found[3])
        if name in counts:
            fail(f"{path} line {number} repeats case {name}")
        counts[name] = (section, count)
    if not counts:
        fail(f"{path} has no CASE lines")
    return counts


def logs_of(argument):
    path = Path(argument)
    if path.is_file():
        return [path]
    logs = sorted((path / "bench").glob("run.*.log"))
    if not logs:
        fail(f"no bench run logs in {path / 'bench'}")
    return logs


def table(rows):
    widths = [max(len(row[i]) for row in rows) for i in range(4)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(rows):
        lines.append(" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: case_table.py SIGNOFF_FOLDER | RUN_LOG [...]")

    runs = {}
    for argument in sys.argv[1:]:
        for path in logs_of(argument):
            name = run_name(path)
            if name not in runs:
                runs[name] = read_log(path)

    # cases in section order, and in the bench's order within a section
    sections = {}
    order = []
    for counts in runs.values():
        for name, (section, _) in counts.items():
            if name not in sections:
                sections[name] = section
                order.append(name)
            elif sections[name] != section:
                fail(f"case {name} is in section {sections[name]} and in section {section}")
    position = {name: index for index, name in enumerate(order)}
    order.sort(key=lambda name: (tuple(int(part) for part in sections[name].split(".")), position[name]))

    rows = [("Section", "Case", "Runs", "Count")]
    unreached = 0
    for name in order:
        reached = sorted(((counts[name][1], run) for run, counts in runs.items()
                          if name in counts and counts[name][1] > 0), key=lambda item: -item[0])
        total = sum(count for count, _ in reached)
        shown = ", ".join(run for _, run in reached[:SHOWN_RUNS])
        if len(reached) > SHOWN_RUNS:
            shown += f" and {len(reached) - SHOWN_RUNS} more"
        if not reached:
            shown = "none"
            unreached += 1
        rows.append((sections[name], f"``{name}``", shown, f"{total:,}"))
    print(table(rows))
    print(f"{len(order)} cases from {len(runs)} runs, {unreached} not reached")


if __name__ == "__main__":
    main()
