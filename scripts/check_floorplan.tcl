set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$build_dir/place/global_place.odb"}]
set floorplan_db $build_dir/floorplan/floorplan.odb
set chain_file $build_dir/place/scan_chains.txt

# TARGETS
set aspect 1.8
set aspect_tolerance 0.01
set target_utilization 54.0
set utilization_tolerance 0.5
set halo 1.0
set chains_per_clock {core_clk 6 cfg_clk 1 mon_clk 1}
set reset_ports {core_rst_n cfg_rst_n mon_rst_n}
set max_signal_layer M7
set port_edges {
    north {win_data* win_valid gtot_data* gtot_valid}
    south {dac_data* dac_valid scan_in* scan_out* scan_en test_mode}
    west  {chain_in_data* chain_in_valid s_axi_* mon_data* mon_valid *_clk *_rst_n}
    east  {chain_out_data* chain_out_valid}
}

set results {}
set failed 0

proc record {name ok figure} {
    global results failed
    lappend results [list $name [expr {$ok ? "pass" : "FAIL"}] $figure]
    if {!$ok} {
        set failed 1
    }
}

read_db $placed_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros $inst
    }
}

# OUTLINE
set ratio [expr {double([$die dy]) / [$die dx]}]
record "outline height over width" [expr {abs($ratio / $aspect - 1) <= $aspect_tolerance}] \
    [format "%.3f (target %.1f within %.0f%%)" $ratio $aspect [expr {100 * $aspect_tolerance}]]

# STARTING UTILIZATION
# Synthesized cells and macros over the core, at the floorplan and before the scan swap. Taps
# are physical cells and are left out.
set floorplan [odb::dbDatabase_create]
odb::read_db $floorplan $floorplan_db
set floorplan_block [[$floorplan getChip] getBlock]
set used 0.0
foreach inst [$floorplan_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set floorplan_core [$floorplan_block getCoreArea]
set utilization [expr {100.0 * $used / ([$floorplan_core dx] * double([$floorplan_core dy]))}]
record "starting utilization" [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% (target %.1f +/- %.1f)" $utilization $target_utilization $utilization_tolerance]

# KEEP-OUTS
set halo_dbu [expr {round($halo * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[$inst isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro $macros {
        set keep_out [$macro getBBox]
        if {[$box xMax] > [$keep_out xMin] - $halo_dbu && [$box xMin] < [$keep_out xMax] + $halo_dbu &&
            [$box yMax] > [$keep_out yMin] - $halo_dbu && [$box yMin] < [$keep_out yMax] + $halo_dbu} {
            lappend intruders "[$inst getName] in the halo of [$macro getName]"
        }
    }
}
record "no cell in a macro halo ($halo um)" [expr {[llength $intruders] == 0}] \
    "[llength $intruders] cells [lrange $intruders 0 2]"

# PIN SIDES
proc edge_of {bterm} {
    global die
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box xMin] == [$die xMin]} { return west }
            if {[$box xMax] == [$die xMax]} { return east }
            if {[$box yMin] == [$die yMin]} { return south }
            if {[$box yMax] == [$die yMax]} { return north }
        }
    }
    return none
}

proc pin_center {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set misplaced {}
set ungrouped {}
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set planned ""
    dict for {edge patterns} $port_edges {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set planned $edge
            }
        }
    }
    if {$planned eq ""} {
        lappend ungrouped $name
    } elseif {[edge_of $bterm] ne $planned} {
        lappend misplaced "$name on [edge_of $bterm], planned $planned"
    }
}
record "ports on their planned edge" [expr {[llength $misplaced] == 0 && [llength $ungrouped] == 0}] \
    "[llength $misplaced] misplaced [lrange $misplaced 0 2], [llength $ungrouped] in no group [lrange $ungrouped 0 2]"

# Heights and spans that follow the data: chain ports beside the north band, clocks near
# mid-height, DAC and scan ports south of the logic column, west of the macro field.
set field_top 0
set field_west [$core xMax]
foreach macro $macros {
    if {[[$macro getMaster] getName] ne "fakeram7_64x256"} {
        set box [$macro getBBox]
        set field_top [expr {max($field_top, [$box yMax])}]
        set field_west [expr {min($field_west, [$box xMin])}]
    }
}
set mid_height [expr {([$core yMin] + [$core yMax]) / 2}]
set tolerance [expr {round(0.1 * [$core dy])}]
set stray {}
foreach bterm [$block getBTerms] {
    set name [string map {\\ {}} [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND} || [llength [$bterm getBPins]] == 0} {
        continue
    }
    lassign [pin_center $bterm] x y
    if {[string match chain_* $name] && $y <= $field_top} {
        lappend stray "$name below the north band"
    }
    if {([string match *_clk $name] || [string match *_rst_n $name]) && abs($y - $mid_height) > $tolerance} {
        lappend stray "$name away from mid-height"
    }
    if {([string match dac_* $name] || [string match scan_* $name] || $name eq "test_mode") && $x >= $field_west} {
        lappend stray "$name under the macro field"
    }
}
record "port positions along their edge" [expr {[llength $stray] == 0}] "[llength $stray] [lrange $stray 0 2]"

