# Read-back of the hand-off GDS against the LEF

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--lef", required=True)
parser.add_argument("--top", required=True, help="the block's cell name")
parser.add_argument("--layers", required=True, help="the kit's KLayout layer properties (.lyp)")
arguments = parser.parse_args()

failures = 0


def result(name, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
    if not passed:
        failures += 1


# Layer names
names = {}
for properties in ElementTree.parse(arguments.layers).getroot().iter("properties"):
    name = properties.findtext("name")
    source = properties.findtext("source") or ""
    match = re.match(r"(\d+)/(\d+)", source)
    if name and match:
        names[(int(match.group(1)), int(match.group(2)))] = name
lower_metals = {number: name.split(".")[0] for (number, _), name in names.items()
                if name.split(".")[0] in ("Metal1", "Metal2", "Metal3", "Metal4")}
if len(lower_metals) != 4:
    print(f"FAIL layers: Metal1 to Metal4 not found in {arguments.layers}")
    sys.exit(1)

# Macro size
size = None
with open(arguments.lef) as lef:
    for line in lef:
        match = re.match(r"\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line)
        if match:
            size = (float(match.group(1)), float(match.group(2)))
            break
if size is None:
    print(f"FAIL lef: no SIZE in {arguments.lef}")
    sys.exit(1)

# Keep-out: the corner at the origin that the LEF leaves free of obstructions on
# each of Metal1 to Metal4. Its obstructions there are an L of two rectangles.
openings = {}
with open(arguments.lef) as lef:
    in_obs = False
    layer = None
    for line in lef:
        if re.match(r"\s*OBS\s*$", line):
            in_obs = True
        elif in_obs and re.match(r"\s*END\s*$", line):
            in_obs = False
        elif in_obs:
            match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
            if match and layer in ("Metal1", "Metal2", "Metal3", "Metal4"):
                left, bottom = float(match.group(1)), float(match.group(2))
                width, height = openings.get(layer, (None, None))
                if bottom == 0 and left > 0:
                    width = left if width is None else min(width, left)
                if left == 0 and bottom > 0:
                    height = bottom if height is None else min(height, bottom)
                if left == 0 and bottom == 0:
                    width, height = 0.0, 0.0
                openings[layer] = (width, height)
closed = [name for name in ("Metal1", "Metal2", "Metal3", "Metal4")
          if None in openings.get(name, (None, None)) or 0.0 in openings[name]]
if closed:
    print(f"FAIL lef: no keep-out opening at the origin on {', '.join(closed)}")
    sys.exit(1)

layout = kdb.Layout()
layout.read(arguments.gds)
dbu = layout.dbu

# Top cell and outline
tops = layout.top_cells()
design = arguments.top
result("top_cell", len(tops) == 1 and tops[0].name == design,
       f"{len(tops)} top cells: {', '.join(cell.name for cell in tops[:5])}")
top = layout.cell(design)
if top is None:
    print(f"GDS read-back failed: no cell {design}")
    sys.exit(1)

box = top.bbox()
wanted = kdb.Box(0, 0, round(size[0] / dbu), round(size[1] / dbu))
offsets = [abs(box.left - wanted.left), abs(box.bottom - wanted.bottom),
           abs(box.right - wanted.right), abs(box.top - wanted.top)]
result("outline", max(offsets) <= 1,
       f"bounding box {box.left * dbu:.3f} {box.bottom * dbu:.3f} {box.right * dbu:.3f} {box.top * dbu:.3f} um, "
       f"LEF size {size[0]:.3f} x {size[1]:.3f} um, largest offset {max(offsets)} units of {dbu} um")

# Cells: every cell that the block places carries shapes or cells of its own. The
# kit's SRAM layout holds a few empty cells inside the macro, so only the
# cells placed in the block itself are tested.
placed = {}
for instance in top.each_inst():
    name = instance.cell.name
    placed[name] = placed.get(name, 0) + instance.size()
kinds = {"standard cells": 0, "vias": 0, "macros": 0}
for name, count in placed.items():
    kind = "standard cells" if name.startswith("sg13g2_") else "vias" if name.startswith("VIA_") else "macros"
    kinds[kind] += count
macros = [f"{count} {name}" for name, count in sorted(placed.items())
          if not name.startswith(("sg13g2_", "VIA_"))]
print(f"INFO cells: {layout.cells()} in the file, {len(list(top.called_cells()))} under {design}, "
      f"{len(placed)} placed in {design}: " + ", ".join(f"{count} {kind}" for kind, count in kinds.items()))
print(f"INFO macros: {', '.join(macros) or 'none'}")
empty = [name for name in sorted(placed) if layout.cell(name).is_empty()]
result("cells_merged", not empty,
       f"{len(empty)} empty cells placed in {design} {', '.join(empty[:5])}" if empty
       else f"every cell placed in {design} has its layout")

# Layers
layers = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if not top.begin_shapes_rec(index).at_end():
        layers.append((info.layer, info.datatype))
layers.sort()
print(f"INFO layers: {len(layers)} in use")
for layer in layers:
    print(f"INFO layer {layer[0]}/{layer[1]}: {names.get(layer, 'not in the kit layer table')}")
unknown = [f"{layer}/{datatype}" for layer, datatype in layers if (layer, datatype) not in names]
result("layers_known", not unknown,
       f"{len(unknown)} layers outside the kit table" + (f": {' '.join(unknown)}" if unknown else ""))

# Keep-out on Metal1 to Metal4, every datatype, against the LEF's opening
intruding = []
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.layer not in lower_metals:
        continue
    width, height = openings[lower_metals[info.layer]]
    corner = kdb.Box(0, 0, round(width / dbu), round(height / dbu))
    region = kdb.Region(top.begin_shapes_rec_overlapping(index, corner)) & kdb.Region(corner)
    region.merge()
    if not region.is_empty():
        extent = region.bbox()
        intruding.append(f"{names.get((info.layer, info.datatype), info.to_s())} "
                         f"{region.area() * dbu * dbu:.2f} um2 within "
                         f"({extent.left * dbu:.2f}, {extent.bottom * dbu:.2f}) to "
                         f"({extent.right * dbu:.2f}, {extent.top * dbu:.2f})")
openings_text = ", ".join(f"{name} {width:.2f} x {height:.2f}" for name, (width, height) in sorted(openings.items()))
result("keepout", not intruding,
       f"LEF openings {openings_text} um, Metal1 to Metal4 shapes inside: "
       + ("; ".join(intruding) if intruding else "none"))

if failures:
    print(f"GDS read-back failed: {failures} items")
    sys.exit(1)
print("GDS read-back passed")
