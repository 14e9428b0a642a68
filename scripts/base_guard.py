import re
import sys

HEADER = "layer,datatype,shapes,digest"
ROW = re.compile(r"^(\d+),(\d+),(\d+),([0-9a-f]{64})$")


# DIGEST TABLE
# Comment lines are skipped. Anything else that is neither the header nor a well-formed row
# fails the guard, since a layer that cannot be read cannot be shown to match.
def read_digests(path, faults):
    layers = {}
    header_seen = False
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        faults.append("%s: %s" % (path, error.strerror))
        return layers
    for number, line in enumerate(lines, 1):
        if line.startswith("#"):
            continue
        if not header_seen:
            if line != HEADER:
                faults.append("%s:%d: header is not %s" % (path, number, HEADER))
                return layers
            header_seen = True
            continue
        match = ROW.match(line)
        if not match:
            faults.append("%s:%d: unreadable line '%s'" % (path, number, line))
            continue
        key = (int(match.group(1)), int(match.group(2)))
        if key in layers:
            faults.append("%s:%d: layer %d/%d listed twice" % ((path, number) + key))
            continue
        layers[key] = (int(match.group(3)), match.group(4))
    if not header_seen:
        faults.append("%s: no header" % path)
    elif not layers:
        faults.append("%s: no layers" % path)
    return layers


if len(sys.argv) != 3:
    sys.exit("usage: base_guard.py RECORDED_CSV REBUILT_CSV")
recorded_path, rebuilt_path = sys.argv[1:]
faults = []
recorded = read_digests(recorded_path, faults)
rebuilt = read_digests(rebuilt_path, faults)

# COMPARISON
differing = []
for key in sorted(set(recorded) | set(rebuilt)):
    name = "%d/%d" % key
    if key not in rebuilt:
        differing.append("layer %s: missing in the rebuilt GDS (%d shapes recorded)" % (name, recorded[key][0]))
    elif key not in recorded:
        differing.append("layer %s: not in the record (%d shapes rebuilt)" % (name, rebuilt[key][0]))
    elif recorded[key] != rebuilt[key]:
        differing.append("layer %s: %d shapes recorded, %d rebuilt, digest %s recorded, %s rebuilt" % (
            name, recorded[key][0], rebuilt[key][0], recorded[key][1], rebuilt[key][1]))

for line in faults + differing:
    print(line)
if faults or differing:
    print("base guard: %d of %d layers differ, %d faults in the inputs" % (
        len(differing), len(set(recorded) | set(rebuilt)), len(faults)))
    sys.exit(1)
print("base guard: pass, %d layers equal" % len(recorded))
