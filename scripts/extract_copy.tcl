# Extraction of the ECO's database in a session of its own (flow/grade_sp/settings.tcl, ECO
# extraction), so that the ECO's own database keeps the router's wires whole.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics {*}$::env(EXTRACT_ARGS)
write_spef $::env(EXTRACT_SPEF)
puts "extract copy: done"
