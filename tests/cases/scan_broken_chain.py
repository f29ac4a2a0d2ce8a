#!/usr/bin/env python3
"""Writes a copy of a placed netlist with scan chain 3 broken, for the scan shift check to fail on."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import netlist  # noqa: E402
import scan_shift  # noqa: E402

CHAIN = 3


def replace_pin(text, instance, pin, net):
    """Rewrites one pin connection of one instance in the netlist text."""
    pattern = re.compile(r"(\s\\?" + re.escape(instance) + r"\s+\(.*?\.)" + pin + r"\(([^()]*)\)", re.DOTALL)
    match = pattern.search(text)
    if not match:
        raise SystemExit(f"scan case: no pin {pin} on {instance}")
    return text[:match.start()] + match.group(1) + f"{pin}({net})" + text[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--kind", required=True, choices=["enable", "skip"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    level = scan_shift.Level(args.netlist, netlist.read_models(args.models), {})
    flops = level.trace(CHAIN)["flops"]
    middle = len(flops) // 2
    with open(args.netlist) as handle:
        text = handle.read()
    # With SE tied low the chain still traces, but the flop takes D in shift mode and the simulation fails.
    # Skipping a flop leaves it on no chain, and the trace fails.
    if args.kind == "enable":
        text = replace_pin(text, flops[middle], "SE", "1'b0")
    else:
        # flops run from scan_out back, so the SI of flops[middle + 1] is fed by the one before it
        earlier = level.pin_net(flops[middle + 1], "SI", 0)
        text = replace_pin(text, flops[middle], "SI", earlier)
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"scan case {args.kind}: chain {CHAIN}, flop {flops[middle]}")


if __name__ == "__main__":
    main()
