include = ["signoff/amxeq_slice.limits.toml", "$power_sources", "signoff/amxeq_slice.common.toml"]
design = "design.json"

[vars]
final = "build/eco_final"         # folder of the final database and GDS, after the ECO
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
synth = "build/synth/amxeq_slice.v"
odb = "$final/amxeq_slice.odb"
gds = "$final/amxeq_slice.gds"
