set design amxeq_slice
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}

# LIBERTY AT SS AND FF
# The cell libraries are unpacked under the build folder on first use, never into the repository.
set lib_copy_dir $build_dir/lib
file mkdir $lib_copy_dir

proc unpacked {path} {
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

source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
foreach {corner tag} {ss SS ff FF} {
    foreach vt {RVT LVT SLVT} {
        foreach group {AO_%_nldm_211120.lib.gz INVBUF_%_nldm_220122.lib.gz OA_%_nldm_211120.lib.gz
                       SIMPLE_%_nldm_211120.lib.gz SEQ_%_nldm_220123.lib} {
            set name asap7sc7p5t_[string map [list % ${vt}_$tag] $group]
            read_liberty -corner $corner [unpacked $platform_dir/lib/NLDM/$name]
        }
    }
    # The SRAMs have a typical view only, read at both corners and derated in the SDC.
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
}

# DESIGN
# A stage names the database that it starts from, within the build folder unless the path is
# absolute. The floorplan starts from the netlist.
if {[info exists stage_input]} {
    read_db [file join $build_dir $stage_input]
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_verilog $netlist
    link_design $design
}

# CONSTRAINTS
# The SDC takes the setup corner's SRAM derates and leaves scan_en free, so that shift paths are
# timed and later repaired for hold.
set ::SIGNOFF_ROLE slow
set ::flow_scan_free 1
utl::teeStringBegin
read_sdc constraints/func.sdc
set sdc_messages [utl::teeStringEnd]

# PARASITIC ESTIMATES
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
if {[llength [[ord::get_db_block] getTrackGrids]] > 0} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# CELL CHOICE
# The fractional-drive cells stay out as on the platform, the clock gates stay as instantiated,
# and the only register that may be chosen is the rising-edge scan flop. SLVT stays out until
# timing repair after placement.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}
set slvt_cells *_ASAP7_75t_SL
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
