#!/usr/bin/env python3
"""Cells, area and registers of each unit from the synthesis report of
tools/synth_units.tcl (report_cell_usage), as a reStructuredText table.

    tools/unit_table.py CELL_USAGE [TITLE]
"""
import re
import sys

MACRO = "RM_IHPSG13_2P_512x32_c2_bm_bist"


def read_units(path):
    text = open(path).read()
    parts = re.split(r"^=== (.+) ===$", text, flags=re.M)
    if len(parts) < 3:
        sys.exit(f"unit_table: no module sections in {path}")
    units = {}
    whole = None
    for name, body in zip(parts[1::2], parts[2::2]):
        total = re.search(r"^\s+(\d+)\s+([\d.]+) cells$", body, re.M)
        if not total:
            sys.exit(f"unit_table: no cell total for {name}")
        cells, area = int(total.group(1)), float(total.group(2))
        registers = 0
        for count, area_each, cell in re.findall(r"^\s+(\d+)\s+([\d.]+)\s+(\S+)$", body, re.M):
            if cell == MACRO:
                cells -= int(count)
                area -= float(area_each)
            elif re.match(r"sg13g2_s?df", cell):
                registers += int(count)
        if name == "design hierarchy":
            whole = [cells, area, registers]
        else:
            units[name] = [cells, area, registers]
    if whole is None:
        sys.exit(f"unit_table: no design hierarchy section in {path}")
    return units, whole


def main():
    units, whole = read_units(sys.argv[1])
    title = sys.argv[2] if len(sys.argv) > 2 else "Standard cells by unit"
    lanes = [name for name in units if name.startswith("puw_sad_lane")]
    rows = {}
    for name, figures in units.items():
        key = "puw_sad_lane" if name in lanes else name
        row = rows.setdefault(key, [0, 0.0, 0])
        for i in range(3):
            row[i] += figures[i]
    if "puw_sad_lane" in rows and len(lanes) == 1:
        # one module built once serves every lane
        count = int(re.search(r"^\s+(\d+)\s+-\s+puw_sad_lane$", open(sys.argv[1]).read(), re.M).group(1))
        rows["puw_sad_lane"] = [value * count for value in rows["puw_sad_lane"]]
    total = [sum(row[i] for row in rows.values()) for i in range(3)]
    if total[0] != whole[0] or total[2] != whole[2] or abs(total[1] - whole[1]) > 1:
        sys.exit(f"unit_table: the units add up to {total}, the whole design has {whole}")
    print(f".. list-table:: {title}")
    print("   :header-rows: 1\n")
    print("   * - Unit\n     - Cells\n     - Area (um2)\n     - Registers\n     - Share of cells")
    for name, (cells, area, registers) in sorted(rows.items(), key=lambda item: -item[1][0]):
        label = "puw_sad_lane (all lanes)" if name == "puw_sad_lane" else name
        print(f"   * - ``{label}``\n     - {cells:,}\n     - {area:,.0f}\n     - {registers:,}\n     - {100 * cells / total[0]:.1f}%")
    print(f"   * - total\n     - {total[0]:,}\n     - {total[1]:,.0f}\n     - {total[2]:,}\n     - 100%")


main()
