#!/usr/bin/env python3
"""Joins the leaf tables of one build's stages (scripts/leaf_table.tcl) into one table.

usage: leaf_shift.py CORNER TREE.csv ROUTED.csv SIGNED.csv > table.csv

Each row gives a leaf net's mean arrival at the tree stage, routed before the ECO and signed, and
the shifts between them. A leaf that is missing from a later stage (a net that the ECO renamed or
split) is kept with an empty figure. The summary goes to standard error.
"""
import csv
import statistics
import sys


def load(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle))
    if not rows or "mean_ps" not in rows[0]:
        sys.exit(f"leaf shift: {path} is no leaf table")
    return {row["leaf_net"]: row for row in rows}


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    corner = sys.argv[1]
    tree, routed, signed = (load(path) for path in sys.argv[2:5])
    writer = csv.writer(sys.stdout)
    writer.writerow([f"# scripts/leaf_shift.py, {corner}, from {' '.join(sys.argv[2:5])}"])
    writer.writerow(["clock", "leaf_net", "driver_cell", "sinks", "group", "tree_ps", "routed_ps", "signed_ps",
                     "routed_minus_tree_ps", "signed_minus_routed_ps"])
    shifts = []
    for name, row in tree.items():
        tree_ps = float(row["mean_ps"])
        routed_ps = float(routed[name]["mean_ps"]) if name in routed else None
        signed_ps = float(signed[name]["mean_ps"]) if name in signed else None
        first = None if routed_ps is None else routed_ps - tree_ps
        second = None if routed_ps is None or signed_ps is None else signed_ps - routed_ps
        if first is not None and row["group"] == "-" and row["clock"] != "mon_clk":
            shifts.append(first)
        writer.writerow([row["clock"], name, row["driver_cell"], row["sinks"], row["group"], f"{tree_ps:.1f}",
                         "" if routed_ps is None else f"{routed_ps:.1f}",
                         "" if signed_ps is None else f"{signed_ps:.1f}",
                         "" if first is None else f"{first:.1f}", "" if second is None else f"{second:.1f}"])
    if not shifts:
        sys.exit("leaf shift: no unscheduled core_clk or cfg_clk leaf in all three tables")
    print(f"leaf shift {corner}: {len(shifts)} unscheduled pair leaves, routed minus tree stage "
          f"mean {statistics.mean(shifts):.1f} ps, from {min(shifts):.1f} to {max(shifts):.1f} ps; "
          f"{len(tree)} leaves at the tree stage, {len(routed)} routed, {len(signed)} signed", file=sys.stderr)


if __name__ == "__main__":
    main()
