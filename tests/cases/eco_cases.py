#!/usr/bin/env python3
"""Cases of the ECO budget check: one change within the budget, and one input for each way to break it"""

import pathlib
import subprocess
import sys
import tempfile

ROOT = pathlib.Path(__file__).resolve().parents[2]
CHECK = ROOT / "scripts" / "eco_changes.py"

LEF = """VERSION 5.8 ;
MACRO INV
  CLASS CORE ;
  SIZE 0.5 BY 0.27 ;
END INV
MACRO INV_BIG
  CLASS CORE ;
  SIZE 1.0 BY 0.27 ;
END INV_BIG
MACRO BUF
  CLASS CORE ;
  SIZE 0.5 BY 0.27 ;
END BUF
MACRO FILL
  CLASS CORE SPACER ;
  SIZE 0.1 BY 0.27 ;
END FILL
MACRO RAM
  CLASS BLOCK ;
  SIZE 20 BY 30 ;
END RAM
END LIBRARY
"""


def component(name, master, x, y, status="PLACED"):
    return f"- {name} {master} + {status} ( {x} {y} ) N ;"


def design(cells):
    lines = ["VERSION 5.8 ;", "DESIGN case ;", "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(cells)} ;"]
    lines += cells
    lines += ["END COMPONENTS", "END DESIGN", ""]
    return "\n".join(lines)


def start_cells():
    cells = [component(f"u{index}", "INV", 540 * index, 0) for index in range(100)]
    cells.append(component("u_ram", "RAM", 0, 10000, "FIXED"))
    cells += [component(f"fill{index}", "FILL", 540 * index, 270) for index in range(20)]
    return cells


def hold_buffers(count):
    return [component(f"hold{index}", "BUF", 540 * index, 540) for index in range(count)]


CASES = {
    # expected failure text, or None for a pass
    "within_budget": (start_cells()[:-20] + hold_buffers(2) + [component("u_new_fill", "FILL", 0, 810)], None),
    "too_many_changes": (
        [component(f"u{index}", "INV_BIG" if index < 5 else "INV", 540 * index, 0) for index in range(100)]
        + [component("u_ram", "RAM", 0, 10000, "FIXED")],
        "cells changed",
    ),
    "macro_moved": (start_cells()[:100] + [component("u_ram", "RAM", 270, 10000, "FIXED")], "macro u_ram changed"),
    "hold_area": (start_cells() + hold_buffers(12), "hold buffers take"),
}


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        folder = pathlib.Path(folder)
        (folder / "case.lef").write_text(LEF)
        (folder / "start.def").write_text(design(start_cells()))
        for name, (cells, expected) in CASES.items():
            (folder / f"{name}.def").write_text(design(cells))
            run = subprocess.run(
                [sys.executable, str(CHECK), str(folder / "start.def"), str(folder / f"{name}.def"),
                 "--lef", str(folder / "case.lef")],
                capture_output=True, text=True)
            if expected is None:
                good = run.returncode == 0 and "ECO budget: PASS" in run.stdout
                outcome = "passed, as it should" if good else "failed a change within the budget"
            else:
                failed = [line for line in run.stdout.splitlines() if line.startswith("FAIL:")]
                good = run.returncode == 1 and any(expected in line for line in failed)
                outcome = f"failed on {expected}, as it should" if good else f"did not fail on {expected}"
            print(f"eco case {name}: {outcome}")
            if not good:
                print(run.stdout + run.stderr)
                failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
