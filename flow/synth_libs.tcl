set platform_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set lib_copy_dir $build_dir/synth/lib
file mkdir $lib_copy_dir

# SLOW CORNER LIBRARIES
# Yosys reads no gzip, so the cell libraries are unpacked under the build folder on every run. The four logic groups
# of one flavour go into a single file, because ABC converts each -liberty file alone and rejects INVBUF for having
# only two cell classes, which leaves it without buffers and makes it crash. The platform bars the fractional-drive
# cells to ease congestion; the bar is written into the copy as dont_use attributes, since abc -dont_use takes the
# same per-file route.
set platform_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

proc logic_library {vt} {
    global platform_lib_dir lib_copy_dir platform_dont_use
    set header {}
    set cells {}
    foreach group {INVBUF SIMPLE AO OA} {
        set source [lindex [glob $platform_lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz] 0]
        set lines [split [string trimright [exec gzip -dc $source]] "\n"]
        set first [lsearch -regexp $lines {^\s*cell\s*\(}]
        if {$header eq ""} {
            set header [lrange $lines 0 $first-1]
            set name [lsearch -regexp $header {^\s*library\s*\(}]
            lset header $name "library (asap7sc7p5t_LOGIC_${vt}_SS) \{"
        }
        foreach line [lrange $lines $first end-1] {
            lappend cells $line
            if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
                foreach pattern $platform_dont_use {
                    if {[string match $pattern $cell]} {
                        lappend cells "    dont_use : true ;"
                        break
                    }
                }
            }
        }
    }
    set copy $lib_copy_dir/asap7sc7p5t_LOGIC_${vt}_SS.lib
    set file [open $copy w]
    puts $file [join $header "\n"]
    puts $file [join $cells "\n"]
    puts $file "\}"
    close $file
    return $copy
}

set seq_lib $platform_lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set rvt_lib [logic_library RVT]
set lvt_lib [logic_library LVT]
set macro_libs {}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    lappend macro_libs $platform_lib_dir/$macro.lib
}

# REGISTER CELLS
# Scan insertion swaps DFFHQNx1 and x2 for SDFHx1 and x2, so every other register cell is barred.
set flop_dont_use {}
foreach cell {DFFHQNx3* DFFHQx4* DFFLQ* DFFASRHQNx1* DHL* DLL* SDF* ICG*} {
    lappend flop_dont_use -dont_use $cell
}