# CHAIN PINS FACE TO FACE
# Slices abut in the lane, so each chain-out pin must stand at the height and on the layer of the
# matching chain-in pin of the next slice.
set unmatched {}
set pairs 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match chain_in_* $name]} {
        continue
    }
    set partner [$block findBTerm [string map {chain_in_ chain_out_} $name]]
    if {$partner eq "NULL"} {
        lappend unmatched "$name has no chain-out partner"
        continue
    }
    set in_box [[lindex [$bterm getBPins] 0] getBBox]
    set out_box [[lindex [$partner getBPins] 0] getBBox]
    if {[$in_box yMin] != [$out_box yMin] || [$in_box yMax] != [$out_box yMax] ||
        [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] ne
        [[lindex [[lindex [$partner getBPins] 0] getBoxes] 0] getTechLayer]} {
        lappend unmatched [format "%s at %.3f, %s at %.3f" $name [expr {[$in_box yMin] / double($dbu)}] \
            [$partner getName] [expr {[$out_box yMin] / double($dbu)}]]
    }
    incr pairs
}
record "chain pins face to face across the slice" [expr {$pairs == 33 && [llength $unmatched] == 0}] \
    "$pairs pairs, [llength $unmatched] apart [lrange $unmatched 0 1]"

# MACROS
set m4 [$tech findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
set bad_macros {}
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {[$macro getOrient] ni {R0 MY}} {
        lappend bad_macros "$name in [$macro getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend bad_macros "$name outside the core"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend bad_macros "$name not fixed"
    }
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                if {[[$geometry getTechLayer] getName] ne "M4"} {
                    lappend bad_macros "$name pin [[$iterm getMTerm] getName] not on M4"
                    continue
                }
            }
        }
        set pin_box [$iterm getBBox]
        set center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
        if {($center - $track_origin) % $track_step != 0} {
            lappend bad_macros "$name pin [[$iterm getMTerm] getName] off the M4 tracks"
            break
        }
    }
}
record "macros in R0 or MY, fixed, inside the core, pins on M4 tracks" [expr {[llength $bad_macros] == 0}] \
    "[llength $macros] macros, [llength $bad_macros] faults [lrange $bad_macros 0 2]"

# SCAN CHAINS
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[set input [single_input $inst]] ne ""} {
            set net [$input getNet]
        } else {
            return ""
        }
    }
    return ""
}

set domain [dict create]
set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[string match SDFH* $master_name]} {
        lappend scan_flops $inst
        dict set domain [$inst getName] [clock_port [[$inst findITerm CLK] getNet]]
    } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
        lappend plain_flops [$inst getName]
    }
}

# A first stage samples another domain: a reset port through buffers only, or a flop of another
# clock family within three gates of its D, not counting buffers and inverters. core_clk and
# cfg_clk are one synchronous family.
set family {core_clk core cfg_clk core mon_clk mon}

# The port or the first pin that is not a buffer or an inverter behind a net.
proc source_of {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return {}
        }
        set input [single_input [$driver getInst]]
        if {$input eq ""} {
            return [list pin $driver]
        }
        set net [$input getNet]
    }
    return {}
}

