"""Standard-cell power by class, from sign-off's per-instance power table.

    python3 scripts/power_split.py NETLIST SS=TABLE [TT=TABLE FF=TABLE ...]

NETLIST is the signed database's Verilog netlist and each TABLE is the power/instances.tsv that a
sign-off power run wrote at that corner. Every instance of a table is put in one class:

- SRAM macros (reported, and left out of the standard-cell total);
- the clock tree: buffers and inverters on a clock's path from its port to the registers, split
  into the skew schedule's own cells (named by flow/cts.tcl and flow/skew_apply.tcl), leaf
  buffers (driving a register, gate or macro clock pin) and upper levels, each by threshold
  voltage, and the tree builder's dummy loads;
- clock gates;
- flip-flops, by unit (the instance's unit prefix, else the unit of its gated clock, else the
  unit that its data input comes from);
- buffers added by the flow, by origin (the name prefix that each repair step gives);
- the rest of the logic, by the unit of the nearest register that it feeds, with the FIR's
  arithmetic cells (XOR, XNOR, majority, full and half adders) apart.

Leakage is summed by threshold voltage as well. The script stops with an error on a table line
that it can't read, an instance that the netlist lacks, or a netlist instance that the table
lacks, so no instance goes uncounted.
"""
import collections
import re
import sys

OUTPUTS = {"Y", "QN", "Q", "GCLK", "CON", "SN"}
MACRO_OUTPUT = re.compile(r"^rd_out")
CLOCK_PORTS = ("core_clk", "cfg_clk", "mon_clk")

# Instance-name prefixes that the flow's steps give to the buffers that they add.
BUFFER_ORIGINS = [
    ("place", "global placement's timing-driven repair"),
    ("hold", "hold repair"),
    ("input", "port buffers"),
    ("output", "port buffers"),
    ("wire", "long-wire repair"),
    ("load_slew", "slew repair after the tree"),
    ("rebuffer", "setup repair, rebuffering"),
    ("split", "setup repair, load splitting"),
    ("max_cap", "capacitance repair"),
    ("eco_", "chain input ECO and closure ECO"),
]
# Names that flow/cts.tcl and flow/skew_apply.tcl give to the schedule's own clock cells.
SCHEDULE_PREFIXES = ("delaybuf_", "sram_tap", "sram_channel", "sram_branch", "early_leaf",
                     "leaf_buffer", "cfg_pair_delay", "port")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
ARITHMETIC = re.compile(r"^(XOR|XNOR|MAJ|FA|HA)")


def vt_of(cell):
    for suffix, vt in (("_SL", "SLVT"), ("_L", "LVT"), ("_R", "RVT")):
        if cell.endswith("ASAP7_75t" + suffix):
            return vt
    return "other"


