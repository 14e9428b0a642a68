set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "$build_dir/eco_final"}]
read_db $final_dir/amxeq_slice.odb
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $final_dir/layout.png
