#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys
import time

DESIGN = "amxeq_slice"


def run(label, command, out, env=None):
    start = time.time()
    log = os.path.join(out, label + ".log")
    with open(log, "w") as stream:
        status = subprocess.call(command, stdout=stream, stderr=subprocess.STDOUT, env=env)
    seconds = time.time() - start
    print("%-8s %6.0f s  %s" % (label, seconds, log), flush=True)
    if status != 0:
        sys.exit("metal eco: step %s failed, see %s" % (label, log))
    return seconds


def net_entries(path):
    """The DEF split around its NETS section, and that section's entries by net name."""
    with open(path) as stream:
        lines = stream.readlines()
    begin = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    entries = []
    current = None
    for line in lines[begin + 1:end]:
        if line.startswith("    - "):
            current = [line.split()[1], [line]]
            entries.append(current)
        else:
            current[1].append(line)
    return lines[:begin + 1], entries, lines[end:]


# SPLICE
# The routed nets' entries of the scratch DEF, connections and wiring, replace theirs in the DEF
# that the scratch session started from. Every other line of that DEF stays as it was.
def splice(source, scratch, nets, target):
    head, entries, tail = net_entries(source)
    _, routed, _ = net_entries(scratch)
    routed = {name: text for name, text in routed}
    missing = sorted(nets - set(routed))
    if missing:
        sys.exit("metal eco: nets missing from the scratch DEF: " + ", ".join(missing))
    replaced = 0
    with open(target + ".part", "w") as stream:
        stream.writelines(head)
        for name, text in entries:
            if name in nets:
                text = routed[name]
                replaced += 1
            stream.writelines(text)
        stream.writelines(tail)
    if replaced != len(nets):
        sys.exit("metal eco: %d of %d nets found in %s" % (replaced, len(nets), source))
    os.replace(target + ".part", target)
    return replaced


def read_set(path):
    return {line.split()[0] for line in open(path) if line.strip()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="final folder of the base")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--rename", default="")
    parser.add_argument("--mapping", help="an existing mapping, in place of a new one")
    parser.add_argument("--threads", default="4")
    parser.add_argument("--libs", help="folder for the unpacked Liberty", default="build")
    args = parser.parse_args()
    out = os.path.abspath(args.out)
    base = os.path.abspath(args.base)
    os.makedirs(out, exist_ok=True)
    openroad = ["openroad", "-no_init", "-exit", "-threads", args.threads]
    env = dict(os.environ, MAP_BASE=base, MAP_PATCH=args.patch, MAP_RENAME=args.rename,
               MAP_OUT=os.path.join(out, "map"), MAP_LIBS=os.path.abspath(args.libs),
               METAL_BASE=base, METAL_OUT=out)
    times = {}

    # MAPPING
    mapping = args.mapping or os.path.join(out, "map", "mapping.csv")
    if not args.mapping:
        times["map"] = run("map", openroad + ["scripts/metal_eco_map.tcl"], out, env)
    env["METAL_MAPPING"] = os.path.abspath(mapping)

    # CHANGE, ROUTE, SPLICE
    times["apply"] = run("apply", openroad + ["flow/metal_eco.tcl"], out, dict(env, METAL_STEP="apply"))
    times["route"] = run("route", openroad + ["flow/metal_eco.tcl"], out, dict(env, METAL_STEP="route"))
    changed = read_set(os.path.join(out, "changed_nets.txt"))
    splice(os.path.join(out, "patched.def"), os.path.join(out, "scratch.def"), changed, os.path.join(out, "final.def"))

    # CHECK AND REPAIR
    # Markers that the checker finds on changed nets become keep-outs, and only the nets in them
    # are routed again, from the spliced DEF.
    keepouts = os.path.join(out, "keepouts.txt")
    open(keepouts, "w").close()
    for repair in range(6):
        label = "check%d" % repair
        times[label] = run(label, openroad + ["flow/metal_eco.tcl"], out, dict(env, METAL_STEP="check"))
        markers = [line.split() for line in open(os.path.join(out, "markers.txt")) if line.strip()]
        print("         %d markers on changed nets" % len(markers), flush=True)
        if not markers or repair == 5:
            break
        with open(keepouts, "a") as stream:
            stream.writelines(" ".join(marker[:5]) + "\n" for marker in markers)
        nets = {net for marker in markers for net in marker[5].split(",")}
        with open(os.path.join(out, "repair_nets.txt"), "w") as stream:
            stream.writelines(net + "\n" for net in sorted(nets))
        label = "repair%d" % (repair + 1)
        times[label] = run(label, openroad + ["flow/metal_eco.tcl"], out,
                           dict(env, METAL_STEP="route", METAL_DEF=os.path.join(out, "final.def"),
                                METAL_NETS=os.path.join(out, "repair_nets.txt"), METAL_KEEPOUT=keepouts))
        splice(os.path.join(out, "final.def"), os.path.join(out, "scratch.def"), nets, os.path.join(out, "final.def"))
    if markers:
        sys.exit("metal eco: %d markers left on changed nets, see %s" % (len(markers), os.path.join(out, "markers.txt")))
    replaced = len(changed)

    # FINAL DATABASE, GDS, SLACK
    times["finish"] = run("finish", openroad + ["flow/metal_eco.tcl"], out, dict(env, METAL_STEP="finish"))
    final = os.path.join(out, "final")
    times["gds"] = run("gds", ["klayout", "-zz", "-rd", "design=" + DESIGN,
                               "-rd", "def_file=" + os.path.join(final, DESIGN + ".def"),
                               "-rd", "gds_file=" + os.path.join(final, DESIGN + ".gds"),
                               "-r", "flow/stream_gds.py"], out)
    times["slack"] = run("slack", openroad + ["scripts/metal_eco_map.tcl"], out,
                         dict(env, MAP_STEP="slack", MAP_BASE=final, MAP_MAPPING=env["METAL_MAPPING"],
                              MAP_OUT=final))
    summary = ["changed nets: %d" % replaced, "checker markers on changed nets: 0",
               "keep-outs: %d" % sum(1 for line in open(keepouts) if line.strip())]
    summary += ["%s: %.0f s" % (step, seconds) for step, seconds in times.items()]
    open(os.path.join(out, "summary.txt"), "w").write("\n".join(summary) + "\n")
    print("\n".join(summary))


if __name__ == "__main__":
    main()
