"""Compares a block's abstract LEF with a pin table written by pin_table.py."""
import csv
import re
import sys

from pin_table import FIELDS, table


def main():
    reference, lef = sys.argv[1:3]
    with open(reference) as stream:
        lines = stream.read().splitlines()
    outline = re.search(r"Outline ([0-9.]+) x ([0-9.]+) um", lines[0]) if lines else None
    if outline is None:
        sys.exit(f"compare_pins: FAIL, {reference} has no outline line")
    expected = list(csv.DictReader(line for line in lines if not line.startswith("#")))
    size, found = table(lef)

    misses = []
    if f"{size[0]:.3f}" != outline.group(1) or f"{size[1]:.3f}" != outline.group(2):
        misses.append(f"outline {size[0]:.3f} x {size[1]:.3f} um, table {outline.group(1)} x {outline.group(2)} um")

    # Shapes are compared field by field, grouped by pin name.
    def by_name(rows):
        grouped = {}
        for row in rows:
            grouped.setdefault(row["name"], []).append(tuple(row[field] for field in FIELDS))
        return {name: sorted(shapes) for name, shapes in grouped.items()}

    want = by_name(expected)
    have = by_name(found)
    for name in sorted(set(want) | set(have)):
        if name not in have:
            misses.append(f"{name}: missing")
        elif name not in want:
            misses.append(f"{name}: not in the table")
        elif want[name] != have[name]:
            misses.append(f"{name}: table {want[name]}, LEF {have[name]}")

    matched = len(set(want) & set(have)) - sum(1 for name in want if name in have and want[name] != have[name])
    print(f"pins of {lef} against {reference}: {matched} of {len(want)} match")
    for miss in misses:
        print(f"  MISS {miss}")
    print("compare_pins: FAIL" if misses else "compare_pins: PASS")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
