#!/usr/bin/env python3
"""Cell counts of a netlist or DEF by threshold flavour and by kind, with the SLVT share."""

import argparse
import re
import sys
from collections import Counter

CELL = re.compile(r"^(?P<base>\w+?)_ASAP7_75t_(?P<vt>SRAM|SL|L|R)$")
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}

# First match wins
KINDS = [
    ("flops", re.compile(r"^(DFF|SDF)")),
    ("latches", re.compile(r"^(DHL|DLL)")),
    ("clock gates", re.compile(r"^ICG")),
    ("buffers and inverters", re.compile(r"^(BUF|INV|CKINV|HB)")),
    ("and-or gates", re.compile(r"^(AO|OA|AOI|OAI)\d")),
    ("ties", re.compile(r"^TIE")),
    ("physical", re.compile(r"^(TAPCELL|FILLER|DECAP)")),
    ("other gates", re.compile(r".")),
]

VERILOG_INSTANCE = re.compile(r"^\s*(?P<master>[A-Za-z_]\w*)\s+(?P<name>\\\S+|[A-Za-z_]\S*)\s*\(")
DEF_COMPONENT = re.compile(r"^\s*-\s+(?P<name>\S+)\s+(?P<master>\S+)")
VERILOG_WORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}


def masters_of(path):
    """Master name of every instance in a structural Verilog netlist or a DEF."""
    masters = []
    with open(path) as stream:
        if path.endswith(".def"):
            inside = False
            for line in stream:
                if line.startswith("COMPONENTS"):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = DEF_COMPONENT.match(line)
                    if match:
                        masters.append(match.group("master"))
        else:
            for line in stream:
                match = VERILOG_INSTANCE.match(line)
                if match and match.group("master") not in VERILOG_WORDS:
                    masters.append(match.group("master"))
    return masters


def kind_of(base):
    for kind, pattern in KINDS:
        if pattern.match(base):
            return kind
    return "other gates"


def count(path):
    flavours = Counter()
    kinds = Counter()
    macros = Counter()
    for master in masters_of(path):
        match = CELL.match(master)
        if not match:
            macros[master] += 1
            continue
        kind = kind_of(match.group("base"))
        if kind == "physical":
            kinds[kind] += 1
            continue
        flavours[FLAVOURS[match.group("vt")]] += 1
        kinds[kind] += 1
    return flavours, kinds, macros


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("files", nargs="+", help="netlists (.v) or placed designs (.def)")
    parser.add_argument("--max-slvt", type=float, default=32.0,
                        help="largest SLVT share of standard cells in percent (default 32)")
    parser.add_argument("--kinds", action="store_true", help="also list cells by kind")
    args = parser.parse_args()

    failed = False
    print(f"{'file':48} {'cells':>7} {'LVT':>7} {'SLVT':>7} {'RVT':>5} {'SLVT %':>7}")
    for path in args.files:
        flavours, kinds, macros = count(path)
        cells = sum(flavours.values())
        share = 100.0 * flavours["SLVT"] / cells if cells else 0.0
        verdict = "" if share <= args.max_slvt else f"  over {args.max_slvt:g}%"
        failed |= share > args.max_slvt or cells == 0
        print(f"{path:48} {cells:7d} {flavours['LVT']:7d} {flavours['SLVT']:7d} "
              f"{flavours['RVT']:5d} {share:7.1f}{verdict}")
        if args.kinds:
            for kind, _ in KINDS:
                if kinds[kind]:
                    print(f"    {kind:24} {kinds[kind]:7d}")
            for master, number in sorted(macros.items()):
                print(f"    {master:24} {number:7d}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
