#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q"}
FLOP_KEPT_PINS = {"CLK", "SE", "SI"}
FUNCTION_ORDER = ["nand2", "nor2", "inv", "xor2", "xnor2", "ao22", "aoi22", "buf", "sdfh"]


def function_of(cell):
    return re.sub(r"x\d+(p\d+)?$", "", cell).lower()


# PATCH NETLIST
# A small structural subset: ports, wires, one-to-one assigns, and cells with named pins.
TOKEN = re.compile(r"\(\*.*?\*\)|\\\S+|\d+'[bB][01]|[A-Za-z_][\w$]*|\d+|[\[\]().,;:=]", re.S)


class Patch:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0
        self.module = None
        self.ports = {}          # name: (direction, attributes)
        self.aliases = {}
        self.cells = []          # (cell, name, {pin: net})
        self.parse()

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token[1:] if token.startswith("\\") else token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, text):
        token = self.next()
        if token != text:
            raise SystemExit("patch: expected '%s', found '%s'" % (text, token))

    def net(self):
        name = self.next()
        if self.peek() == "[":
            self.next()
            name += "[%s]" % self.next()
            self.expect("]")
        return name

    def parse(self):
        attributes = {}
        while self.peek() is not None:
            token = self.next()
            if token.startswith("(*"):
                for key, value in re.findall(r"(\w+)\s*=\s*\"([^\"]*)\"", token):
                    attributes[key] = value
            elif token == "module":
                self.module = self.next()
                while self.next() != ";":
                    pass
            elif token in ("input", "output", "wire"):
                width = None
                if self.peek() == "[":
                    self.next()
                    high = int(self.next())
                    self.expect(":")
                    low = int(self.next())
                    self.expect("]")
                    width = range(min(high, low), max(high, low) + 1)
                while True:
                    name = self.next()
                    names = [name] if width is None else ["%s[%d]" % (name, bit) for bit in width]
                    if token != "wire":
                        for each in names:
                            self.ports[each] = (token, dict(attributes))
                    if self.next() == ";":
                        break
                attributes = {}
            elif token == "assign":
                target = self.net()
                self.expect("=")
                self.aliases[target] = self.net()
                self.expect(";")
            elif token == "endmodule":
                break
            else:
                name = self.next()
                self.expect("(")
                pins = {}
                while self.peek() == ".":
                    self.next()
                    pin = self.next()
                    self.expect("(")
                    pins[pin] = self.net()
                    self.expect(")")
                    if self.peek() == ",":
                        self.next()
                self.expect(")")
                self.expect(";")
                self.cells.append((token, name, pins))

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def needs(patch):
    count = collections.Counter(function_of(cell) for cell, _, _ in patch.cells)
    order = FUNCTION_ORDER + sorted(set(count) - set(FUNCTION_ORDER))
    return [(function, count[function]) for function in order if count[function]]


def write_needs(args):
    patch = Patch(args.patch)
    gates = [(function, count) for function, count in needs(patch) if function != "sdfh"]
    flops = sum(count for function, count in needs(patch) if function == "sdfh")
    print("# spare gates that %s takes (and %d spare flip-flop), written by scripts/metal_eco_map.py needs"
          % (os.path.relpath(args.patch), flops))
    print("function,count")
    for function, count in gates:
        print("%s,%d" % (function, count))


def read_renames(path):
    renames = {}
    if path:
        lines = [line for line in open(path) if line.strip() and not line.startswith("#")]
        for row in csv.reader(lines):
            if len(row) == 2 and row[0] != "patch_name":
                renames[row[0].strip()] = row[1].strip()
    return renames


class Plan:
    """Patch cells, their nets and the base objects that the patch names."""

    def __init__(self, patch, renames):
        self.patch = patch
        self.cells = {name: (cell, function_of(cell), pins) for cell, name, pins in patch.cells}
        self.flops = [name for name, (_, function, _) in self.cells.items() if function == "sdfh"]
        if len(self.flops) != 1:
            raise SystemExit("plan: a patch takes exactly one flip-flop")
        self.net_pins = collections.defaultdict(list)
        for name, (_, function, pins) in self.cells.items():
            for pin, net in pins.items():
                if function == "sdfh" and pin in FLOP_KEPT_PINS:
                    continue
                self.net_pins[patch.resolve(net)].append((name, pin))
        self.taps = {}
        self.cuts = {}
        for port, (direction, attributes) in patch.ports.items():
            if direction == "input" and port in self.net_pins:
                self.taps[port] = renames.get(port, port)
            elif direction == "output":
                if "cut" not in attributes:
                    raise SystemExit("plan: output %s has no cut attribute" % port)
                self.cuts[port] = renames.get(attributes["cut"], attributes["cut"])
        clock = patch.resolve(self.cells[self.flops[0]][2]["CLK"])
        self.domain = re.sub(r"_clk$", "", renames.get(clock, clock))


