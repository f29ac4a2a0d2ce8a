#!/usr/bin/env python3
"""Writes a copy of the RTL or a placed quadrant with one register left unreset, for the four-state check."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist  # noqa: E402
import scan_shift  # noqa: E402


# step_index without its reset stays unknown until the first step-cycle
def unreset_rtl(source):
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"(if \(!rst_n \|\| restart_e0\) begin\n\s*index_shadow <= '1;\n)\s*step_index <= '1;\n")
    if not pattern.search(text):
        raise SystemExit("four-state case: the reset of step_index was not found")
    return pattern.sub(r"\1", text)


# The flop behind cluster_dst[0] keeps its own value through an added inverter, so it is never reset
def unreset_netlist(source, models):
    level = scan_shift.Level(source, netlist.read_models(models), {})
    net = "cluster_dst[0]"
    for _ in range(16):
        instance, pin, _ = level.drivers[net]
        if instance == "assign":
            net = pin
            continue
        cell, _ = level.connections[instance]
        if cell.startswith("SDFH"):
            break
        net = level.pin_net(instance, "A", 0)
    else:
        raise SystemExit("four-state case: no flop found behind cluster_dst[0]")
    output = level.pin_net(instance, "QN", 0)
    with open(source) as handle:
        text = handle.read()
    pattern = re.compile(r"(\s\\?" + re.escape(instance) + r"\s+\(.*?\.)D\(([^()]*)\)", re.DOTALL)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"four-state case: no D pin on {instance}")
    # QN holds the complement, so D must see QN inverted for the flop to keep its value
    text = text[:match.start()] + match.group(1) + "D(case_hold_d)" + text[match.end():]
    text = re.sub(r"\n wire ", "\n wire case_hold_d;\n wire ", text, count=1)
    held = f" INVx1_ASAP7_75t_L case_hold (.A({output}),\n    .Y(case_hold_d));\nendmodule"
    return re.sub(r"endmodule\s*$", held, text.rstrip()) + "\n", instance


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--kind", required=True, choices=["rtl", "netlist"])
    parser.add_argument("--source", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    if args.kind == "rtl":
        text = unreset_rtl(args.source)
        what = "step_index"
    else:
        text, what = unreset_netlist(args.source, args.models)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"four-state case {args.kind}: {what} left unreset")


if __name__ == "__main__":
    main()
