# The ECO pass writes its own final folder from the ECO database.
set stage_input [expr {[info exists ::env(FINAL_INPUT)] ? $::env(FINAL_INPUT) : "route/route.odb"}]
source flow/setup.tcl
set out_dir $build_dir/[expr {[info exists ::env(FINAL_NAME)] ? $::env(FINAL_NAME) : "final"}]
file mkdir $out_dir

# DATABASE, DEF AND NETLIST
# Written ahead of extraction, which drops the router's patches.
write_db $out_dir/$design.odb
write_def $out_dir/$design.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $out_dir/$design.v

# PARASITICS
# The platform has one set of extraction rules, so both corners get the same RC.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {ss ff} {
    write_spef $out_dir/${design}_$corner.spef
}

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
