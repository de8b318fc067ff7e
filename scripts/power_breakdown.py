#!/usr/bin/env python3
"""Break a sign-off power run down by group and by unit, with the activity behind it.

Reads a sign-off run folder (power/instances.tsv, activity/activity.tcl,
layout/final.v and layout/final.def) and writes reStructuredText tables.
"""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

SEQUENTIAL = re.compile(r"^sg13g2_s?df")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
MACRO = re.compile(r"^RM_IHPSG13")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO", "A_DOUT", "B_DOUT"}


def read_netlist(path):
    text = Path(path).read_text()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
        master, name, body = match.groups()
        if master in ("module", "wire", "input", "output", "inout", "assign"):
            continue
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body):
            net = net.strip()
            if net:
                pins[pin] = net.lstrip("\\").strip()
        cells[name.lstrip("\\")] = (master, pins)
    if not cells:
        sys.exit(f"no cells read from {path}")
    return cells


def read_power(path):
    rows = {}
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].startswith("instance\tcell"):
        sys.exit(f"unexpected header in {path}")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 6:
            sys.exit(f"unparsed line in {path}: {line}")
        rows[fields[0]] = (fields[1], float(fields[5]) * 1e3)
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for line in Path(path).read_text().splitlines():
        match = pattern.match(line)
        if match:
            name = match.group(1).replace("\\", "")
            activity[name] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        sys.exit(f"no activity read from {path}")
    return activity


def clock_wire_um(def_path, clock_nets):
    """Routed length of the clock nets in a DEF, in um."""
    units = 1000.0
    total = 0.0
    inside = False
    current = None
    point = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("NETS "):
                inside = True
            elif line.startswith("END NETS"):
                break
            elif inside:
                stripped = line.strip()
                if stripped.startswith("- "):
                    current = stripped.split()[1].replace("\\", "")
                if current in clock_nets and ("ROUTED" in stripped or stripped.startswith("NEW")):
                    previous = None
                    for x_text, y_text in point.findall(stripped):
                        x = previous[0] if x_text == "*" else float(x_text)
                        y = previous[1] if y_text == "*" else float(y_text)
                        if previous is not None:
                            total += abs(x - previous[0]) + abs(y - previous[1])
                        previous = (x, y)
    return total / units


