include = ["signoff/amxeq_slice_sp.limits.toml", "$power_sources", "signoff/amxeq_slice.common.toml"]
design = "$build/design.json"    # release 1.3's RTL with the kept nets at release 1.1's clocks, written by make RELEASE=1.4 grade-design

[vars]
build = "build/grade_sp"          # release 1.4's build folder, which make gives
final = "build/grade_sp/eco_final"  # folder of release 1.4's signed database and GDS, which make gives
power_sources = "signoff/power_sources.toml"
power_corner = "SS"                # power and drop are judged at SS here, at TT and FF by runs with -D power_corner

# MODES

[[mode]]
name = "func"
sdc = ["constraints/grade_sp/func.sdc"]
vars = { flow_scan_free = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/grade_sp/shift.sdc"]

[files]
synth = "$build/synth/amxeq_slice.v"
odb = "$final/amxeq_slice.odb"
gds = "$final/amxeq_slice.gds"
