# RELEASE 1.4: SPARE CELLS
# Inserted once global placement has spread the logic and before the scan chains are stitched, so
# that the spare flip-flops join the chains of their clock and the legalizer places every spare.
namespace eval sp {
    variable grid_pitch 25.0
    variable coverage 20.0
    variable macro_clearance 3.0
    variable cluster_cells {
        nand2 NAND2x1 2
        nor2  NOR2x1  2
        inv   INVx1   2
        xor2  XOR2x1  1
        xnor2 XNOR2x1 1
        ao22  AO22x1  1
        buf   BUFx2   1
    }
    # Extra clusters beside the logic that release 1.5's change taps. Its 69 gates (28 NAND2,
    # 33 NOR2, 4 INV, 4 AO22, eco/full_scale/needs.csv) are mostly the DAC bytes' full-scale
    # detect, so the DAC output registers get most: with the grid's clusters nearby, every
    # function then has twice the change's need within 20 um of the tapped registers.
    variable anchor_clusters {
        dac     {{dac_data*} {dac_valid*}}                                                     12
        control {{u_cmd.*} {ack*} {cmd_*} {set_read*} {set_write*} {load_req*} {store_req*}} 1
        status  {{s_axi_rdata*}}                                                               1
    }
    # spare flip-flops: clock, anchor registers
    variable spare_flops {
        core {{dac_data*}}
        core {{dac_data*}}
        core {{u_cmd.*} {ack*} {cmd_*}}
        core {{u_lms.slot*} {u_lms.bank_sel*} {lms_*}}
        cfg  {{u_cfg.state*} {s_axi_rdata*} {req_*}}
        mon  {{u_mon.*}}
    }
}

proc ::sp::master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spare cells: no master $name"
    }
    return $master
}

proc ::sp::new_inst {master_name name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [master $master_name] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc ::sp::new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType SIGNAL
    return $net
}

proc ::sp::output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "spare cells: [$inst getName] has no output"
}

# Standard cells that the tools placed, without taps and fill.
proc ::sp::logic_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
            continue
        }
        lappend cells $inst
    }
    return $cells
}

# The threshold voltage that most of the twenty nearest cells have.
proc ::sp::local_flavour {cells x y} {
    set near {}
    foreach inst $cells {
        lassign [$inst getLocation] cell_x cell_y
        lappend near [list [expr {abs($cell_x - $x) + abs($cell_y - $y)}] [[$inst getMaster] getName]]
    }
    set votes {R 0 L 0 SL 0}
    foreach item [lrange [lsort -integer -index 0 $near] 0 19] {
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [lindex $item 1] -> flavour]} {
            dict incr votes $flavour
        }
    }
    set best R
    foreach flavour {R L SL} {
        if {[dict get $votes $flavour] > [dict get $votes $best]} {
            set best $flavour
        }
    }
    return $best
}

# Row area outside the macros' keep-outs, in database units.
proc ::sp::free_areas {} {
    variable macro_clearance
    variable macro_boxes
    variable row_boxes
    set block [ord::get_db_block]
    set clearance [expr {int($macro_clearance * [$block getDbUnitsPerMicron])}]
    set macro_boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
        }
    }
    # clusters are laid out in rows of up to 3 um, which fit the 6 um channels between macros
    set cluster_width [expr {3 * [$block getDbUnitsPerMicron]}]
    set row_boxes {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend row_boxes [list [$box xMin] [$box yMin] [expr {[$box xMax] - $cluster_width}] [$box yMax]]
    }
}

proc ::sp::free_point {x y} {
    variable macro_boxes
    variable row_boxes
    foreach box $macro_boxes {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    foreach box $row_boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

# The free point of a square nearest its centre, on a 1 um raster, or "" if none.
proc ::sp::square_point {x0 y0 size} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set centre_x [expr {$x0 + $size / 2}]
    set centre_y [expr {$y0 + $size / 2}]
    set candidates {}
    for {set y $y0} {$y < $y0 + $size} {incr y $dbu} {
        for {set x $x0} {$x < $x0 + $size} {incr x $dbu} {
            lappend candidates [list [expr {abs($x - $centre_x) + abs($y - $centre_y)}] $x $y]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate distance x y
        if {[free_point $x $y]} {
            return [list $x $y]
        }
    }
    return ""
}

proc ::sp::anchor_insts {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    if {[llength $found] == 0} {
        error "spare cells: no register matches $patterns"
    }
    return $found
}

proc ::sp::centroid {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set x [expr {$x + $inst_x}]
        set y [expr {$y + $inst_y}]
    }
    return [list [expr {int($x / [llength $insts])}] [expr {int($y / [llength $insts])}]]
}

proc ::sp::add_cluster {index x y flavour} {
    variable cluster_cells
    set block [ord::get_db_block]
    set row_width [expr {3 * [$block getDbUnitsPerMicron]}]
    set row_height [[lindex [$block getRows] 0] getSite]
    set row_height [$row_height getHeight]
    set prefix spare_c$index
    set hi [new_net ${prefix}_hi]
    set lo [new_net ${prefix}_lo]
    set masters [list TIEHIx1 ${prefix}_tiehi TIELOx1 ${prefix}_tielo]
    foreach {function master count} $cluster_cells {
        for {set copy 0} {$copy < $count} {incr copy} {
            lappend masters $master ${prefix}_${function}_$copy
        }
    }
    set cells {}
    set offset_x 0
    set offset_y 0
    foreach {master name} $masters {
        set inst [new_inst ${master}_ASAP7_75t_$flavour $name [expr {$x + $offset_x}] [expr {$y + $offset_y}]]
        lappend cells $inst
        incr offset_x [[$inst getMaster] getWidth]
        if {$offset_x >= $row_width} {
            set offset_x 0
            incr offset_y $row_height
        }
        switch -glob -- $name {
            *_tiehi { [output_iterm $inst] connect $hi }
            *_tielo { [output_iterm $inst] connect $lo }
            default {
                set input_net [expr {[regexp {_(inv|buf)_\d+$} $name] ? $hi : $lo}]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $input_net
                    }
                }
            }
        }
    }
    return $cells
}

