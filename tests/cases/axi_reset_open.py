#!/usr/bin/env python3
"""A copy of the AXI4-Lite slave whose handshakes and responses ignore the control reset pin."""
import argparse
import sys

GATE = " && ports_rst_n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as stream:
        text = stream.read()
    count = text.count(GATE)
    # Three readies, two acceptances and two response valids
    if count != 7:
        sys.exit(f"axi_reset_open: expected 7 uses of ports_rst_n in {args.source}, found {count}")
    with open(args.out, "w") as stream:
        stream.write(text.replace(GATE, ""))
    print(f"axi_reset_open: {count} gates removed")


if __name__ == "__main__":
    main()
