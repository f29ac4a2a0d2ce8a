#!/usr/bin/env python3
"""Writes a copy of the wide-macro derivative's schedule store with one read-modify-write hazard left open."""

import argparse
import os

ADDRESS = "assign addr = (write || load_read[macro]) ? step_q : addr_q;"
KEEP = "keep_open <= load_read;"

# Each kind replaces one line of the store, which must occur exactly once.
KINDS = {
    # the load read takes the step read's address when the two meet
    "read_address": (ADDRESS, "assign addr = (write || (load_read[macro] && !read_open)) ? step_q : addr_q;"),
    # the write takes the step read's address when the two meet
    "write_address": (ADDRESS, "assign addr = ((write && !read_open) || load_read[macro]) ? step_q : addr_q;"),
    # the shadow gate never opens for a load read
    "keep_closed": (KEEP, "keep_open <= '0;"),
    # the shadow gate opens a cycle late, at the write
    "keep_late": (KEEP, "keep_late <= load_read;\n    keep_open <= keep_late;"),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--kind", required=True, choices=sorted(KINDS))
    parser.add_argument("--source", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    old, new = KINDS[args.kind]
    if text.count(old) != 1:
        raise SystemExit(f"wide store case {args.kind}: '{old}' not found exactly once in {args.source}")
    text = text.replace(old, new)
    if args.kind == "keep_late":
        text = text.replace("  logic [PHYSICAL-1:0]               load_read;\n",
                            "  logic [PHYSICAL-1:0]               load_read;\n"
                            "  logic [PHYSICAL-1:0]               keep_late;\n", 1)
        if "logic [PHYSICAL-1:0]               keep_late;" not in text:
            raise SystemExit(f"wide store case keep_late: no declaration of load_read in {args.source}")

    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"wide store case {args.kind}: {args.out}")


if __name__ == "__main__":
    main()
