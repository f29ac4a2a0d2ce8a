#!/usr/bin/env python3
"""Share of the logic cell area that hold buffers take in one layout.

Fails at 10% or more. Fill and taps are not logic cells, and hold buffers are the cells whose names
begin with the repair's prefix for them, as in the ECO's change budget.
"""

import argparse
import sys

from eco_changes import kind_of, read_components, read_lef_classes


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout", help="DEF of the layout")
    parser.add_argument("--lef", action="append", required=True, help="LEF with masters, once a file")
    parser.add_argument("--max-hold-area-pct", type=float, default=10.0)
    parser.add_argument("--hold-prefix", default="hold")
    args = parser.parse_args()

    masters = read_lef_classes(args.lef)
    logic_area = 0.0
    hold_area = 0.0
    hold_cells = 0
    for name, (master, _) in read_components(args.layout).items():
        if kind_of(master, masters) != "logic":
            continue
        logic_area += masters[master]["area"]
        if name.startswith(args.hold_prefix):
            hold_area += masters[master]["area"]
            hold_cells += 1
    if logic_area == 0:
        raise SystemExit(f"{args.layout}: no logic cells read")

    hold_pct = 100.0 * hold_area / logic_area
    print(f"{args.layout}: {hold_cells} hold buffers, {hold_area:.1f} of {logic_area:.1f} um2, {hold_pct:.2f}%")
    if hold_pct >= args.max_hold_area_pct:
        print(f"FAIL: hold buffers take {hold_pct:.2f}% of the logic cell area, limit {args.max_hold_area_pct}%")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