# Cells more than the largest distance from every cluster, farthest first.
proc ::sp::uncovered {cells clusters limit} {
    set far {}
    foreach inst $cells {
        lassign [$inst getLocation] x y
        set nearest 1e12
        foreach point $clusters {
            lassign $point point_x point_y
            set nearest [expr {min($nearest, hypot($point_x - $x, $point_y - $y))}]
        }
        if {$nearest > $limit} {
            lappend far [list $nearest $x $y]
        }
    }
    return [lsort -real -decreasing -index 0 $far]
}

# The free point nearest a cell, within 15 um.
proc ::sp::point_near {x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set size [expr {30 * $dbu}]
    return [square_point [expr {$x - $size / 2}] [expr {$y - $size / 2}] $size]
}

proc ::sp::clock_net {clock anchors} {
    set port_net [[[ord::get_db_block] findBTerm $clock] getNet]
    foreach inst $anchors {
        set net [[$inst findITerm CLK] getNet]
        if {$net eq $port_net} {
            return $net
        }
    }
    return $port_net
}

proc ::sp::insert_spares {} {
    variable grid_pitch
    variable coverage
    variable anchor_clusters
    variable spare_flops
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set cells [logic_cells]
    set placed_cells [llength $cells]

    # GATE CLUSTERS ON THE GRID
    free_areas
    set core [$block getCoreArea]
    set pitch [expr {int($grid_pitch * $dbu)}]
    set points {}
    for {set y [$core yMin]} {$y < [$core yMax]} {incr y $pitch} {
        for {set x [$core xMin]} {$x < [$core xMax]} {incr x $pitch} {
            set size [expr {min($pitch, [$core xMax] - $x, [$core yMax] - $y)}]
            set point [square_point $x $y $size]
            if {$point ne ""} {
                lappend points [list grid {*}$point]
            }
        }
    }

    # GAPS
    # Cells in the channels between macros can lie far from every grid point: each cell more than
    # the coverage distance from all clusters gets one beside it, farthest first.
    set dbu_limit [expr {$coverage * $dbu}]
    set located [lmap point $points {lrange $point 1 2}]
    while {[llength [set far [uncovered $cells $located $dbu_limit]]] > 0} {
        lassign [lindex $far 0] distance x y
        set point [point_near $x $y]
        if {$point eq ""} {
            error "spare cells: no free point within 15 um of a cell at [expr {$x / $dbu}] [expr {$y / $dbu}] um"
        }
        lappend points [list gap {*}$point]
        lappend located $point
    }

    # GATE CLUSTERS BESIDE THE TAPPED LOGIC
    # Rings of a few um around the anchor registers' centre.
    foreach {name patterns count} $anchor_clusters {
        lassign [centroid [anchor_insts $patterns]] centre_x centre_y
        for {set index 0} {$index < $count} {incr index} {
            set angle [expr {6.2832 * $index / $count}]
            set radius [expr {(4.0 + 2.0 * ($index / 6)) * $dbu}]
            set x [expr {int($centre_x + $radius * cos($angle))}]
            set y [expr {int($centre_y + $radius * sin($angle))}]
            lappend points [list $name $x $y]
        }
    }

    set cluster 0
    set held {}
    set by_place {}
    foreach point $points {
        lassign $point place x y
        set flavour [local_flavour $cells $x $y]
        lappend held {*}[add_cluster $cluster $x $y $flavour] [$block findNet spare_c${cluster}_hi] \
            [$block findNet spare_c${cluster}_lo]
        dict incr by_place $place
        incr cluster
    }

    # SPARE FLIP-FLOPS
    set scan_enable [[$block findBTerm scan_en] getNet]
    set count {}
    set flops 0
    foreach {clock patterns} $spare_flops {
        set anchors [anchor_insts $patterns]
        lassign [centroid $anchors] x y
        set index [expr {[dict exists $count $clock] ? [dict get $count $clock] : 0}]
        dict set count $clock [expr {$index + 1}]
        set name spare_ff_${clock}_$index
        set flop [new_inst SDFHx1_ASAP7_75t_R $name [expr {$x + $index * $dbu}] $y]
        set tie [new_inst TIELOx1_ASAP7_75t_R ${name}_tielo [expr {$x + $index * $dbu}] [expr {$y + 270}]]
        set lo [new_net ${name}_lo]
        [output_iterm $tie] connect $lo
        [$flop findITerm D] connect $lo
        [$flop findITerm SE] connect $scan_enable
        [$flop findITerm SI] connect $scan_enable
        [$flop findITerm CLK] connect [clock_net ${clock}_clk $anchors]
        lappend held $tie $lo
        incr flops
    }

    # Supplies first: global_connect skips what is dont_touch.
    global_connect
    foreach object $held {
        $object setDoNotTouch 1
    }
    set spare_cells [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] spare_*]]

    set share [expr {100.0 * $spare_cells / ($placed_cells + $spare_cells)}]
    puts [format "spare cells: %d gate clusters (%s), flip-flops (%s), %d cells, %.2f%% of placed cells" \
        $cluster $by_place $count $spare_cells $share]
}
