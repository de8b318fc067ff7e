"""Places of a KLayout DRC report's markers in the top cell of a GDS."""

import argparse
import sys

import klayout.db as db
import klayout.rdb as rdb


def marker_boxes(value):
    if value.is_polygon():
        return [value.polygon().bbox()]
    if value.is_box():
        return [value.box()]
    if value.is_edge_pair():
        return [value.edge_pair().bbox()]
    if value.is_edge():
        return [value.edge().bbox()]
    return []


parser = argparse.ArgumentParser()
parser.add_argument("--gds", required=True)
parser.add_argument("--report", required=True)
args = parser.parse_args()

layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
report = rdb.ReportDatabase("")
report.load(args.report)

places = set()
markers = 0
for item in report.each_item():
    rule = report.category_by_id(item.category_id()).name().strip("'")
    # Deep mode names a cell variant as CELL:orientation
    cell_name = report.cell_by_id(item.cell_id()).name().split(":")[0]
    cell = layout.cell(cell_name)
    if cell is None:
        print(f"FAIL: the report names cell {cell_name}, which the GDS lacks")
        sys.exit(1)

    # Every place of the cell below the top, or the top itself
    transforms = []
    if cell.cell_index() == top.cell_index():
        transforms.append(db.DCplxTrans())
    else:
        instances = top.begin_instances_rec()
        instances.targets = [cell.cell_index()]
        while not instances.at_end():
            transforms.append(instances.dtrans() * instances.inst_dtrans())
            instances.next()

    for value in item.each_value():
        for box in marker_boxes(value):
            markers += 1
            for transform in transforms:
                placed = transform * box
                places.add((rule, cell_name, str(box), placed.left, placed.bottom,
                            placed.right, placed.top))

for rule, cell_name, box, left, bottom, right, upper in sorted(places):
    print(f"{rule}  {cell_name} {box}  at ({left:.2f}, {bottom:.2f}) to ({right:.2f}, {upper:.2f}) um")
print(f"{markers} markers in the report, {len(places)} places in {top.name}")
