set stage_input final/amxeq_slice.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/clock_query.tcl
set block [ord::get_db_block]
set out_dir $build_dir/eco
file mkdir $out_dir
set platform_dir $::env(FLOW_HOME)/platforms/asap7

# PARASITICS OF THE ROUTED DESIGN
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/final/${design}_$corner.spef
}
set_propagated_clock [all_clocks]

# The port budgets' reference register is taken from the arrivals when the SDC is read, so it is
# read again with the routed parasitics in.
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

# REGISTERS ON TRUNK NETS
# The tree stage gives each of them a leaf buffer, so none may be left here.
set trunk [trunk_registers]
if {[llength $trunk] > 0} {
    error "registers on trunk clock nets after the tree stage: [lmap iterm $trunk {iterm_name $iterm}]"
}

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Every net on a new, moved or resized cell loses its detailed wires and is routed again.
proc route_changed {before} {
    global out_dir
    set changed_nets {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $changed_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "nets routed again: [dict size $changed_nets]"
    global_route -end_incremental
    detailed_route -output_drc $out_dir/drc.rpt -verbose 1
    if {![design_is_routed]} {
        error "detailed route left unrouted nets"
    }
}

# PORT CAPTURE CLOCKS
# The tree's leaves move by up to 40 ps between the placement estimate and the routed wires, and
# an input-port register that ends up early loses that time from its budget, which counts from
# the mean arrival. Where such a register keeps less than 15 ps at its input and its own outputs
# have time to give, its leaf gets SLVT delay buffers (about 18 ps each at SS) ahead of the port
# registers on it. The changed clock nets are routed and extracted again before the repairs below.
set_case_analysis 0 [get_ports scan_en]
set port_leaves {}
# A clock gate's enable counts like a register's input, and its room is that of the registers
# behind it.
proc output_slack {inst} {
    set slack ""
    foreach output {QN Q} {
        if {[$inst findITerm $output] ne "NULL"} {
            set slack [get_property [get_pins [$inst getName]/$output] slack_max]
            break
        }
    }
    return [expr {$slack eq "" ? 1000 : $slack}]
}
foreach inst [input_port_registers {win_data* win_valid gtot_data* gtot_valid chain_in_data* chain_in_valid}] {
    set clock_pin [$inst findITerm CLK]
    set name [$inst getName]
    set data_pin [expr {[is_clock_gate $inst] ? "ENA" : "D"}]
    set data_slack [get_property [get_pins $name/$data_pin] slack_max]
    if {$data_slack eq "" || $data_slack >= 15} {
        continue
    }
    if {[is_clock_gate $inst]} {
        set output_slack 1000
        foreach sink [tree_sinks [[$inst findITerm GCLK] getNet]] {
            set output_slack [expr {min($output_slack, [output_slack [$sink getInst]])}]
        }
    } else {
        set output_slack [output_slack $inst]
    }
    set net_name [[$clock_pin getNet] getName]
    set need [expr {20 - $data_slack}]
    set room [expr {$output_slack - 15}]
    if {[dict exists $port_leaves $net_name]} {
        lassign [dict get $port_leaves $net_name] loads old_need old_room
        dict set port_leaves $net_name [list [concat $loads [list $clock_pin]] \
            [expr {max($need, $old_need)}] [expr {min($room, $old_room)}]]
    } else {
        dict set port_leaves $net_name [list [list $clock_pin] $need $room]
    }
}
unset_case_analysis [get_ports scan_en]

set delayed 0
set before [cell_states]
remove_fillers
global_route -start_incremental
dict for {net_name group} $port_leaves {
    lassign $group loads need room
    set delay [expr {min($need, $room)}]
    if {$delay < 8} {
        puts [format "port leaf %s: %d registers, need %.1f ps, room %.1f ps, left alone" \
            $net_name [llength $loads] $need $room]
        continue
    }
    set count [expr {min(3, int(ceil($delay / 18.0)))}]
    set x 0
    set y 0
    foreach load $loads {
        lassign [[$load getInst] getLocation] load_x load_y
        incr x $load_x
        incr y $load_y
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]
    set targets $loads
    for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_ahead $targets port_delay${delayed}_$index BUFx4_ASAP7_75t_SL]
        $buffer setLocation $x $y
        set targets [list [$buffer findITerm A]]
    }
    puts [format "port leaf %s: %d registers, need %.1f ps, room %.1f ps, %d delay buffers" \
        $net_name [llength $loads] $need $room $count]
    incr delayed
}
puts "port leaves delayed: $delayed of [dict size $port_leaves]"
if {$delayed > 0} {
    detailed_placement
    route_changed $before

    # extracted again, so that the repairs below see the new clock arrivals
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/port_clocks.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $out_dir/port_clocks.spef
    }
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    report_worst_slack -max
    report_worst_slack -min
    global_route -start_incremental
} 

