"""Picture of the ECO's new cells among the routed layout's cells, as PNG."""

import argparse
import re
import struct
import zlib

SCALE = 3  # pixels per micron
MARGIN = 40.0  # microns around the new cells

COLOURS = {
    "fill": (40, 40, 48),
    "cell": (120, 120, 130),
    "register": (70, 130, 230),
    "new": (240, 70, 60),
}


def cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
        for block in re.split(r"^MACRO ", open(path).read(), flags=re.M)[1:]:
            size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", block, re.M)
            if size:
                sizes[block.split()[0]] = (float(size.group(1)), float(size.group(2)))
    return sizes


def components(def_path):
    text = open(def_path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS "):text.index("END COMPONENTS")]
    pattern = re.compile(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)")
    for name, master, x, y, orient in pattern.findall(section):
        yield name.replace("\\", ""), master, float(x) / units, float(y) / units, orient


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
    parser.add_argument("picture")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--new", default="eco1_", help="name prefix of the new cells")
    parser.add_argument("--registers", default="u_vote.count_level_q", help="name prefix of the changed registers")
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef)
    cells = []
    for name, master, x, y, orient in components(arguments.def_file):
        if master not in sizes:
            continue
        width, height = sizes[master]
        if orient in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        if name.startswith(arguments.new):
            kind = "new"
        elif name.startswith(arguments.registers):
            kind = "register"
        elif "fill" in master:
            kind = "fill"
        else:
            kind = "cell"
        cells.append((kind, x, y, width, height))

    new = [cell for cell in cells if cell[0] == "new"]
    if not new:
        raise SystemExit(f"no cell named {arguments.new}* in {arguments.def_file}")
    left = min(cell[1] for cell in new) - MARGIN
    bottom = min(cell[2] for cell in new) - MARGIN
    right = max(cell[1] + cell[3] for cell in new) + MARGIN
    top = max(cell[2] + cell[4] for cell in new) + MARGIN
    width = int((right - left) * SCALE)
    height = int((top - bottom) * SCALE)
    pixels = [bytearray(b"\x10\x10\x18" * width) for _ in range(height)]

    # Fill and ordinary cells first, so that the marked ones lie on top
    order = {"fill": 0, "cell": 1, "register": 2, "new": 3}
    for kind, x, y, cell_width, cell_height in sorted(cells, key=lambda cell: order[cell[0]]):
        x0 = int((x - left) * SCALE) + 1
        x1 = int((x + cell_width - left) * SCALE) - 1
        y0 = int((top - y - cell_height) * SCALE) + 1
        y1 = int((top - y) * SCALE) - 1
        if x1 < 0 or y1 < 0 or x0 >= width or y0 >= height:
            continue
        colour = bytes(COLOURS[kind])
        for row in range(max(y0, 0), min(y1, height)):
            start = max(x0, 0)
            stop = min(x1, width)
            if stop > start:
                pixels[row][3 * start:3 * stop] = colour * (stop - start)
    write_png(arguments.picture, width, height, pixels)
    print(f"{len(new)} new cells in a view of {right - left:.0f} x {top - bottom:.0f} um")


if __name__ == "__main__":
    main()
