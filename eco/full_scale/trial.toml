# Trial of release 1.5's metal-only flow on a release 1.4 trial database. This is not a release
# configuration: release 1.5 gets its own, on release 1.4's signed database.
include = ["signoff/amxeq_slice_sp.limits.toml", "$power_sources", "signoff/amxeq_slice.common.toml"]
design = "$design_json"

[vars]
base = "build/grade_sp/eco_final"             # release 1.4's database; the trial ran with -D base=<trial t1's final folder>
result = "build/grade_sp/metal_trial/final"   # flow/metal_eco.py's final folder
design_json = "build/grade_sp/design.json"    # trial t1 had release 1.3's netlist and ran with release 1.3's
power_sources = "signoff/power_sources.toml"
power_corner = "SS"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/grade_sp/func.sdc"]
vars = { flow_scan_free = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/grade_sp/shift.sdc"]

[files]
synth = "$result/amxeq_slice.v"
odb = "$result/amxeq_slice.odb"
gds = "$result/amxeq_slice.gds"

# METAL-ONLY CHANGE
# Base layers, pins, outline and the clock tree stay as the base has them, and so do the wires and
# vias from M5 up. The change lives on M1 to M4 and V0 to V3.

[frozen]
start = "$base/amxeq_slice.odb"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8", "V9"]
reason = "release 1.5's change is made in the metal layers M1 to M4 and their vias V0 to V3 only"
