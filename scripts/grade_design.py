import json
import sys
import tomllib

source, limits, sdc, target = sys.argv[1:5]
with open(source) as stream:
    design = json.load(stream)
with open(limits, "rb") as stream:
    locked = tomllib.load(stream)

periods = {}
for clock in locked["timing"]["clock"]:
    if "func" in clock["modes"]:
        for name in clock["name"]:
            periods[name] = clock["period_ns"]

# A clock that the limits do not name stops the script.
for clock in design["clocks"]:
    clock["period_ns"] = clock["target_ns"] = periods[clock["port"]]
design["flow"]["sdc"] = [sdc]

with open(target, "w") as stream:
    json.dump(design, stream, indent=2)
    stream.write("\n")
