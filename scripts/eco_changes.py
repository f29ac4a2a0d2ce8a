#!/usr/bin/env python3
"""Change budget of an ECO: the B0 layout against the A0 layout that it started from.

Counts the logic cells that the ECO added, removed, resized or moved, and fails if they are 4% or more
of the start's logic cells, if a macro or hardened block moved or changed, or if the hold buffers take
10% or more of the logic cell area. Fill and taps are not logic cells. Hold buffers are the cells
whose names begin with the repair's prefix for them.
"""

import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s*(.*?);", re.M | re.S)
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_lef_classes(paths):
    """Class and area (um2) of every macro in the LEF files"""
    masters = {}
    for path in paths:
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"class": "", "area": 0.0}
                elif name and words[0] == "CLASS":
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif name and words[0] == "SIZE":
                    masters[name]["area"] = float(words[1]) * float(words[3])
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
    return masters


def read_components(path):
    """Components of a DEF: name -> (master, placement)"""
    with open(path) as handle:
        text = handle.read()
    start = text.find("\nCOMPONENTS")
    end = text.find("END COMPONENTS")
    if start < 0 or end < 0:
        raise SystemExit(f"{path}: no COMPONENTS section")
    components = {}
    for match in COMPONENT.finditer(text, start, end):
        name, master, rest = match.groups()
        place = PLACEMENT.search(rest)
        components[name] = (master, place.groups()[1:] if place else None)
    if not components:
        raise SystemExit(f"{path}: no components read")
    return components


def kind_of(master, masters):
    if master not in masters:
        raise SystemExit(f"master {master} is in no LEF given")
    kind = masters[master]["class"]
    if kind.startswith("BLOCK"):
        return "block"
    if kind == "CORE":
        return "logic"
    return "physical"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="DEF of the start (A0)")
    parser.add_argument("final", help="DEF after the ECO (B0)")
    parser.add_argument("--lef", action="append", required=True, help="LEF with masters, once a file")
    parser.add_argument("--max-changed-pct", type=float, default=4.0)
    parser.add_argument("--max-hold-area-pct", type=float, default=10.0)
    parser.add_argument("--hold-prefix", default="hold")
    args = parser.parse_args()

    masters = read_lef_classes(args.lef)
    with open(args.start, "rb") as first, open(args.final, "rb") as second:
        print("layout_unchanged " + ("yes" if first.read() == second.read() else "no"))
    start = read_components(args.start)
    final = read_components(args.final)

    failures = []
    counts = {"added": 0, "removed": 0, "resized": 0, "moved": 0}
    start_logic = 0
    for name, (master, place) in start.items():
        kind = kind_of(master, masters)
        if kind == "logic":
            start_logic += 1
        if kind == "physical":
            continue
        if name not in final:
            if kind == "block":
                failures.append(f"macro {name} removed")
            else:
                counts["removed"] += 1
            continue
        new_master, new_place = final[name]
        if kind == "block":
            if new_master != master or new_place != place:
                failures.append(f"macro {name} changed: {master} {place} to {new_master} {new_place}")
        elif new_master != master:
            counts["resized"] += 1
        elif new_place != place:
            counts["moved"] += 1

    final_logic_area = 0.0
    hold_area = 0.0
    for name, (master, place) in final.items():
        kind = kind_of(master, masters)
        if kind == "physical":
            continue
        if name not in start:
            if kind == "block":
                failures.append(f"macro {name} added")
            else:
                counts["added"] += 1
        if kind == "logic":
            final_logic_area += masters[master]["area"]
            if name.startswith(args.hold_prefix):
                hold_area += masters[master]["area"]

    if start_logic == 0 or final_logic_area == 0:
        raise SystemExit("no logic cells read")
    changed = sum(counts.values())
    changed_pct = 100.0 * changed / start_logic
    hold_pct = 100.0 * hold_area / final_logic_area
    for kind, count in counts.items():
        print(f"cells_{kind} {count}")
    print(f"cells_changed {changed}")
    print(f"logic_cells_at_start {start_logic}")
    print(f"changed_pct {changed_pct:.2f}")
    print(f"hold_buffer_area_um2 {hold_area:.1f}")
    print(f"logic_area_um2 {final_logic_area:.1f}")
    print(f"hold_area_pct {hold_pct:.2f}")

    if changed_pct >= args.max_changed_pct:
        failures.append(f"{changed} cells changed, {changed_pct:.2f}% of {start_logic}, "
                        f"limit {args.max_changed_pct}%")
    if hold_pct >= args.max_hold_area_pct:
        failures.append(f"hold buffers take {hold_pct:.2f}% of the logic cell area, limit {args.max_hold_area_pct}%")
    for failure in failures:
        print(f"FAIL: {failure}")
    print("ECO budget: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
