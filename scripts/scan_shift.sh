#!/usr/bin/env bash
set -euo pipefail

build=${BUILD_DIR:-build}
netlist=${1:-$build/final/amxeq_slice.v}
chains=${2:-$build/place/scan_chains.txt}
out=$build/signoff_own/scan_shift
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$out"

# SIMULATION NETLIST
# The platform's cell models have no delays, so a flop behind more clock buffers than its
# neighbour samples the neighbour's new value. The copy for simulation clocks every scan flop
# straight from its chain's clock port; skew on the shift paths is left to STA. The models are
# RVT only, so LVT and SLVT cells are mapped onto their RVT twins, which have the same function.
python3 - "$netlist" "$chains" "$out/netlist.v" "$out/scan_chains.vh" <<'PY'
import re
import sys

netlist_path, chains_path, out_path, header_path = sys.argv[1:]

chains = {}
clock_of = {}
for line in open(chains_path):
    if line.startswith("#") or not line.strip():
        continue
    chain, position, clock, name = line.split()
    chains.setdefault(int(chain), []).append(int(position))
    clock_of[name] = clock

text = open(netlist_path).read()
text = re.sub(r"(_ASAP7_75t_)(SL|L)\b", r"\1R", text)

rewired = 0
def rewire(match):
    global rewired
    name = match.group(2).lstrip("\\").strip()
    if name not in clock_of:
        raise SystemExit("scan flop %s is in no chain" % name)
    rewired += 1
    body = re.sub(r"\.CLK\([^)]*\)", ".CLK(%s)" % clock_of[name], match.group(3))
    return match.group(1) + match.group(2) + body

text = re.sub(r"(SDFH\w+\s+)(\\\S+\s|\w+\s)(.*?\);)", rewire, text, flags=re.S)
if rewired != len(clock_of):
    raise SystemExit("netlist has %d scan flops, the chain list %d" % (rewired, len(clock_of)))
open(out_path, "w").write(text)

with open(header_path, "w") as header:
    header.write("localparam CHAINS = %d;\n" % len(chains))
    header.write("localparam MAX_LENGTH = %d;\n" % max(len(p) for p in chains.values()))
    header.write("function integer chain_length(input integer chain);\n    case (chain)\n")
    for chain in sorted(chains):
        header.write("        %d: chain_length = %d;\n" % (chain, len(chains[chain])))
    header.write("        default: chain_length = 0;\n    endcase\nendfunction\n")
print("scan flops clocked from their ports: %d in %d chains" % (rewired, len(chains)))
PY

# SIMULATION
iverilog -g2012 -o "$out/scan_shift.vvp" -I "$out" -s scan_shift_tb \
    tb/scan_shift_tb.v "$out/netlist.v" sim/*.v "$cells"/asap7sc7p5t_*.v 2> "$out/compile.log" \
    || { cat "$out/compile.log"; exit 1; }
vvp -n "$out/scan_shift.vvp" | tee "$out/scan_shift.log"
grep -q "^PASS scan shift" "$out/scan_shift.log"
