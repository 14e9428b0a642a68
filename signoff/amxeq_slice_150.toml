include = ["signoff/amxeq_slice_150.limits.toml", "$power_sources", "signoff/amxeq_slice.common.toml"]
design = "$build/design.json"    # release 1.1's RTL at the grade's clocks, written by make grade-design

[vars]
build = "build/grade_150"         # the grade's build folder, which make gives
final = "build/grade_150/eco_final"  # folder of the grade's signed database and GDS, which make gives
power_sources = "signoff/power_sources.toml"
power_corner = "SS"                # the drop is judged at SS here and at FF by a run with -D power_corner=FF

# MODES

[[mode]]
name = "func"
sdc = ["constraints/grade_150/func.sdc"]
vars = { flow_scan_free = "0" }

[[mode]]
name = "shift"
sdc = ["constraints/grade_150/shift.sdc"]

[files]
synth = "$build/synth/amxeq_slice.v"
odb = "$final/amxeq_slice.odb"
gds = "$final/amxeq_slice.gds"
