set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set final_dir $build_dir/[expr {[info exists ::env(FINAL_NAME)] ? $::env(FINAL_NAME) : "final"}]
set view_corner $::env(VIEW_CORNER)
set view_mode $::env(VIEW_MODE)
set view_kind $::env(VIEW_KIND)

# write_timing_model would count the clock port's driving cell into every arc and hand the top a
# better hold than flat timing gives, so the Liberty view is taken with no driving cells.
if {$view_kind eq "liberty"} {
    proc set_driving_cell {args} {}
}
source flow/one_corner.tcl

if {$view_kind eq "liberty"} {
    set_clock_latency -source 0 [all_clocks]
    write_timing_model -library_name ${design}_$view_corner -cell_name $design \
        $final_dir/${design}_$view_corner.lib
} else {
    write_sdc -no_timestamp $final_dir/${design}_$view_mode.sdc
}