def unit_of(name):
    if not name.startswith("u_"):
        return None
    unit = name.split(".")[0]
    if unit == "u_match" and ".u_lane." in name:
        return "u_match lanes"
    return unit


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("run", type=Path, help="sign-off run folder")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()
    run = arguments.run

    cells = read_netlist(run / "layout/final.v")
    power = read_power(run / "power/instances.tsv")
    activity = read_activity(run / "activity/activity.tcl")
    report = json.loads((run / "report.json").read_text())
    figures = report["figures"]

    missing = [name for name in power if name not in cells and not name.startswith(("FILLER", "TAP", "ANTENNA"))]
    if missing:
        sys.exit(f"{len(missing)} powered instances not in the netlist, such as {missing[0]}")

    # Nets: driver and readers
    driver = {}
    readers = collections.defaultdict(list)
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
            else:
                readers[net].append((name, pin))

    def kind(name):
        master = cells[name][0]
        if MACRO.match(master):
            return "macro"
        if CLOCK_GATE.match(master):
            return "gate"
        if SEQUENTIAL.match(master):
            return "register"
        return "logic"

    # Clock network: every cell between a clock port and the clock pins
    clock_cells = set()
    clock_nets = set()
    stack = [net for net in ("clk", "hclk")]
    while stack:
        net = stack.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for reader, pin in readers.get(net, []):
            master = cells[reader][0]
            if pin in ("CLK", "A_CLK", "B_CLK") and kind(reader) in ("register", "macro"):
                continue
            clock_cells.add(reader)
            for out_pin, out_net in cells[reader][1].items():
                if out_pin in OUTPUT_PINS:
                    stack.append(out_net)

    def group(name):
        if name in clock_cells:
            return "clock network"
        kind_name = kind(name)
        return {"macro": "macros", "register": "sequential", "gate": "clock network"}.get(kind_name, "combinational")

    # Unit of a cell without a name: the units of the registers, macros and
    # clock pins that its output reaches, the largest share of power winning
    reach = {}

    def reached(name):
        if name in reach:
            return reach[name]
        reach[name] = collections.Counter()
        counter = collections.Counter()
        for out_pin, out_net in cells[name][1].items():
            if out_pin not in OUTPUT_PINS:
                continue
            for reader, _ in readers.get(out_net, []):
                unit = unit_of(reader)
                if kind(reader) in ("register", "macro") and unit:
                    counter[unit] += 1
                elif unit and kind(reader) != "logic":
                    counter[unit] += 1
                else:
                    counter.update(reached(reader))
        total = sum(counter.values()) or 1
        reach[name] = collections.Counter({unit: count / total for unit, count in counter.items()})
        return reach[name]

    sys.setrecursionlimit(100000)
    unit_power = collections.defaultdict(lambda: collections.Counter())
    group_power = collections.Counter()
    cell_count = collections.defaultdict(lambda: collections.Counter())
    for name, (master, milliwatts) in power.items():
        if name not in cells:
            group_power["combinational"] += milliwatts
            unit_power["fill, taps, antennas"]["combinational"] += milliwatts
            continue
        group_name = group(name)
        group_power[group_name] += milliwatts
        unit = unit_of(name)
        if unit is None:
            shares = reached(name)
            if not shares:
                unit = "ports and ties"
            elif max(shares.values()) < 0.5 and group_name == "clock network":
                unit = "clock trunk"
            else:
                unit = shares.most_common(1)[0][0]
        unit_power[unit][group_name] += milliwatts
        cell_count[unit][group_name] += 1

    groups = ["macros", "clock network", "sequential", "combinational"]
    total = sum(group_power.values())
    out = []
    if arguments.title:
        out += [arguments.title, "=" * len(arguments.title), ""]
    out += [".. list-table:: Power by group (mW)", "   :header-rows: 1", "",
            "   * - Group", "     - This breakdown", "     - Sign-off figure"]
    figure_names = {"macros": "macro_power_mw", "clock network": "clock_power_mw",
                    "sequential": "sequential_power_mw", "combinational": "combinational_power_mw"}
    for group_name in groups:
        out += [f"   * - {group_name}", f"     - {group_power[group_name]:.2f}",
                f"     - {figures[figure_names[group_name]]:.2f}"]
    out += ["   * - total", f"     - {total:.2f}", f"     - {figures['power_mw']:.2f}", ""]

    out += [".. list-table:: Power by unit (mW)", "   :header-rows: 1", "",
            "   * - Unit", "     - Macros", "     - Clock network", "     - Sequential", "     - Combinational",
            "     - Total", "     - Registers"]
    for unit in sorted(unit_power, key=lambda key: -sum(unit_power[key].values())):
        values = unit_power[unit]
        out += [f"   * - {unit}"] + [f"     - {values[g]:.2f}" for g in groups] + \
               [f"     - {sum(values.values()):.2f}", f"     - {cell_count[unit]['sequential']}"]
    out.append("")

    # Registers behind each clock gate, traced through the clock buffers
    behind = collections.Counter()
    behind_unit = collections.defaultdict(collections.Counter)
    gated_registers = set()
    for name, (master, pins) in cells.items():
        if kind(name) != "register":
            continue
        net = pins.get("CLK")
        hops = 0
        while net in driver and hops < 64:
            source = driver[net]
            if kind(source) == "gate":
                behind[source] += 1
                behind_unit[source][unit_of(name) or "other"] += 1
                gated_registers.add(name)
                break
            net = cells[source][1].get("A")
            hops += 1
    # Registers: clock pin toggles per clock edge, gated or free
    clk_rate = activity["clk"][0]
    register_rows = collections.defaultdict(lambda: [0, 0, 0.0, 0.0, 0.0])
    for name, (master, pins) in cells.items():
        if kind(name) != "register":
            continue
        unit = unit_of(name) or "other"
        row = register_rows[unit]
        clock = activity.get(f"{name}.CLK", (0.0, 0.0))[0]
        data = activity.get(f"{name}.Q", (0.0, 0.0))[0]
        row[0] += 1
        if name in gated_registers:
            row[1] += 1
        row[2] += clock / clk_rate
        row[3] += data / clk_rate
        row[4] += power.get(name, ("", 0.0))[1]
    out += [".. list-table:: Registers: clock edges and output changes per core clock edge", "   :header-rows: 1", "",
            "   * - Unit", "     - Registers", "     - Behind a clock gate", "     - Clock pin duty",
            "     - Output change rate", "     - Power (mW)"]
    for unit in sorted(register_rows, key=lambda key: -register_rows[key][4]):
        count, gated, clock, data, milliwatts = register_rows[unit]
        out += [f"   * - {unit}", f"     - {count}", f"     - {gated}", f"     - {clock / count:.3f}",
                f"     - {data / count:.4f}", f"     - {milliwatts:.2f}"]
    out.append("")

    # Clock gates: enable duty and registers behind each, by unit
    by_unit = collections.defaultdict(lambda: [0, 0, 0.0, 1.0, 0.0])
    for name in (name for name in cells if kind(name) == "gate"):
        duty = activity.get(f"{name}.GATE", (0.0, float("nan")))[1]
        unit = behind_unit[name].most_common(1)[0][0] if behind[name] else "none"
        row = by_unit[unit]
        row[0] += 1
        row[1] += behind[name]
        row[2] += duty * behind[name]
        row[3] = min(row[3], duty)
        row[4] = max(row[4], duty)
    out += [".. list-table:: Clock gates by unit", "   :header-rows: 1", "",
            "   * - Unit", "     - Gates", "     - Registers behind", "     - Enable duty, mean by register",
            "     - Enable duty, range"]
    for unit, (count, registers, weighted, low, high) in sorted(by_unit.items(), key=lambda item: -item[1][1]):
        out += [f"   * - {unit}", f"     - {count}", f"     - {registers}",
                f"     - {weighted / max(registers, 1):.3f}", f"     - {low:.3f} to {high:.3f}"]
    out.append("")

    # Macros: port enables and power
    out += [".. list-table:: Macros: enable duty of each port", "   :header-rows: 1", "",
            "   * - Macro", "     - A enable", "     - A writes", "     - B enable", "     - B writes", "     - Power (mW)"]
    for name in sorted(name for name in cells if kind(name) == "macro"):
        def duty(pin):
            return activity.get(f"{name}.{pin}", (0.0, float("nan")))[1]
        out += [f"   * - {name}", f"     - {duty('A_MEN'):.3f}", f"     - {duty('A_WEN'):.3f}",
                f"     - {duty('B_MEN'):.3f}", f"     - {duty('B_WEN'):.3f}", f"     - {power[name][1]:.2f}"]
    out.append("")

    # Clock tree
    buffers = [name for name in clock_cells if kind(name) == "logic"]
    wire = clock_wire_um(run / "layout/final.def", clock_nets)
    sizes = collections.Counter(cells[name][0] for name in buffers)
    out += [f"Clock network: {len(buffers)} buffers and inverters "
            f"({', '.join(f'{count} {master}' for master, count in sorted(sizes.items()))}), "
            f"{len([name for name in clock_cells if kind(name) == 'gate'])} clock gates, "
            f"{wire:,.0f} um of routed clock wire.", ""]
    print("\n".join(out))


if __name__ == "__main__":
    main()
