include = ["signoff/amxeq_slice_lp.limits.toml", "$power_sources", "signoff/amxeq_slice.common.toml"]
design = "$build/design.json"    # release 1.1's RTL at release 1.1's clocks, written by make RELEASE=1.3 grade-design

[vars]
build = "build/grade_lp"          # release 1.3's build folder, which make gives
final = "build/grade_lp/eco_final"  # folder of release 1.3's signed database and GDS, which make gives
power_sources = "signoff/power_sources.toml"
power_corner = "SS"                # power and drop are judged at SS here, at TT and FF by runs with -D power_corner

# MODES

[[mode]]
name = "func"
sdc = ["constraints/grade_lp/func.sdc"]
vars = { flow_scan_free = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/grade_lp/shift.sdc"]

[files]
synth = "$build/synth/amxeq_slice.v"
odb = "$final/amxeq_slice.odb"
gds = "$final/amxeq_slice.gds"
