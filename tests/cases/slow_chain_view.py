"""Copies a Liberty view with every chain_in_* setup constraint raised by DELTA ps, a bad input for lane_compose."""
import re
import sys

source, target, delta = sys.argv[1], sys.argv[2], float(sys.argv[3])
pin = None
setup = False
edited = 0
lines = []
with open(source) as stream:
    for line in stream.read().split("\n"):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
        if "timing_type" in line:
            setup = "setup_rising" in line
        value = re.match(r'(\s*values\(")(-?[0-9.]+)("\);)', line)
        if value and setup and pin and pin.startswith("chain_in_"):
            line = f"{value.group(1)}{float(value.group(2)) + delta:.5f}{value.group(3)}"
            edited += 1
        lines.append(line)
if edited != 66:
    sys.exit(f"expected 66 chain_in_* setup values, found {edited}")
with open(target, "w") as stream:
    stream.write("\n".join(lines))