# SRAM CLOCKS
# The tree stage sizes the early SRAM branch on the placement estimate, which can miss one macro's
# routed arrival. Every sink must lie within 15 ps of plan at SS and FF, the group's mean alone is
# not enough. A macro more than 9 ps ahead of plan at either corner has the buffers that drive it
# alone, up to the first net with other loads, swapped to slower thresholds of the same master.
# Those share footprint and pins, so the routed wires stand and no net is routed again. Each mix
# of thresholds is timed on the routed parasitics at both corners, and the one whose worse corner
# lies nearest plan is kept. A delay buffer ahead of the macro pin was tried in place of this and
# added twice the delay that its estimate gave.
set schedule [read_schedule flow/skew_schedule.csv]
set sram_row [schedule_row $schedule sram_early]
set sram_plan [dict create ss [dict get $sram_row ss_ps] ff [dict get $sram_row ff_ps]]
set scheduled [dict create]
foreach row $schedule {
    foreach iterm [query_sinks [dict get $row sinks]] {
        dict set scheduled [iterm_name $iterm] 1
    }
}
set reference_pins {}
foreach iterm [tree_sinks [clock_port_net core_clk]] {
    if {![dict exists $scheduled [iterm_name $iterm]]} {
        lappend reference_pins [iterm_name $iterm]
    }
}
set reference [dict create]
foreach corner {ss ff} {
    dict set reference $corner [mean [lmap pin $reference_pins {clock_arrival $pin $corner}]]
}
puts [format "SRAM clocks: reference %.1f ps at SS, %.1f ps at FF over %d unscheduled core_clk sinks" \
    [dict get $reference ss] [dict get $reference ff] [llength $reference_pins]]

# Offsets of one sink against the reference, and the larger distance from plan of the two corners.
proc sram_offsets {pin} {
    global reference
    return [lmap corner {ss ff} {expr {[clock_arrival $pin $corner] - [dict get $reference $corner]}}]
}
proc plan_distance {offsets} {
    global sram_plan
    lassign $offsets ss ff
    return [expr {max(abs($ss - [dict get $sram_plan ss]), abs($ff - [dict get $sram_plan ff]))}]
}

# Buffers whose output net has one load, walked back from the macro's clock pin.
proc private_buffers {iterm} {
    set buffers {}
    while {[llength $buffers] < 3} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
            break
        }
        set inst [$driver getInst]
        lappend buffers $inst
        set iterm [$inst findITerm A]
        if {$iterm eq "NULL"} {
            break
        }
    }
    return $buffers
}

# The master itself and its slower thresholds: SLVT, then LVT, then RVT.
proc slower_masters {inst} {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $name -> stem vt]} {
        return [list $name]
    }
    set masters {}
    foreach flavour [lrange {SL L R} [lsearch {SL L R} $vt] end] {
        if {[[ord::get_db] findMaster $stem$flavour] ne "NULL"} {
            lappend masters $stem$flavour
        }
    }
    return $masters
}

# Every mix of the buffers' masters.
proc master_mixes {buffers} {
    set mixes {{}}
    foreach inst $buffers {
        set next {}
        foreach mix $mixes {
            foreach master [slower_masters $inst] {
                lappend next [concat $mix [list $master]]
            }
        }
        set mixes $next
    }
    return $mixes
}

set swapped 0
foreach iterm [query_sinks [dict get $sram_row sinks]] {
    set pin [iterm_name $iterm]
    set offsets [sram_offsets $pin]
    lassign $offsets ss ff
    if {$ss - [dict get $sram_plan ss] >= -9 && $ff - [dict get $sram_plan ff] >= -9} {
        continue
    }
    set buffers [private_buffers $iterm]
    set original [lmap inst $buffers {[$inst getMaster] getName}]
    set best [list [plan_distance $offsets] $original $offsets]
    foreach mix [master_mixes $buffers] {
        foreach inst $buffers master $mix {
            replace_cell [$inst getName] $master
        }
        set trial [sram_offsets $pin]
        if {[plan_distance $trial] < [lindex $best 0]} {
            set best [list [plan_distance $trial] $mix $trial]
        }
    }
    lassign $best distance mix trial
    foreach inst $buffers master $mix {
        replace_cell [$inst getName] $master
    }
    set final [sram_offsets $pin]
    puts [format "SRAM clock %s: %.1f / %.1f ps at SS / FF against plan %s / %s, now %.1f / %.1f ps" \
        $pin $ss $ff [dict get $sram_plan ss] [dict get $sram_plan ff] {*}$final]
    foreach inst $buffers from $original to $mix {
        puts "    [$inst getName]: $from -> $to"
        if {$from ne $to} {
            incr swapped
        }
    }
}
puts "SRAM clock buffers swapped: $swapped"

# SETUP AND HOLD
# The last setup misses are fixed by sizing and threshold swaps only, SLVT allowed as in repair,
# in the functional mode (scan_en 0). Rebuffering on the routed design stopped on a net whose
# global route had lost a pin (RSZ-0074). Hold buffers go in with scan_en free.
set before [cell_states]
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 15 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 12
detailed_placement
route_changed $before

# FILL
set fill_masters {}
foreach vt {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $out_dir/eco.odb
