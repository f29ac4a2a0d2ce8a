#!/usr/bin/env python3
"""Four-state simulation of a level, from its RTL or from a placed netlist."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODEL = "tests/models/asap7_icg_sdfh_model.v"


def design_files(level, path=None):
    if path is None:
        path = "design.json" if level == "xbar_top" else f"designs/{level}.json"
    with open(os.path.join(ROOT, path)) as handle:
        return json.load(handle)["files"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--level", required=True, choices=["xbar_top", "xbar_quadrant", "xbar_global"])
    parser.add_argument("--netlist", help="placed netlist; without it the RTL is simulated")
    parser.add_argument("--block", action="append", default=[], metavar="NAME=NETLIST",
                        help="a hardened block of the netlist and its own placed netlist")
    parser.add_argument("--models", nargs="*", default=[], help="cell models, for a netlist or kit cells in the RTL")
    parser.add_argument("--design", help="design description whose files make the RTL (default the level's own)")
    parser.add_argument("--macro-model", default="tb/fakeram_256x128.sv", help="model of the schedule macro")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="an RTL file taken from elsewhere, for the failing cases")
    parser.add_argument("--out", required=True, help="folder for the file list and the log")
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files} for the file list and {top} for the top")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    start = time.time()
    bench = os.path.join(ROOT, "tests", "four_state", f"{args.level}_tb.sv")

    if args.netlist:
        # Copies, so that a layout run that rewrites a netlist cannot change it under the simulation
        copies = []
        for path in [args.netlist] + [item.split("=", 1)[1] for item in args.block]:
            copies.append(os.path.join(args.out, os.path.basename(path)))
            shutil.copyfile(path, copies[-1])
        models = args.models + [os.path.join(ROOT, CELL_MODEL), os.path.join(ROOT, args.macro_model)]
        known = netlist.read_models(models)
        physical = os.path.join(args.out, "physical_cells.v")
        netlist.write_physical_stubs([netlist.Netlist(copy).top for copy in copies], known, physical)
        # the top's bench takes its sizes from the package
        package = [os.path.join(ROOT, "rtl", "xbar_pkg.sv")] if args.level == "xbar_top" else []
        sources = models + [physical] + package + copies
        what = f"netlist {' '.join([args.netlist] + [item.split('=', 1)[1] for item in args.block])}"
    else:
        replacements = dict(item.split("=", 1) for item in args.replace)
        rtl = design_files(args.level, args.design)
        sources = [replacements.get(path, path) for path in rtl]
        unused = set(replacements) - set(rtl)
        if unused:
            print(f"four-state: no such RTL file to replace: {' '.join(sorted(unused))}")
            return 1
        sources = [os.path.join(ROOT, path) for path in sources]
        # The RTL instantiates kit cells too (clock gates, the reset synchronizer's flops)
        sources += args.models + [os.path.join(ROOT, CELL_MODEL), os.path.join(ROOT, args.macro_model)]
        what = "RTL" + (f" with {', '.join(replacements.values())}" if replacements else "")

    files = os.path.abspath(os.path.join(args.out, "files.f"))
    with open(files, "w") as handle:
        for path in sources + [bench]:
            handle.write(os.path.abspath(path) + "\n")

    log_path = os.path.join(args.out, "simulation.log")
    with open(log_path, "w") as log:
        result = subprocess.run(args.simulate.format(files=files, top="four_state_tb"), shell=True, stdout=log,
                                stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(log_path) as log:
        text = log.read()
    passed = result.returncode == 0 and re.search(r"^FOUR STATE PASS", text, re.MULTILINE)
    for line in [line for line in text.splitlines() if "is unknown" in line][:12]:
        print(line)
    print(f"four-state run of {args.level} ({what}): {'pass' if passed else 'FAIL'}, {seconds:.0f} s "
          f"(log {log_path})")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
