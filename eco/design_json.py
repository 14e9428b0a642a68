import json
import os
import sys

copy_root = sys.argv[1]
with open("design.json") as source:
    design = json.load(source)
prefix = os.path.relpath(os.path.join(copy_root, "root"))
design["files"] = [os.path.join(prefix, path) for path in design["files"]]
with open(os.path.join(copy_root, "design.json"), "w") as target:
    json.dump(design, target, indent=2)
    target.write("\n")
