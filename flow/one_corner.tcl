set design amxeq_slice
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
set lib_copy_dir $build_dir/lib
file mkdir $lib_copy_dir

proc unpacked_liberty {path} {
    global lib_copy_dir
    if {[file extension $path] ne ".gz"} {
        return $path
    }
    set copy $lib_copy_dir/[file rootname [file tail $path]]
    if {![file exists $copy]} {
        exec gzip -dc $path > $copy.part
        file rename -force $copy.part $copy
    }
    return $copy
}

# LIBERTY
# One corner a session only. With a slow and a fast corner loaded together, the views and the
# clock figures mix their clock-to-output times.
source $platform_dir/liberty_suppressions.tcl
define_corners $view_corner
set tag [dict get {ss SS tt TT ff FF} $view_corner]
foreach vt {RVT LVT SLVT} {
    foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                   SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
        read_liberty [unpacked_liberty $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list % ${vt}_$tag] $group]]
    }
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# LAYOUT AND PARASITICS
read_db $final_dir/$design.odb
# The platform has one set of extraction rules, so TT reads the SS parasitics.
read_spef $final_dir/${design}_[dict get {ss ss tt ss ff ff} $view_corner].spef

# CONSTRAINTS
set ::SIGNOFF_ROLE [dict get {ss slow tt typical ff fast} $view_corner]
set ::clock_tree_built 1
read_sdc constraints/$view_mode.sdc
set_propagated_clock [all_clocks]