def read_netlist(path):
    """Cells as name -> (type, {pin: net}), and the nets of each port."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(");", text.index("module")) + 2:]
    cells = {}
    for match in re.finditer(r"(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S):
        kind, name, pins = match.groups()
        if kind in ("input", "output", "wire", "inout", "assign"):
            continue
        name = name.lstrip("\\")
        conns = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
            conns[pin] = net.strip().lstrip("\\")
        cells[name] = (kind, conns)
    return cells


def is_flop(kind):
    return kind.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC"))


def unit_of_name(name):
    head = name.split(".", 1)[0]
    return head if head.startswith("u_") and "." in name else None


def classify(cells):
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (kind, conns) in cells.items():
        for pin, net in conns.items():
            if pin in OUTPUTS or MACRO_OUTPUT.match(pin):
                drivers[net] = name
            else:
                loads[net].append((name, pin))

    # The clock network: buffers, inverters and gates reached from a clock port through buffers,
    # inverters and gates only.
    clock_cells = set()
    leaf = set()
    frontier = [net for net in CLOCK_PORTS]
    seen_nets = set(frontier)
    while frontier:
        net = frontier.pop()
        for name, pin in loads.get(net, []):
            kind = cells[name][0]
            if kind.startswith(("BUF", "INV", "ICG", "CKINV")) and pin in ("A", "CLK"):
                if name not in clock_cells:
                    clock_cells.add(name)
                    for out_pin, out_net in cells[name][1].items():
                        if out_pin in OUTPUTS and out_net not in seen_nets:
                            seen_nets.add(out_net)
                            frontier.append(out_net)
    for name in clock_cells:
        kind, conns = cells[name]
        out = [net for pin, net in conns.items() if pin in OUTPUTS]
        for net in out:
            for load, pin in loads.get(net, []):
                lk = cells[load][0]
                if is_flop(lk) or lk.startswith(("ICG", "fakeram")):
                    leaf.add(name)

    # Unit of each flip-flop.
    flop_unit = {}
    for name, (kind, conns) in cells.items():
        if not is_flop(kind):
            continue
        unit = unit_of_name(name)
        if unit is None:
            clock = conns.get("CLK", "")
            match = re.search(r"(u_[a-z_]+)", clock)
            unit = match.group(1) if match else None
        flop_unit[name] = unit

    # Logic takes the unit of the nearest register that it feeds.
    logic_unit = {}
    queue = collections.deque()
    for name, unit in flop_unit.items():
        if unit is None:
            continue
        for pin, net in cells[name][1].items():
            if pin in ("D",) and net in drivers:
                queue.append((drivers[net], unit))
    while queue:
        name, unit = queue.popleft()
        kind = cells[name][0]
        if name in logic_unit or is_flop(kind) or kind.startswith("fakeram") or name in clock_cells:
            continue
        logic_unit[name] = unit
        for pin, net in cells[name][1].items():
            if pin not in OUTPUTS and net in drivers:
                queue.append((drivers[net], unit))
    # A register without a unit of its own takes that of the logic or register behind its D.
    for name, unit in list(flop_unit.items()):
        if unit is None:
            net = cells[name][1].get("D", "")
            source = drivers.get(net)
            found = logic_unit.get(source) or flop_unit.get(source) or unit_of_name(source or "")
            flop_unit[name] = found or "top level"

    classes = {}
    for name, (kind, conns) in cells.items():
        vt = vt_of(kind)
        if kind.startswith("fakeram"):
            cls = "SRAM macros"
        elif kind.startswith(PHYSICAL):
            cls = "tap, fill and decap cells"
        elif kind.startswith("ICG"):
            cls = "clock gates"
        elif name in clock_cells:
            if name.startswith(SCHEDULE_PREFIXES):
                cls = f"clock tree: skew schedule cells, {vt}"
            elif name.startswith("clkload"):
                cls = f"clock tree: dummy loads, {vt}"
            elif name in leaf:
                cls = f"clock tree: leaf buffers, {vt}"
            else:
                cls = f"clock tree: upper levels, {vt}"
        elif name.startswith("clkload"):
            cls = f"clock tree: dummy loads, {vt}"
        elif is_flop(kind):
            cls = f"flip-flops: {flop_unit[name]}"
        else:
            origin = next((label for prefix, label in BUFFER_ORIGINS if name.startswith(prefix)), None)
            if origin and kind.startswith(("BUF", "INV", "HB")):
                cls = f"buffers: {origin}"
            elif name.startswith("clone"):
                cls = "cloned gates (setup repair)"
            else:
                unit = logic_unit.get(name, "no register downstream")
                if unit == "u_fir" and ARITHMETIC.match(kind):
                    cls = "logic: u_fir arithmetic (XOR, XNOR, MAJ, FA, HA)"
                elif kind.startswith(("BUF", "HB")):
                    cls = f"logic: buffers from synthesis, {unit}"
                else:
                    cls = f"logic: {unit}"
        classes[name] = (cls, vt)
    return classes


def read_table(path):
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power_split: {path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power_split: {path}:{number}: unreadable line")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                sys.exit(f"power_split: {path}:{number}: unreadable number")
            rows[fields[0].lstrip("\\")] = (fields[1], values)
    return rows


def main():
    if len(sys.argv) < 3:
        sys.exit(__doc__)
    cells = read_netlist(sys.argv[1])
    classes = classify(cells)
    corners = []
    for arg in sys.argv[2:]:
        label, _, path = arg.partition("=")
        corners.append((label, read_table(path)))

    # Every cell of the netlist is in each table, and every other row of a table is a physical
    # cell (tap, fill, decap) that the netlist leaves out.
    std = {name for name, (kind, _) in cells.items()}
    for label, rows in corners:
        for name in rows.keys() - std:
            if rows[name][0].startswith(PHYSICAL) and name not in classes:
                classes[name] = ("tap, fill and decap cells", vt_of(rows[name][0]))
        missing = std - rows.keys()
        extra = rows.keys() - classes.keys()
        if missing or extra:
            sys.exit(f"power_split: {label}: {len(missing)} netlist instances without power "
                     f"(e.g. {sorted(missing)[:3]}), {len(extra)} table instances not in the netlist "
                     f"(e.g. {sorted(extra)[:3]})")

    totals = collections.defaultdict(lambda: collections.defaultdict(float))
    counts = collections.Counter()
    leak = collections.defaultdict(lambda: collections.defaultdict(float))
    for name, (cls, vt) in classes.items():
        counts[cls] += 1
        for label, rows in corners:
            if name not in rows:
                sys.exit(f"power_split: {label}: no power for {name}")
            values = rows[name][1]
            totals[cls][label] += values[3] * 1e3
            if cls != "SRAM macros":
                leak[f"leakage: {vt}"][label] += values[2] * 1e3

    labels = [label for label, _ in corners]
    width = max(len(cls) for cls in list(totals) + list(leak)) + 2
    print(f"{'class':<{width}}{'cells':>7}" + "".join(f"{label + ' mW':>10}" for label in labels))
    cell_total = collections.defaultdict(float)
    for cls in sorted(totals, key=lambda c: -totals[c][labels[0]]):
        if cls == "SRAM macros":
            continue
        for label in labels:
            cell_total[label] += totals[cls][label]
        print(f"{cls:<{width}}{counts[cls]:>7}" + "".join(f"{totals[cls][label]:>10.3f}" for label in labels))
    logic_cells = sum(counts.values()) - counts["SRAM macros"] - counts["tap, fill and decap cells"]
    print(f"{'standard cells, total (taps, fill and decap not counted)':<{width}}{logic_cells:>7}"
          + "".join(f"{cell_total[label]:>10.3f}" for label in labels))
    print(f"{'SRAM macros (Liberty part only)':<{width}}{counts['SRAM macros']:>7}"
          + "".join(f"{totals['SRAM macros'][label]:>10.3f}" for label in labels))
    print()
    print("leakage of the standard cells, inside the rows above")
    for cls in sorted(leak):
        print(f"{cls:<{width}}{'':>7}" + "".join(f"{leak[cls][label]:>10.3f}" for label in labels))


if __name__ == "__main__":
    main()
