include = ["signoff/amxeq_slice.limits.toml", "$power_sources", "signoff/amxeq_slice.common.toml"]
design = "build/eco_rtl/design.json"  # the release RTL with eco/grad_chain.patch applied, written by make eco-rtl

[vars]
final = "build/chain_final"       # folder of the database and GDS after the chain input ECO
power_sources = "signoff/power_sources.toml"
power_corner = "SS"                # the drop is judged at SS here and at FF by a run with -D power_corner=FF

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { flow_scan_free = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[files]
synth = "build/eco_rtl/root/synth/amxeq_slice.v"
odb = "$final/amxeq_slice.odb"
gds = "$final/amxeq_slice.gds"

# RELEASE 1.0 DATABASE
# The ECO adds cells and rewires nets in the gradient chain. Ports, pins, outline, clock tree and the
# places of every released cell stay as routed in release 1.0.

[frozen]
start = "build/eco_final/amxeq_slice.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