def write_refs(args):
    plan = Plan(Patch(args.patch), read_renames(args.rename))
    for port, reference in plan.taps.items():
        print("tap\t%s\t%s" % (port, reference))
    for port, reference in plan.cuts.items():
        print("cut\t%s\t%s" % (port, reference))
    print("flop\t%s\t%s" % (plan.flops[0], plan.domain))


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def mean(points):
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def escaped(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


def read_survey(path):
    survey = collections.defaultdict(list)
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        survey[fields[0]].append(fields[1:])
    return survey


def write_plan(args):
    patch = Patch(args.patch)
    plan = Plan(patch, read_renames(args.rename))
    survey = read_survey(args.survey)
    if survey["error"]:
        raise SystemExit("plan: " + "; ".join(fields[0] for fields in survey["error"]))
    prefix = args.prefix or "u_" + re.sub(r"_patch$", "", patch.module)
    cells, net_pins = plan.cells, plan.net_pins

    # BASE OBJECTS
    taps = collections.defaultdict(list)            # port: [(net, driver pin, point, high, slack)]
    for port, order, net, pin, x, y, high, slack, polarity in survey["tap"]:
        taps[port].append((net, pin, (float(x), float(y)), high == "1", slack, polarity == "1"))
    cuts = collections.defaultdict(list)            # port: [(net, high, load pin, point, slack)]
    for port, net, high, load, x, y, slack in survey["cut"]:
        cuts[port].append((net, high == "1", load, (float(x), float(y)), slack))
    gates = collections.defaultdict(list)           # function: [(inst, cluster, point, {pin: net})]
    for inst, function, cluster, x, y, pins in survey["spare_gate"]:
        gates[function].append((inst, int(cluster), (float(x), float(y)),
                                dict(item.split("=", 1) for item in pins.split(",") if item)))
    flops = [(inst, (float(x), float(y)), qn, high == "1")
             for inst, domain, x, y, qn, high in survey["spare_flop"] if domain == plan.domain]
    high_ties = {net for net, high in survey["tie"] if high == "1"}
    errors = []
    for port in plan.taps:
        if port not in taps:
            errors.append("tap %s: not surveyed" % port)
    for port, items in cuts.items():
        if items[0][1]:
            errors.append("cut %s: %s has wires on M5 or above" % (port, items[0][0]))
    if errors:
        raise SystemExit("plan: " + "; ".join(errors))

    # TARGET POINTS
    # Each patch cell is drawn to the mean of what it connects to: tap drivers, cut loads and the
    # other patch cells, solved by repeated averaging.
    fixed = {port: [items[0][2]] for port, items in taps.items()}
    fixed.update({port: [item[3] for item in items] for port, items in cuts.items()})

    def place(pinned):
        start = mean([p for points in fixed.values() for p in points])
        where = {name: pinned.get(name, start) for name in cells}
        for _ in range(300):
            for name in cells:
                if name not in pinned:
                    pulls = pulls_of(name, where)
                    if pulls:
                        where[name] = mean(pulls)
        return where

    def pulls_of(name, where):
        _, function, pins = cells[name]
        pulls = []
        for pin, net in pins.items():
            if function == "sdfh" and pin in FLOP_KEPT_PINS:
                continue
            net = patch.resolve(net)
            pulls += fixed.get(net, [])
            pulls += [where[other] for other, _ in net_pins[net] if other != name]
        return pulls

    # TAPS
    # The metal-only route rebuilds every changed net on M1 to M4, so a tap whose net has wires on
    # M5 or above moves to the nearest net that buffers join to it, or failing that to the nearest
    # complement, behind a spare inverter of its own. The cut net stays as it is.
    where = place({})
    chosen = {}
    restored = {}
    cut_nets = {items[0][0] for items in cuts.values()}
    for port, items in taps.items():
        if items[0][0] in cut_nets:
            items = items[:1]
        target = mean([where[name] for name, _ in net_pins[port]])
        copies = [item for item in items if not item[3] and not item[5]]
        complements = [item for item in items if not item[3] and item[5]]
        if copies and copies[0] is items[0]:
            chosen[port] = items[0]
        elif copies:
            chosen[port] = min(copies, key=lambda item: distance(item[2], target))
        elif complements:
            chosen[port] = min(complements, key=lambda item: distance(item[2], target))
            restore = "restore_%d" % len(restored)
            restored[port] = restore
            inner = "%s_restored" % restore
            for name, pin in net_pins.pop(port):
                cells[name][2][pin] = inner
                net_pins[inner].append((name, pin))
            cells[restore] = ("INVx1", "inv", {"A": port, "Y": inner})
            net_pins[port] = [(restore, "A")]
            net_pins[inner].append((restore, "Y"))
        else:
            errors.append("tap %s: %s and its buffered copies have wires on M5 or above" % (port, items[0][0]))
            continue
        fixed[port] = [chosen[port][2]]
    if errors:
        raise SystemExit("plan: " + "; ".join(errors))

    # GATES
    # Greedy by distance: the nearest pair of patch gate and free spare of its function is taken
    # first. A second round aims at the first round's places, and the shorter wiring is kept.
    def greedy(pinned, targets):
        taken = set()
        result = {}
        open_cells = [name for name in cells if name not in pinned]
        while open_cells:
            best = None
            for name in open_cells:
                for inst, cluster, point, pins in gates.get(cells[name][1], []):
                    if inst not in taken:
                        d = distance(point, targets[name])
                        if best is None or d < best[0]:
                            best = (d, name, inst, cluster, point, pins)
            if best is None:
                short = collections.Counter(cells[name][1] for name in open_cells)
                raise SystemExit("plan: not enough free spares, %s more needed"
                                 % ", ".join("%d %s" % (count, function) for function, count in short.items()))
            _, name, inst, cluster, point, pins = best
            result[name] = (inst, cluster, targets[name], point, pins)
            taken.add(inst)
            open_cells.remove(name)
        return result

    def wiring(places):
        lengths = {}
        for net, users in net_pins.items():
            points = [places[name] for name, _ in users] + fixed.get(net, [])
            if len(points) > 1:
                lengths[net] = (max(p[0] for p in points) - min(p[0] for p in points)
                                + max(p[1] for p in points) - min(p[1] for p in points))
        return sum(lengths.values()), lengths

    # Longest chain of wire from a tap or the flop to the flop's D or a cut load, with each gate
    # counted as 10 um: the delay that the choice of spare flop is judged by.
    drivers = {patch.resolve(net): name for name, (_, function, pins) in cells.items()
               for pin, net in pins.items() if pin in OUTPUT_PINS}

    def longest(lengths):
        memo = {}

        def arrival(net):
            if net not in memo:
                memo[net] = 0.0
                source = drivers.get(net)
                start = 0.0
                if source is not None and cells[source][1] != "sdfh":
                    inputs = [patch.resolve(n) for pin, n in cells[source][2].items() if pin not in OUTPUT_PINS]
                    start = max([arrival(n) for n in inputs if not n.startswith("1'b")] + [0.0]) + 10.0
                memo[net] = start + lengths.get(net, 0.0)
            return memo[net]
        ends = [patch.resolve(cells[flop][2]["D"])] + list(cuts)
        return max(arrival(net) for net in ends)

    # FLIP-FLOP
    # Every free spare flop of the clock whose scan output net stays below M5 is tried, and the one
    # with the shortest longest chain is kept.
    flop = plan.flops[0]
    candidates = [item for item in flops if not item[3]]
    if not candidates:
        raise SystemExit("plan: no free spare flip-flop of %s_clk below M5" % plan.domain)
    trials = []
    for spare_flop in candidates:
        pinned = {flop: spare_flop[1]}
        where = place(pinned)
        rounds = []
        first = greedy(pinned, where)
        places = dict(pinned)
        places.update({name: item[3] for name, item in first.items()})
        second = greedy(pinned, {name: mean(pulls_of(name, places)) for name in cells if name not in pinned})
        for result in (first, second):
            places = dict(pinned)
            places.update({name: item[3] for name, item in result.items()})
            total, lengths = wiring(places)
            rounds.append((longest(lengths), total, result, lengths))
        chain, total, result, lengths = min(rounds, key=lambda item: item[:2])
        trials.append((chain, total, spare_flop, where[flop], result, lengths))
    chain, total, spare_flop, flop_target, result, lengths = min(trials, key=lambda item: item[:2])
    assignment = {flop: (spare_flop[0], None, flop_target, spare_flop[1])}
    assignment.update(result)

    # MAPPING ROWS
    def new_net(net):
        return escaped("%s.%s" % (prefix, net))

    rows = []
    spare_name, _, qn_net, _ = spare_flop
    flag = patch.resolve(cells[flop][2]["QN"])
    flag_net = qn_net if qn_net != "-" else new_net(flag)
    rows.append((flop, spare_name, "D", new_net(patch.resolve(cells[flop][2]["D"])), "new"))
    if qn_net == "-":
        rows.append((flop, spare_name, "QN", flag_net, "new"))
    for name, (cell, function, pins) in cells.items():
        if name == flop:
            continue
        inst, cluster, _, _, spare_pins = assignment[name]
        for pin, net in pins.items():
            net = patch.resolve(net)
            if pin not in spare_pins and pin not in OUTPUT_PINS:
                raise SystemExit("plan: %s has no input pin %s" % (inst, pin))
            if net in ("1'b0", "1'b1"):
                tie = "spare_c%d_%s" % (cluster, "hi" if net == "1'b1" else "lo")
                if spare_pins.get(pin) != tie:
                    rows.append((name, inst, pin, tie, "tie"))
            elif net in chosen:
                rows.append((name, inst, pin, chosen[net][0], "tap"))
            elif net == flag:
                rows.append((name, inst, pin, flag_net, "flop"))
            else:
                rows.append((name, inst, pin, new_net(net), "new"))
    for port, items in cuts.items():
        for _, _, load, _, _ in items:
            instance, pin = load.rsplit("/", 1)
            rows.append(("cut", instance, pin, new_net(port), "cut"))
    used_ties = {"spare_c%d_%s" % (assignment[name][1], side) for name in cells if name != flop for side in ("lo", "hi")}
    high = sorted(used_ties & high_ties)
    if high:
        raise SystemExit("plan: tie nets with wires on M5 or above: " + ", ".join(high))

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "mapping.csv"), "w", newline="") as stream:
        stream.write("# %s, written by scripts/metal_eco_map.py plan\n" % os.path.relpath(args.patch))
        writer = csv.writer(stream, lineterminator="\n")
        writer.writerow(["patch_cell", "instance", "pin", "net", "kind"])
        writer.writerows(rows)

    # REPORT
    report = ["Patch %s" % os.path.relpath(args.patch), "", "Gates needed by function, and free spares in the base",
              "  %-8s %6s %6s" % ("function", "needed", "free")]
    counts = collections.Counter(function for _, function, _ in cells.values())
    for function in [f for f in FUNCTION_ORDER if counts[f]]:
        free = len(flops) if function == "sdfh" else len(gates.get(function, []))
        report.append("  %-8s %6d %6d" % (function, counts[function], free))
    if restored:
        report.append("  (with %d inverter%s that restore%s complemented taps)" % (len(restored), "s" if len(restored) > 1 else "", "" if len(restored) > 1 else "s"))
    report.append("  clusters used: %d" % len({assignment[name][1] for name in cells if name != flop}))
    report += ["", "Assignments: distance in um from the spare to its target, the mean of what the cell connects to",
               "  %-18s %-6s %-24s %8s %8s %8s" % ("patch cell", "kind", "spare", "x", "y", "distance")]
    distances = {}
    for name in cells:
        inst, _, target, point = assignment[name][:4]
        distances[name] = distance(point, target)
        report.append("  %-18s %-6s %-24s %8.2f %8.2f %8.2f" % (name, cells[name][1], inst, point[0], point[1],
                                                               distances[name]))
    largest = max(distances, key=distances.get)
    longest = max(lengths, key=lengths.get)
    report.append("  largest distance: %.2f um (%s)" % (distances[largest], largest))
    report.append("  patch nets, half perimeter: %.1f um in all, longest %.1f um (%s)" % (total, lengths[longest], longest))
    report.append("  longest chain to the flop's D or a cut load: %.1f um, gates at 10 um each" % chain)
    for other in sorted(trials, key=lambda item: item[:2]):
        report.append("    with %s: %.1f um, %.1f um in all" % (other[2][0], other[0], other[1]))
    report += ["", "Taps and cut"]
    for port, items in taps.items():
        note = "" if chosen[port] is items[0] else " (moved off %s, which has wires on M5 or above)" % items[0][0]
        if port in restored:
            note += ", complement, through %s" % restored[port]
        report.append("  %s: %s, driver %s%s" % (port, chosen[port][0], chosen[port][1], note))
    for port, items in cuts.items():
        report.append("  %s takes the loads of %s: %s" % (port, items[0][0], ", ".join(item[2] for item in items)))
    open(os.path.join(args.out, "mapping.txt"), "w").write("\n".join(report) + "\n")
    print("\n".join(report))


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("needs")
    command.add_argument("patch")
    command = commands.add_parser("refs")
    command.add_argument("patch")
    command.add_argument("--rename")
    command = commands.add_parser("plan")
    command.add_argument("--patch", required=True)
    command.add_argument("--survey", required=True)
    command.add_argument("--out", required=True)
    command.add_argument("--rename")
    command.add_argument("--prefix")
    args = parser.parse_args()
    {"needs": write_needs, "refs": write_refs, "plan": write_plan}[args.command](args)


if __name__ == "__main__":
    main()