proc is_first_stage {inst} {
    global domain family reset_ports
    set source [source_of [[$inst findITerm D] getNet]]
    if {[lindex $source 0] eq "port"} {
        return [expr {[lindex $source 1] in $reset_ports}]
    }
    set own [dict get $family [dict get $domain [$inst getName]]]
    set nets [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $nets {
            set source [source_of $net]
            if {[lindex $source 0] ne "pin"} {
                continue
            }
            set driver [[lindex $source 1] getInst]
            if {[dict exists $domain [$driver getName]]} {
                if {[dict get $family [dict get $domain [$driver getName]]] ne $own} {
                    return 1
                }
                continue
            }
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend next [$iterm getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

# Walks from a net through buffers and inverters to the scan input or scan output that it
# feeds, and counts the inverters on the way.
proc next_link {net} {
    set frontier [list [list $net 0]]
    set found {}
    while {[llength $frontier] > 0} {
        set next {}
        foreach item $frontier {
            lassign $item current inversions
            foreach bterm [$current getBTerms] {
                if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                    lappend found [list port [$bterm getName] $inversions]
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master_name [[$inst getMaster] getName]
                if {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend found [list flop $inst $inversions]
                } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name] && [single_input $inst] ne ""} {
                    set output [output_of $inst]
                    if {$output ne "" && [$output getNet] ne "NULL"} {
                        set flips [expr {[string match *INV* $master_name] ? 1 : 0}]
                        lappend next [list [$output getNet] [expr {$inversions + $flips}]]
                    }
                }
            }
        }
        set frontier $next
    }
    return $found
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc port_term {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set bterm [$block findBTerm $candidate]
        if {$bterm ne "NULL"} {
            return $bterm
        }
    }
    return ""
}

set chain_faults {}
set chained [dict create]
set traced {}
set chain_count [expr {[tcl::mathop::+ {*}[dict values $chains_per_clock]]}]
set expected_clocks {}
dict for {clock count} $chains_per_clock {
    lappend expected_clocks {*}[lrepeat $count $clock]
}
for {set c 0} {$c < $chain_count} {incr c} {
    set scan_in [port_term "scan_in\[$c\]"]
    if {$scan_in eq "" || [$scan_in getNet] eq "NULL"} {
        lappend chain_faults "scan_in\[$c\] is not connected"
        continue
    }
    set net [$scan_in getNet]
    set order {}
    set clocks {}
    set last ""
    while {1} {
        set links [next_link $net]
        if {[llength $links] != 1} {
            lappend chain_faults "chain $c branches or breaks after [llength $order] flops"
            break
        }
        lassign [lindex $links 0] kind target inversions
        if {$inversions % 2} {
            lappend chain_faults "chain $c has an odd number of inverters after [llength $order] flops"
        }
        if {$kind eq "port"} {
            if {[string map {\\ {}} $target] ne "scan_out\[$c\]"} {
                lappend chain_faults "chain $c ends on $target"
            }
            break
        }
        set name [$target getName]
        if {[dict exists $chained $name]} {
            lappend chain_faults "$name is in chains [dict get $chained $name] and $c"
            break
        }
        dict set chained $name $c
        lappend order $name
        dict set clocks [dict get $domain $name] 1
        set last $target
        set net [[$target findITerm QN] getNet]
    }
    lappend traced $order
    if {[dict size $clocks] != 1} {
        lappend chain_faults "chain $c mixes clocks [dict keys $clocks]"
    } elseif {[dict keys $clocks] ne [lindex $expected_clocks $c]} {
        lappend chain_faults "chain $c is on [dict keys $clocks], planned [lindex $expected_clocks $c]"
    }
    if {$last ne "" && [is_first_stage $last]} {
        lappend chain_faults "chain $c ends on the synchronizer first stage [$last getName]"
    }
}
set unchained [expr {[llength $scan_flops] - [dict size $chained]}]
if {$unchained != 0} {
    lappend chain_faults "$unchained scan flops in no chain"
}
if {[llength $plain_flops] > 0} {
    lappend chain_faults "[llength $plain_flops] registers without scan [lrange $plain_flops 0 2]"
}

# The chain list for the shift simulation must match the netlist, link by link.
set listed [lrepeat $chain_count {}]
if {[file exists $chain_file]} {
    set handle [open $chain_file]
    while {[gets $handle line] >= 0} {
        if {[string match #* $line] || [string trim $line] eq ""} {
            continue
        }
        lassign $line c position clock name
        lset listed $c [concat [lindex $listed $c] [list $name]]
    }
    close $handle
    for {set c 0} {$c < [llength $traced]} {incr c} {
        if {[string map {\\ {}} [lindex $traced $c]] ne [lindex $listed $c]} {
            lappend chain_faults "chain $c differs from $chain_file"
        }
    }
} else {
    lappend chain_faults "no $chain_file"
}
set lengths [lmap order $traced {llength $order}]
record "$chain_count scan chains, one clock each, every flop chained" [expr {[llength $chain_faults] == 0}] \
    "lengths [join $lengths /], [llength $chain_faults] faults [lrange $chain_faults 0 2]"

# ROUTING LAYERS
set top_layer [$tech findLayer $max_signal_layer]
set flow_top [$tech findRoutingLayer [$block getMaxRoutingLayer]]
set high_pins {}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[$bterm getSigType] ni {POWER GROUND} &&
                [[$box getTechLayer] getRoutingLevel] > [$top_layer getRoutingLevel]} {
                lappend high_pins [$bterm getName]
            }
        }
    }
}
set flow_top_name [expr {$flow_top eq "NULL" ? "unset" : [$flow_top getName]}]
record "signal layers up to $max_signal_layer" \
    [expr {$flow_top ne "NULL" && [$flow_top getRoutingLevel] == [$top_layer getRoutingLevel] && [llength $high_pins] == 0}] \
    "flow top layer $flow_top_name, [llength $high_pins] signal pins above"

# VERDICT
puts "floorplan check of $placed_db"
foreach result $results {
    lassign $result name verdict figure
    puts [format "  %-4s  %-62s %s" $verdict $name $figure]
}
if {$failed} {
    puts "FLOORPLAN CHECK FAILED"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
