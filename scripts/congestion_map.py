#!/usr/bin/env python3
"""Congestion map of a placed partition: cells, macros and the router's overflowing gcells, as a PNG."""

import argparse
import re
import struct
import zlib

import numpy

SCALE = 4
BACKGROUND = (255, 255, 255)
CELL = (170, 170, 170)
MACRO = (70, 110, 170)
OVERFLOW = [(255, 190, 0), (255, 110, 0), (220, 0, 0)]


def macro_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M).group(1)
    placed = []
    for master, x, y, orientation in re.findall(r"- \S+ (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        placed.append((master, int(x) / units, int(y) / units, orientation))
    return die, placed


def read_congestion(path):
    text = open(path).read()
    found = []
    for usage, box in re.findall(r"congestion:(\d+)\s+bbox = (\([^)]*\) - \([^)]*\))", text):
        numbers = [float(value) for value in re.findall(r"[\d.]+", box)]
        found.append((int(usage), numbers))
    return found


def write_png(path, image):
    height, width, _ = image.shape
    rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--congestion", required=True, help="the router's congestion report")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    parser.add_argument("--cell-lef", action="append", default=[], help="LEF with the cells' sizes")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    die, placed = read_def(args.def_file)
    macros = macro_sizes(args.lef)
    cells = macro_sizes(args.cell_lef)
    found = read_congestion(args.congestion)
    width = int(round(die[2] * SCALE))
    height = int(round(die[3] * SCALE))
    image = numpy.full((height, width, 3), BACKGROUND, dtype=numpy.uint8)

    def fill(x0, y0, x1, y1, colour):
        left, right = int(x0 * SCALE), max(int(x0 * SCALE) + 1, int(round(x1 * SCALE)))
        bottom, top = int(y0 * SCALE), max(int(y0 * SCALE) + 1, int(round(y1 * SCALE)))
        image[max(0, height - top):max(0, height - bottom), max(0, left):right] = colour

    # Cells, then macros over them
    for master, x, y, orientation in placed:
        if master in macros:
            continue
        size = cells.get(master)
        if size:
            fill(x, y, x + size[0], y + size[1], CELL)
    for master, x, y, orientation in placed:
        if master in macros:
            size = macros[master]
            if orientation in ("E", "W", "FE", "FW"):
                size = size[::-1]
            fill(x, y, x + size[0], y + size[1], MACRO)

    # Gcells over capacity, by how far over
    for usage, (x0, y0, x1, y1) in found:
        fill(x0, y0, x1, y1, OVERFLOW[min(usage, len(OVERFLOW)) - 1])

    write_png(args.out, image)
    print(f"congestion map: {len(found)} gcell edges over capacity, {args.out}")


if __name__ == "__main__":
    main()
