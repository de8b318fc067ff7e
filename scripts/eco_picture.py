"""Where an ECO changed cells on the routed die, as PNG."""

import argparse
import re
import struct
import zlib

COLOURS = {
    "background": (16, 16, 24),
    "cells": (70, 70, 82),
    "macro": (110, 110, 125),
    "resized": (240, 70, 60),
    "added": (250, 200, 40),
}


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for block in re.split(r"^MACRO ", open(path).read(), flags=re.M)[1:]:
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", block, re.M)
            if size:
                sizes[block.split()[0]] = (float(size.group(1)), float(size.group(2)))
    return sizes


def layout(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    cells = [(name.replace("\\", ""), master, float(x) / units, float(y) / units, orient)
             for name, master, x, y, orient in pattern.findall(section)]
    return die, cells


def changes(report_path):
    found = {}
    for line in open(report_path):
        words = line.split()
        if len(words) >= 2 and words[0] in ("added", "resized"):
            found[words[1].replace("\\", "")] = words[0]
    return found


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n")
        file.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        file.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        file.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("report", help="the ECO's report, with 'added NAME' and 'resized NAME' lines")
    parser.add_argument("picture")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--scale", type=float, default=0.4, help="pixels per micron")
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef)
    die, cells = layout(arguments.def_file)
    changed = changes(arguments.report)
    scale = arguments.scale
    width = int((die[2] - die[0]) * scale)
    height = int((die[3] - die[1]) * scale)
    pixels = [bytearray(bytes(COLOURS["background"]) * width) for _ in range(height)]

    def paint(x, y, box_width, box_height, colour, least=1):
        x0 = int((x - die[0]) * scale)
        y1 = int((die[3] - y) * scale)
        x1 = max(int((x + box_width - die[0]) * scale), x0 + least)
        y0 = min(int((die[3] - y - box_height) * scale), y1 - least)
        for row in range(max(y0, 0), min(y1, height)):
            start = max(x0, 0)
            stop = min(x1, width)
            if stop > start:
                pixels[row][3 * start:3 * stop] = bytes(colour) * (stop - start)

    # Macros and ordinary cells first, then each changed cell as a mark
    # large enough to see at this scale
    marks = []
    found = set()
    for name, master, x, y, orient in cells:
        if master not in sizes or "fill" in master:
            continue
        cell_width, cell_height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            cell_width, cell_height = cell_height, cell_width
        if name in changed:
            marks.append((changed[name], x + cell_width / 2, y + cell_height / 2))
            found.add(name)
        elif master.startswith("RM_"):
            paint(x, y, cell_width, cell_height, COLOURS["macro"])
        else:
            paint(x, y, cell_width, cell_height, COLOURS["cells"])
    missing = sorted(set(changed) - found)
    if missing:
        raise SystemExit(f"{len(missing)} changed cells are not in {arguments.def_file}, first {missing[0]}")
    radius = 6.0 / scale
    for kind, x, y in marks:
        paint(x - radius, y - radius, 2 * radius, 2 * radius, COLOURS[kind])
    write_png(arguments.picture, width, height, pixels)
    counts = {kind: sum(1 for mark in marks if mark[0] == kind) for kind in ("resized", "added")}
    print(f"{counts['resized']} resized (red) and {counts['added']} added (yellow) cells on a die of "
          f"{die[2] - die[0]:.0f} x {die[3] - die[1]:.0f} um")


if __name__ == "__main__":
    main()
