import pathlib
import re
import sys

run_name, final_dir = sys.argv[1], pathlib.Path(sys.argv[2])

# PATHS
# The flow's final timing reports give five paths per path group. A report that is missing or holds
# no path stops the script.
def paths(report):
    text = report.read_text()
    found = []
    for block in text.split("Startpoint: ")[1:]:
        start = block.split()[0]
        end = re.search(r"Endpoint: (\S+)", block)
        slack = re.search(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not end or not slack:
            raise SystemExit(f"{report}: a path without endpoint or slack")
        found.append((float(slack.group(1)), start, end.group(1)))
    if not found:
        raise SystemExit(f"{report}: no path")
    return sorted(found)

print(f"Worst three paths per mode, corner and check, in ps, from the final timing reports of {run_name}.")
for mode in ("func", "shift"):
    for corner in ("ss", "tt", "ff"):
        for check in ("setup", "hold"):
            print(f"\n{mode} {corner.upper()} {check}")
            for slack, start, end in paths(final_dir / f"timing_{mode}_{corner}_{check}.rpt")[:3]:
                print(f"  {slack:9.1f}  {start} -> {end}")
