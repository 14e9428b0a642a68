set design amxeq_slice

# STEP AND FOLDERS
# One step a session, as flow/metal_eco.py runs them: apply, route, check, finish.
set step $::env(METAL_STEP)
set out_dir $::env(METAL_OUT)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram7_256x32 fakeram7_64x256}
file mkdir $out_dir

proc read_lines {path} {
    set file [open $path]
    set lines [lmap line [split [read $file] "\n"] {expr {$line eq "" || [string match #* $line] ? [continue] : $line}}]
    close $file
    return $lines
}

proc read_libraries {} {
    global platform_dir macro_masters
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
}

if {$step eq "apply"} {
    read_db $::env(METAL_BASE)/$design.odb
    set block [ord::get_db_block]

    # CONNECTIONS
    # Spare cells and their ties are dont_touch, which refuses a new connection: each is released
    # for its edit and held again after it.
    set changed {}
    set held {}
    foreach row [lrange [read_lines $::env(METAL_MAPPING)] 1 end] {
        lassign [split $row ,] cell instance pin net_name kind
        set inst [$block findInst $instance]
        if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
            error "metal eco: no pin $instance/$pin"
        }
        set iterm [$inst findITerm $pin]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
        }
        set old [$iterm getNet]
        foreach object [list $inst $net $old] {
            if {$object ne "NULL" && [$object isDoNotTouch]} {
                $object setDoNotTouch 0
                dict set held $object 1
            }
        }
        $iterm disconnect
        $iterm connect $net
        foreach object [list $old $net] {
            if {$object ne "NULL"} {
                dict set changed [$object getName] $object
            }
        }
    }
    foreach object [dict keys $held] {
        $object setDoNotTouch 1
    }

    # Every changed net loses its wires and is routed again in the scratch session, on M1 to M4
    # only, so none of them may have wires or vias above M4 in the base.
    set file [open $out_dir/changed_nets.txt w]
    dict for {name net} $changed {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            set paths [odb::dbWirePathItr]
            $paths begin $wire
            set path [odb::dbWirePath]
            set path_shape [odb::dbWirePathShape]
            while {[$paths getNextPath $path]} {
                while {[$paths getNextShape $path_shape]} {
                    set shape [$path_shape cget -shape]
                    set layer [$shape getTechLayer]
                    if {[$shape isVia]} {
                        set via [$shape getTechVia]
                        set layer [expr {$via ne "NULL" ? [$via getTopLayer] : [[$shape getVia] getTopLayer]}]
                    }
                    if {[$layer getRoutingLevel] > 4} {
                        error "metal eco: changed net $name has wires on [$layer getName]"
                    }
                }
            }
            odb::dbWire_destroy $wire
        }
        puts $file $name
    }
    close $file
    puts "changed nets: [dict size $changed]"
    write_def $out_dir/patched.def
    exit
}

# The scratch route starts from patched.def, or from final.def for a reroute of the nets listed
# in METAL_NETS around the keep-outs in METAL_KEEPOUT.
if {$step eq "route"} {
    set def_in [expr {[info exists ::env(METAL_DEF)] ? $::env(METAL_DEF) : "$out_dir/patched.def"}]
    set net_list [expr {[info exists ::env(METAL_NETS)] ? $::env(METAL_NETS) : "$out_dir/changed_nets.txt"}]
    read_libraries
    read_def $def_in
    set block [ord::get_db_block]
    set changed [dict create]
    foreach name [read_lines $net_list] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set changed $name 1
    }

    # HELD NETS
    # Every unchanged routed net becomes special, with its wires, vias and patches as special
    # wiring, so that the router neither moves nor reroutes it. The path iterator leaves out the
    # DEF's RECT patches, which are read from the DEF itself.
    set patches [dict create]
    set file [open $def_in]
    set in_nets 0
    while {[gets $file line] >= 0} {
        if {!$in_nets} {
            set in_nets [string match "NETS *" $line]
            continue
        }
        if {[string match "END NETS*" $line]} {
            break
        }
        if {[regexp {^\s*- (\S+)} $line -> net_name]} {
            continue
        }
        if {[regexp {(?:ROUTED|FIXED|NEW)\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s+RECT\s+\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)} \
                $line -> layer x y x1 y1 x2 y2]} {
            dict lappend patches $net_name [list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
        }
    }
    close $file

    set tech [ord::get_db_tech]
    set held 0
    foreach net [$block getNets] {
        set name [$net getName]
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [dict exists $changed $name]} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        set paths [odb::dbWirePathItr]
        $paths begin $wire
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} {
                        set via [$shape getVia]
                    }
                    lassign [$shape getViaXY] x y
                    odb::dbSBox_create $swire $via $x $y NONE
                } else {
                    odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                        [$shape xMax] [$shape yMax] NONE
                }
            }
        }
        if {[dict exists $patches $name]} {
            foreach patch [dict get $patches $name] {
                lassign $patch layer x1 y1 x2 y2
                odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 NONE
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held
    }
    puts "held nets: $held, nets to route: [dict size $changed]"

    # ROUTE ON M1 TO M4
    # M5 and above stay out of reach of both routers. M1 has no tracks in this platform, so global
    # routing starts at M2, and the detailed router reaches M1 for pin access.
    # A reroute takes the first pass's guides: global routing of a few nets among held wiring
    # stopped on a maze-routing fault (GRT-0183).
    set_routing_layers -signal M2-M4
    if {$def_in eq "$out_dir/patched.def"} {
        global_route -verbose
        write_guides $out_dir/route.guide
    } else {
        read_guides $out_dir/route.guide
    }
    set_routing_layers -signal M1-M4

    # KEEP-OUTS
    # The router does not judge corner spacing against special wiring, so a corner that the
    # checker finds between a routed net and a held one is kept free by a blockage on its layer.
    if {[info exists ::env(METAL_KEEPOUT)] && $::env(METAL_KEEPOUT) ne ""} {
        set tech [ord::get_db_tech]
        foreach line [read_lines $::env(METAL_KEEPOUT)] {
            lassign $line layer x1 y1 x2 y2
            odb::dbObstruction_create $block [$tech findLayer $layer] \
                [expr {$x1 - 40}] [expr {$y1 - 40}] [expr {$x2 + 40}] [expr {$y2 + 40}]
        }
        puts "keep-outs: [llength [read_lines $::env(METAL_KEEPOUT)]]"
    }
    detailed_route -output_drc $out_dir/route_drc.rpt -verbose 1

    set file [open $out_dir/route_drc.rpt]
    set violations [regexp -all {violation type} [read $file]]
    close $file
    if {$violations > 0} {
        error "metal eco: the router left $violations violations, see $out_dir/route_drc.rpt"
    }
    set unrouted {}
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted $name
        }
    }
    if {[llength $unrouted] > 0} {
        error "metal eco: unrouted changed nets: $unrouted"
    }
    write_def $out_dir/scratch.def
    exit
}

