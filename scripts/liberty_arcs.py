#!/usr/bin/env python3
"""usage: liberty_arcs.py OLD.lib NEW.lib SLEW_NS LOAD_PF CELL[/PIN] ...

Input capacitance and delay arcs of some cells in two revisions of a Liberty file.
"""

import re
import sys


def tokens(text):
    # Comments out, continuation backslashes out
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return text


def groups(text, start, end):
    """Yield (kind, name, body_start, body_end) of the groups directly inside text[start:end]."""
    pattern = re.compile(r"(\w+)\s*\(([^)]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            brace = text.find("{", index, end)
            close = text.find("}", index, end)
            if close < 0:
                raise SystemExit("unbalanced braces after %s (%s)" % (match.group(1), match.group(2)))
            if 0 <= brace < close:
                depth += 1
                index = brace + 1
            else:
                depth -= 1
                index = close + 1
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def attribute(text, start, end, name):
    match = re.compile(r"\b%s\s*:\s*\"?([^;\"]+)\"?\s*;" % name).search(text, start, end)
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in re.findall(r"[-+0-9.eE]+", text)]


def table(text, start, end):
    index_1 = re.compile(r"index_1\s*\(([^)]*)\)").search(text, start, end)
    index_2 = re.compile(r"index_2\s*\(([^)]*)\)").search(text, start, end)
    values = re.compile(r"values\s*\((.*?)\)\s*;", re.S).search(text, start, end)
    if not (index_1 and values):
        raise SystemExit("a delay table without index_1 or values")
    slews = numbers(index_1.group(1))
    loads = numbers(index_2.group(1)) if index_2 else [0.0]
    flat = numbers(values.group(1))
    if len(flat) != len(slews) * len(loads):
        raise SystemExit("a delay table of %d values for %d by %d" % (len(flat), len(slews), len(loads)))
    rows = [flat[row * len(loads):(row + 1) * len(loads)] for row in range(len(slews))]
    return slews, loads, rows


def between(axis, value):
    for index in range(len(axis) - 1):
        if value <= axis[index + 1] or index == len(axis) - 2:
            low, high = axis[index], axis[index + 1]
            return index, (value - low) / (high - low)
    raise SystemExit("an axis of one point")


def lookup(slews, loads, rows, slew, load):
    row, row_part = between(slews, slew)
    column, column_part = between(loads, load)
    low = rows[row][column] * (1 - column_part) + rows[row][column + 1] * column_part
    high = rows[row + 1][column] * (1 - column_part) + rows[row + 1][column + 1] * column_part
    return low * (1 - row_part) + high * row_part


TABLES = ("cell_rise", "cell_fall")


def arcs(path, wanted):
    """{(cell, output, related, edge): delay table} for the wanted cells."""
    with open(path) as handle:
        text = tokens(handle.read())
    found = {}
    for kind, name, body_start, body_end in groups(text, 0, len(text)):
        if kind != "library":
            continue
        for cell_kind, cell, cell_start, cell_end in groups(text, body_start, body_end):
            if cell_kind != "cell" or cell not in wanted:
                continue
            found.setdefault((cell,), True)
            for pin_kind, pin, pin_start, pin_end in groups(text, cell_start, cell_end):
                if pin_kind != "pin":
                    continue
                if attribute(text, pin_start, pin_end, "direction") == "input":
                    ranges = []
                    for edge in ("rise", "fall"):
                        match = re.compile(r"\b%s_capacitance_range\s*\(([^)]*)\)" % edge).search(text, pin_start, pin_end)
                        nominal = attribute(text, pin_start, pin_end, "%s_capacitance" % edge)
                        if match:
                            ranges.append(tuple(numbers(match.group(1))))
                        elif nominal:
                            ranges.append((float(nominal), float(nominal)))
                    if ranges:
                        found[(cell, pin)] = ranges
                for timing_kind, _, timing_start, timing_end in groups(text, pin_start, pin_end):
                    if timing_kind != "timing":
                        continue
                    related = attribute(text, timing_start, timing_end, "related_pin")
                    timing_type = attribute(text, timing_start, timing_end, "timing_type") or "combinational"
                    for table_kind, _, table_start, table_end in groups(text, timing_start, timing_end):
                        if table_kind in TABLES:
                            key = (cell, pin, related, timing_type, table_kind)
                            found[key] = table(text, table_start, table_end)
    return found


def heading(columns):
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    for index, column in enumerate(columns):
        print("   %s %s" % ("* -" if index == 0 else "  -", column))


def row(cells):
    for index, cell in enumerate(cells):
        print("   %s %s" % ("* -" if index == 0 else "  -", cell))


def main():
    if len(sys.argv) < 6:
        raise SystemExit(__doc__)
    old_path, new_path = sys.argv[1], sys.argv[2]
    slew, load = float(sys.argv[3]), float(sys.argv[4])
    requests = [request.split("/") for request in sys.argv[5:]]
    cells = {request[0] for request in requests}
    old = arcs(old_path, cells)
    new = arcs(new_path, cells)
    for library in (old, new):
        for cell in cells:
            if (cell,) not in library:
                raise SystemExit("cell %s is missing from a library" % cell)

    print("Input capacitance, the largest and smallest of rise and fall (fF)")
    print()
    heading(("Cell", "Pin", "Old min", "Old max", "New min", "New max", "Max change (%)"))
    for cell in sorted(cells):
        pins = sorted(key[1] for key in old if len(key) == 2 and key[0] == cell)
        for pin in pins:
            if (cell, pin) not in new:
                raise SystemExit("pin %s/%s is missing from %s" % (cell, pin, new_path))
            before = [value for pair in old[(cell, pin)] for value in pair]
            after = [value for pair in new[(cell, pin)] for value in pair]
            row(("``%s``" % cell, pin, "%.2f" % (min(before) * 1000), "%.2f" % (max(before) * 1000),
                 "%.2f" % (min(after) * 1000), "%.2f" % (max(after) * 1000),
                 "%+.1f" % (100.0 * (max(after) - max(before)) / max(before))))
    print()

    print("Delay at an input slew of %g ns and a load of %g pF, and the largest change over the table" % (slew, load))
    print()
    heading(("Cell", "Arc", "Edge", "Old (ps)", "New (ps)", "Change (ps)", "Largest change (ps)"))
    for request in requests:
        cell = request[0]
        pin = request[1] if len(request) > 1 else None
        keys = sorted(key for key in old if len(key) == 5 and key[0] == cell and (pin is None or key[1] == pin))
        if not keys:
            raise SystemExit("no delay arc of %s%s" % (cell, "/" + pin if pin else ""))
        for key in keys:
            if key not in new:
                raise SystemExit("arc %s is missing from %s" % ("/".join(key), new_path))
            before = lookup(*old[key], slew, load) * 1000
            after = lookup(*new[key], slew, load) * 1000
            largest = max((after_value - before_value for old_row, new_row in zip(old[key][2], new[key][2])
                           for before_value, after_value in zip(old_row, new_row)), key=abs) * 1000
            arc = "%s to %s" % (key[2], key[1])
            if key[3] != "combinational":
                arc += " (%s)" % key[3]
            row(("``%s``" % cell, arc, "rise" if key[4] == "cell_rise" else "fall",
                 "%.1f" % before, "%.1f" % after, "%+.1f" % (after - before), "%+.1f" % largest))


if __name__ == "__main__":
    main()
