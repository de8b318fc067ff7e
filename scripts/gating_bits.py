#!/usr/bin/env python3
"""Register bits of a synthesized netlist by clock gating.

Usage: gating_bits.py NETLIST [--list]

A register bit is gated when its clock pin is driven by the GCLK output of a
clock-gating cell (sg13g2_slgcp_1 or sg13g2_lgcp_1), and ungated when it is
driven by a clock port. Ungated bits are split by their synthesized name:
those that synthesis built as load-enable registers (a name ending in
$_DFFE_..., an enable that a clock gate could take) and those that load in
every cycle. --list prints the ungated load-enable registers by name.
Exits 1 when the netlist has no register, a register's clock is not found,
or a register's clock comes from neither a gate nor a port.
"""
import collections
import re
import sys

GATES = ("sg13g2_slgcp_1", "sg13g2_lgcp_1")


def main():
    args = [a for a in sys.argv[1:] if not a.startswith("--")]
    if len(args) != 1:
        sys.exit(__doc__)
    text = open(args[0]).read()
    ports = set()
    for kind, body in re.findall(r"\n\s*(input|output)\s+(?:\[[^\]]*\]\s*)?([^;]*);", text):
        if kind == "input":
            ports.update(p.strip() for p in body.split(","))
    instances = re.findall(r"\n\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", text, re.S)
    gated_clocks = set()
    for master, name, body in instances:
        if master in GATES:
            pin = re.search(r"\.GCLK\(\s*([^)]*?)\s*\)", body)
            if not pin:
                sys.exit(f"gating_bits: gate {name} has no GCLK connection")
            gated_clocks.add(pin.group(1))
    counts = collections.Counter()
    enabled = collections.Counter()
    errors = []
    for master, name, body in instances:
        if not re.match(r"sg13g2_s?df", master):
            continue
        pin = re.search(r"\.CLK\(\s*([^)]*?)\s*\)", body)
        if not pin:
            errors.append(f"register {name} ({master}) has no CLK connection")
            continue
        clock = pin.group(1)
        if clock in gated_clocks:
            counts["gated"] += 1
        elif clock in ports:
            if "$_DFFE_" in name:
                counts["ungated_enable"] += 1
                base = re.sub(r"(\[\d+\])*\$.*$", "", name.lstrip("\\"))
                enabled[base] += 1
            else:
                counts["ungated_every_cycle"] += 1
        else:
            errors.append(f"register {name}: clock {clock} is neither a gate output nor a port")
    total = sum(counts.values())
    if total == 0:
        errors.append("no register found")
    for line in errors:
        print("gating_bits: " + line, file=sys.stderr)
    if errors:
        sys.exit(1)
    gates = sum(1 for m, _, _ in instances if m in GATES)
    print(f"netlist            {args[0]}")
    print(f"clock_gates        {gates}")
    print(f"register_bits      {total}")
    for key in ("gated", "ungated_enable", "ungated_every_cycle"):
        print(f"{key:18s} {counts[key]}")
    if "--list" in sys.argv:
        for base, n in sorted(enabled.items()):
            print(f"  {n:5d} {base}")


if __name__ == "__main__":
    main()
