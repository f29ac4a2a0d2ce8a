#!/usr/bin/env python3
"""The top's share of the period at every partition pin group against the partition's port budget.

Reads the top's boundary report (partition, pin group, direction, the top's share and the earliest
arrival at an input group in ps) and each partition's sign-off configuration, whose [[timing.port]]
entries hold the budgets. The first entry whose name pattern matches the group gives its budget. Fails
where the top's share exceeds the latest budget, where an input group's earliest arrival is before its
earliest budget, or where a group has no budget.
"""

import argparse
import fnmatch
import sys
import tomllib


def read_budgets(path):
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    budgets = []
    for port in config.get("timing", {}).get("port", []):
        if "shift" in port.get("modes", []) and "run" not in port.get("modes", ["run"]):
            continue
        budgets.append((port["name"], port.get("input_ns"), port.get("output_ns")))
    return budgets


def budget_of(group, direction, budgets):
    """Earliest and latest budget of a group, in ps"""
    for pattern, inputs, outputs in budgets:
        if fnmatch.fnmatchcase(group, pattern):
            bounds = inputs if direction == "input" else outputs
            if bounds is not None:
                return 1000.0 * bounds[0], 1000.0 * bounds[1]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report", help="boundary report of the top")
    parser.add_argument("--config", action="append", required=True, metavar="LEVEL=TOML",
                        help="a partition and its sign-off configuration, once each")
    args = parser.parse_args()

    budgets = {}
    for item in args.config:
        level, path = item.split("=", 1)
        budgets[level] = read_budgets(path)

    failures = []
    rows = 0
    with open(args.report) as report:
        lines = report.read().splitlines()
    for line in lines[1:]:
        words = line.split()
        if len(words) != 6:
            failures.append(f"unread line: {line}")
            continue
        level, group, direction, share, earliest, pin = words
        share = float(share)
        rows += 1
        if level not in budgets:
            failures.append(f"{level} {group}: no configuration given")
            continue
        bounds = budget_of(group, direction, budgets[level])
        if bounds is None:
            failures.append(f"{level} {group} ({direction}): no budget")
            continue
        first, budget = bounds
        margin = budget - share
        line = f"{level:14s} {group:14s} {direction:7s} top {share:7.1f}  budget {budget:6.1f}  margin {margin:7.1f}"
        if earliest != "-":
            line += f"  earliest {float(earliest):6.1f} (at least {first:.1f})"
        print(f"{line}  {pin}")
        if margin < 0:
            failures.append(f"{level} {group} ({direction}): the top takes {share:.1f} ps, over the budget of {budget:.1f}")
        if earliest != "-" and float(earliest) < first:
            failures.append(f"{level} {group} ({direction}): the top brings it at {float(earliest):.1f} ps, "
                            f"before the earliest budget of {first:.1f}")
    if rows == 0:
        failures.append("no pin group read")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("boundary budgets: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
