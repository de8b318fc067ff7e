"""Sort the endpoint lists of scripts/path_ends.tcl into path classes.

Usage: path_classes.py TITLE FILE [FILE ...]

Each FILE is one mode and corner (its name, without .tsv, labels it). The
output is reStructuredText: one table per file with the worst slack, the
failing endpoints and their total negative slack of each class, and the worst
paths of each class that fails or comes within 0.3 ns.
"""

import csv
import re
import sys
from pathlib import Path

MACRO_PIN = re.compile(r"\.u_macro/")

# Classes in the order in which they are tried; the first that matches wins
CLASSES = [
    ("reset recovery and removal", lambda s, e, k: k in ("recovery", "removal")),
    ("crossing bounds", lambda s, e, k: k == "path_delay"),
    ("ports", lambda s, e, k: "/" not in s or "/" not in e),
    ("macro read into the pin registers", lambda s, e, k: MACRO_PIN.search(s) is not None),
    ("retry decision into port B",
     lambda s, e, k: s.startswith("u_unwrap.residual") and MACRO_PIN.search(e) is not None),
    ("other macro address, enable and data", lambda s, e, k: MACRO_PIN.search(e) is not None),
    ("clock-gate enables", lambda s, e, k: k == "gating" or e.endswith("/GATE")),
    ("lanes into the tree", lambda s, e, k: s.startswith("u_match.") and e.startswith("u_min_tree.")),
    ("matcher and lanes", lambda s, e, k: e.startswith("u_match.")),
    ("tree into the warp", lambda s, e, k: s.startswith("u_min_tree.") and e.startswith("u_warp.")),
    ("warp", lambda s, e, k: e.startswith("u_warp.")),
    ("minimum tree", lambda s, e, k: e.startswith("u_min_tree.")),
    ("residual test", lambda s, e, k: e.startswith("u_unwrap.")),
    ("vote", lambda s, e, k: e.startswith("u_vote.")),
]

NEAR_NS = 0.3


def classify(start, end, kind):
    for name, rule in CLASSES:
        if rule(start, end, kind):
            return name
    unit = end.split(".", 1)[0].split("/", 1)[0]
    return f"other, into {unit}"


def register(name):
    """A register without its pin name; a macro keeps its pin."""
    if "/" not in name or MACRO_PIN.search(name):
        return name
    return name.rsplit("/", 1)[0]


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    print(sys.argv[1])
    print("=" * len(sys.argv[1]))
    for path in sys.argv[2:]:
        rows = list(csv.DictReader(open(path), delimiter="\t"))
        if not rows:
            sys.exit(f"{path}: no endpoints")
        label = Path(path).stem
        for check in ("max", "min"):
            table = {}
            for row in rows:
                if row["check"] != check:
                    continue
                slack = float(row["slack_ns"])
                name = classify(row["start"], row["end"], row["end_kind"])
                entry = table.setdefault(name, {"worst": slack, "count": 0, "tns": 0.0, "paths": []})
                entry["worst"] = min(entry["worst"], slack)
                if slack < 0:
                    entry["count"] += 1
                    entry["tns"] += slack
                entry["paths"].append((slack, row["start"], row["end"]))
            title = f"{label}, {'setup' if check == 'max' else 'hold'}"
            print()
            print(title)
            print("-" * len(title))
            print()
            if not table:
                print("No endpoint of this check.")
                continue
            print(".. list-table::")
            print("   :header-rows: 1")
            print()
            print("   * - Class\n     - Worst (ns)\n     - Failing\n     - TNS (ns)\n     - Worst path")
            for name, entry in sorted(table.items(), key=lambda item: item[1]["worst"]):
                slack, start, end = min(entry["paths"])
                print(f"   * - {name}\n     - {entry['worst']:+.3f}\n     - {entry['count']}"
                      f"\n     - {entry['tns']:.3f}\n     - ``{register(start)}`` to ``{register(end)}``")
            print()
            for name, entry in sorted(table.items(), key=lambda item: item[1]["worst"]):
                if entry["worst"] >= NEAR_NS:
                    continue
                print(f"Worst paths, {name}:")
                print()
                for slack, start, end in sorted(entry["paths"])[:3]:
                    print(f"- {slack:+.3f} ns, ``{register(start)}`` to ``{register(end)}``")
                print()


main()