if {$step eq "check"} {
    read_libraries
    read_def $out_dir/final.def
    set block [ord::get_db_block]
    set changed [dict create]
    foreach name [read_lines $out_dir/changed_nets.txt] {
        dict set changed $name 1
    }

    # CHECK AROUND THE CHANGED NETS
    # The whole block takes too long, so the checker runs on the box of the changed nets' pins,
    # with a margin. Only markers on a changed net count: the rest lie in the base.
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    foreach name [dict keys $changed] {
        foreach iterm [[$block findNet $name] getITerms] {
            set box [[$iterm getInst] getBBox]
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
    }
    set margin [expr {2 * [$block getDbUnitsPerMicron]}]
    drt::check_drc -box [list [expr {int($x1) - $margin}] [expr {int($y1) - $margin}] \
        [expr {int($x2) + $margin}] [expr {int($y2) + $margin}]] -output_file $out_dir/check.rpt -marker_name metal_eco

    set dbu [$block getDbUnitsPerMicron]
    set file [open $out_dir/check.rpt]
    set report [read $file]
    close $file
    set markers {}
    foreach {- type sources bx1 by1 bx2 by2 layer} [regexp -all -inline \
            {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)} $report] {
        set nets [lmap source $sources {expr {[string match net:* $source] ? [string range $source 4 end] : [continue]}}]
        set ours [lmap net $nets {expr {[dict exists $changed $net] ? $net : [continue]}}]
        if {[llength $ours] > 0} {
            lappend markers [list $layer [expr {round($bx1 * $dbu)}] [expr {round($by1 * $dbu)}] \
                [expr {round($bx2 * $dbu)}] [expr {round($by2 * $dbu)}] [join $ours ,] [string map {" " _} $type]]
        }
    }
    set file [open $out_dir/markers.txt w]
    foreach marker $markers {
        puts $file [join $marker " "]
    }
    close $file
    puts "markers on changed nets: [llength $markers]"
    exit
}

if {$step eq "finish"} {
    read_libraries
    read_def $out_dir/final.def
    set final_dir $out_dir/final
    file mkdir $final_dir
    write_db $final_dir/$design.odb
    file copy -force $out_dir/final.def $final_dir/$design.def
    write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $final_dir/$design.v

    # PARASITICS
    # As in the final stage: one set of extraction rules for both corners.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    foreach corner {ss ff} {
        write_spef $final_dir/${design}_$corner.spef
    }
    exit
}

error "metal eco: unknown step '$step'"
