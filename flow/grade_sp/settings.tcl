# RELEASE 1.4, SPARE CELLS: FLOW SETTINGS
# Release 1.4 is release 1.3's slice with spare cells. Its sessions read release 1.3's settings
# first (flow/grade_lp/settings.tcl) and then these, which add the spares, move the clock-tree
# balance of release 1.3's ECO into the tree stage, and keep the ECO to the release's own steps.
namespace eval sp {
    variable script [expr {[info exists ::env(GRADE_SCRIPT)] ? [file tail $::env(GRADE_SCRIPT)] : ""}]
    variable root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
}

# SPARE CELLS
if {$::sp::script eq "global_place.tcl"} {
    source [file join $::sp::root flow grade_sp spares.tcl]
    rename global_placement ::sp::lp_global_placement
    proc global_placement {args} {
        ::sp::lp_global_placement {*}$args
        ::sp::insert_spares
    }
}

# CLOCK TREE
# Release 1.3's tree stage balanced its leaves on the placement estimate, which has the clock nets
# on M5. The router puts the core_clk trunk higher, so that estimate read the LVT leaves of the
# main tree 24 ps later than the routed wires and the small gated trees about right (build C and
# the recorded run of release 1.3: shift -27.8 to +12.4 ps, unscheduled sinks 80.2 ps apart at the
# tree stage and 86.4 ps routed). Parasitics from a global route of the tree stage's database read
# every leaf 11 to 30 ps later than routed, a spread of 19 ps (leaf table of the recorded run).
# The tree stage therefore measures its leaves once more on global routes, after the release's
# own balance and before the clock nets are repaired, and:
#   - moves every leaf buffer that stands more than far_leaf um from its registers to their middle
#     (release 1.3's ECO moved four, 37 to 60 um away, whose clock pins read 59 to 65 ps of slew),
#   - delays each gated branch and each leaf whose earliest unscheduled sink lies more than
#     skew_target ps before the latest (the active coefficients' gate, 51 ps early in release 1.3),
#     with SLVT BUFx4 of about delay_step ps each, as long as its latest sink stays below the latest,
#   - swaps non-SLVT clock cells ahead of unscheduled sinks later than insertion_limit plus
#     route_bias minus insertion_margin to their SLVT twins.
# The global-route figures stand about route_bias ps above the routed ones. Trial t1 swapped 65
# clock cells at a threshold of 335 ps on global routes (about 315 ps routed), for sinks that
# had 25 ps of room, so the threshold sits at 355 ps, 15 ps inside the routed limit.
namespace eval sp {
    variable far_leaf 25.0
    variable skew_target 60.0
    variable delay_step 18.0
    variable insertion_limit 350.0
    variable route_bias 20.0
    variable insertion_margin 15.0
    variable tree_balanced 0
}

proc ::sp::route_estimate {} {
    set_global_routing_layer_adjustment M2-M7 0.25
    set_macro_extension 2
    global_route -congestion_iterations 100
    estimate_parasitics -global_routing
}

proc ::sp::unscheduled_spread {label} {
    set arrivals [::lp::unscheduled_arrivals]
    set values [dict values $arrivals]
    set latest [tcl::mathfunc::max {*}$values]
    set earliest [tcl::mathfunc::min {*}$values]
    set insertion 0.0
    foreach clock {core_clk cfg_clk mon_clk} {
        foreach iterm [tree_sinks [clock_port_net $clock]] {
            set arrival [clock_arrival [iterm_name $iterm] ss max]
            if {$arrival ne ""} {
                set insertion [expr {max($insertion, $arrival)}]
            }
        }
    }
    puts [format "sp tree: %s, unscheduled sinks at SS %.1f to %.1f ps (%.1f ps apart), latest sink %.1f ps" \
        $label $earliest $latest [expr {$latest - $earliest}] $insertion]
    return $arrivals
}

proc ::sp::relocate_far_leaves {} {
    variable far_leaf
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set moved 0
    foreach clock {core_clk cfg_clk mon_clk} {
        foreach net [tree_nets [clock_port_net $clock]] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
                continue
            }
            set sinks [lsearch -all -inline -not [lmap iterm [$net getITerms] {
                expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
            set leaf [expr {[llength $sinks] > 0}]
            set x 0.0
            set y 0.0
            foreach sink $sinks {
                set inst [$sink getInst]
                if {[is_tree_buffer $inst] || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} {
                    set leaf 0
                    break
                }
                lassign [$inst getLocation] sink_x sink_y
                set x [expr {$x + $sink_x}]
                set y [expr {$y + $sink_y}]
            }
            if {!$leaf} {
                continue
            }
            set buffer [$driver getInst]
            set x [expr {int($x / [llength $sinks])}]
            set y [expr {int($y / [llength $sinks])}]
            lassign [$buffer getLocation] old_x old_y
            set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
            if {$distance <= $far_leaf} {
                continue
            }
            $buffer setLocation $x $y
            puts [format "sp tree: leaf %s, %d registers, buffer %s moved %.1f um to their middle" \
                [$net getName] [llength $sinks] [$buffer getName] $distance]
            incr moved
        }
    }
    return $moved
}

# Delay buffers that bring a branch's earliest unscheduled sink within skew_target of the latest,
# rounded to the nearest whole buffer, as long as its latest sink stays below the latest.
proc ::sp::delay_count {low high latest} {
    variable skew_target
    variable delay_step
    set count [expr {int(round((($latest - $skew_target) - $low) / $delay_step))}]
    while {$count > 0 && $high + $count * $delay_step > $latest} {
        incr count -1
    }
    return [expr {max(0, $count)}]
}

proc ::sp::delay_ahead {loads count prefix x y} {
    for {set index 0} {$index < $count} {incr index} {
        set buffer [insert_ahead $loads ${prefix}_$index BUFx4_ASAP7_75t_SL]
        if {$x ne ""} {
            $buffer setLocation $x $y
        }
        set loads [list [$buffer findITerm A]]
    }
}

# Each clock gate's branch gets its delay ahead of the gate's clock pin, so that the gate's own
# enable check gains the same time.
proc ::sp::delay_gated_branches {arrivals latest} {
    set delayed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_clock_gate $inst] || [[$inst findITerm GCLK] getNet] eq "NULL"} {
            continue
        }
        set values {}
        foreach sink [tree_sinks [[$inst findITerm GCLK] getNet]] {
            set pin [iterm_name $sink]
            if {[dict exists $arrivals $pin]} {
                lappend values [dict get $arrivals $pin]
            }
        }
        if {[llength $values] == 0} {
            continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set count [delay_count $low $high $latest]
        # The gate's own enable check gains what its clock pin is delayed, so a gate whose check
        # keeps less than the 10 ps setup goal gets the delay that it needs, within the latest sink.
        set enable_slack [get_property [get_pins [$inst getName]/ENA] slack_max]
        if {$enable_slack ne "" && $enable_slack < 10.0} {
            set enable_count [expr {int(ceil((10.0 - $enable_slack) / $::sp::delay_step))}]
            while {$enable_count > 0 && $high + $enable_count * $::sp::delay_step > $latest} {
                incr enable_count -1
            }
            set count [expr {max($count, $enable_count)}]
        }
        if {$count == 0} {
            continue
        }
        lassign [$inst getLocation] x y
        delay_ahead [list [$inst findITerm CLK]] $count sp_gate_delay$delayed $x $y
        puts [format "sp tree: gate %s, %d unscheduled sinks at %.1f to %.1f ps, enable slack %s ps, %d delay buffers" \
            [$inst getName] [llength $values] $low $high $enable_slack $count]
        incr delayed
    }
    return $delayed
}

# Each leaf net below the tree's buffers, with all its loads behind the delay, scheduled ones too,
# so that the leaf keeps one arrival.
proc ::sp::delay_early_leaves {arrivals latest} {
    set block [ord::get_db_block]
    set leaves {}
    dict for {pin arrival} $arrivals {
        lassign [split $pin /] inst_name pin_name
        set iterm [[$block findInst $inst_name] findITerm $pin_name]
        dict lappend leaves [[$iterm getNet] getName] $arrival
    }
    set delayed 0
    dict for {net_name values} $leaves {
        set net [$block findNet $net_name]
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
            continue
        }
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set count [delay_count $low $high $latest]
        if {$count == 0} {
            continue
        }
        set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
        delay_ahead $loads $count sp_leaf_delay$delayed "" ""
        puts [format "sp tree: leaf %s, %d unscheduled sinks at %.1f to %.1f ps, %d delay buffers" \
            $net_name [llength $values] $low $high $count]
        incr delayed
    }
    return $delayed
}

# New buffers' nets carry no parasitics until they are routed, and the nets that they split lose
# theirs, so the arrivals read early (release 1.4's first recorded attempt delayed 56 leaves
# behind freshly delayed gates). Each step measures again on an incremental global route.
proc ::sp::measure_again {} {
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
    return [::lp::unscheduled_arrivals]
}

# Late scheduled groups. A group of the skew schedule that lands more than 5 ps later than its plan
# gets its own branch's clock cells swapped to their SLVT twins one at a time, from its sinks
# upwards, until it is back within 5 ps; a swap that takes it no nearer its plan is undone.
# Swapping the whole branch at once took acc_late_g0 and g1 from +36 and +38 ps to +3 and +4 ps
# against +30 in release 1.4's third recorded attempt.
# The group's own cells move only its own sinks, so the reference is measured once.
proc ::sp::group_offset {pins reference} {
    return [expr {[mean [lmap pin $pins {clock_arrival $pin ss}]] - $reference}]
}

proc ::sp::speed_late_groups {} {
    set plan {}
    set members {}
    set scheduled {}
    foreach row [read_schedule flow/skew_schedule.csv] {
        set group [dict get $row group]
        dict set plan $group [dict get $row ss_ps]
        dict set members $group [lmap iterm [query_sinks [dict get $row sinks]] {iterm_name $iterm}]
        foreach pin [dict get $members $group] {
            dict set scheduled $pin $group
        }
    }
    set reference_pins {}
    foreach iterm [tree_sinks [clock_port_net core_clk]] {
        if {![dict exists $scheduled [iterm_name $iterm]]} {
            lappend reference_pins [iterm_name $iterm]
        }
    }
    set reference [mean [lmap pin $reference_pins {clock_arrival $pin ss}]]
    set block [ord::get_db_block]
    set swapped 0
    dict for {group pins} $members {
        set target [dict get $plan $group]
        set offset [group_offset $pins $reference]
        if {$offset <= $target + 5} {
            continue
        }
        # clock cells whose every sink belongs to the group
        set cells {}
        foreach pin $pins {
            lassign [split $pin /] inst_name pin_name
            set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
            while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
                set inst [$driver getInst]
                set own 1
                foreach sink [tree_sinks $net] {
                    set name [iterm_name $sink]
                    if {![dict exists $scheduled $name] || [dict get $scheduled $name] ne $group} {
                        set own 0
                        break
                    }
                }
                if {!$own || [dict exists $cells [$inst getName]]} {
                    break
                }
                dict set cells [$inst getName] $inst
                set input [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
                set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
            }
        }
        puts [format "sp tree: group %s at %+.1f ps against %+.1f planned, %d cells of its own" \
            $group $offset $target [dict size $cells]]
        dict for {name inst} $cells {
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
                continue
            }
            $inst swapMaster [[ord::get_db] findMaster ${stem}SL]
            set now [group_offset $pins $reference]
            if {abs($now - $target) >= abs($offset - $target)} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                puts [format "sp tree: group %s, %s kept %s (SLVT would give %+.1f ps)" $group $name $master $now]
                continue
            }
            puts [format "sp tree: group %s, %s -> %sSL, %+.1f ps" $group $name $stem $now]
            set offset $now
            incr swapped
            if {$offset <= $target + 5} {
                break
            }
        }
    }
    return $swapped
}

# CLOCK CELLS OUT OF TIMING REPAIR
# The tree stage's setup repair swapped the active coefficients' clock gate to SLVT for its enable
# check, which took its branch about 25 ps earlier than the balance had left it and the unscheduled
# sinks from 53.9 to 77 ps apart (release 1.4's third recorded attempt). Every clock gate and
# clock buffer is dont_touch while any repair of the variant runs, so that the tree keeps the
# balance that it was built with; the enable paths are repaired in their logic.
proc ::sp::clock_cells {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} {
            continue
        }
        if {[string match ICG* [[$inst getMaster] getName]]} {
            lappend cells $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                lappend cells $inst
                break
            }
        }
    }
    return $cells
}

rename repair_timing ::sp::unheld_repair_timing
proc repair_timing {args} {
    set held [::sp::clock_cells]
    foreach inst $held {
        $inst setDoNotTouch 1
    }
    puts "sp settings: repair_timing with [llength $held] clock cells held"
    set status [catch {::sp::unheld_repair_timing {*}$args} result options]
    foreach inst $held {
        $inst setDoNotTouch 0
    }
    return -options $options $result
}

proc ::sp::balance_tree {} {
    variable insertion_limit
    variable route_bias
    variable insertion_margin
    set moved [relocate_far_leaves]

    route_estimate
    set_case_analysis 0 [get_ports scan_en]
    set arrivals [unscheduled_spread "global routes, before the balance"]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]

    global_route -start_incremental
    set gates [delay_gated_branches $arrivals $latest]
    set leaves [delay_early_leaves [measure_again] $latest]
    measure_again
    set ::lp::insertion_limit [expr {$insertion_limit + $route_bias}]
    set ::lp::insertion_margin $insertion_margin
    set late [::lp::speed_late_branches]
    incr late [speed_late_groups]
    global_route -end_incremental
    estimate_parasitics -global_routing
    unscheduled_spread "global routes, after the balance"
    unset_case_analysis [get_ports scan_en]
    puts "sp tree: far leaves moved $moved, gated branches delayed $gates, leaves delayed $leaves, late clock cells swapped to SLVT $late"

    # The tree stage's own estimate stays the placement one from here on.
    foreach net [[ord::get_db_block] getNets] {
        $net clearGuides
    }
    estimate_parasitics -placement
}

if {$::sp::script eq "cts.tcl"} {
    rename repair_clock_nets ::sp::stock_repair_clock_nets
    proc repair_clock_nets {args} {
        if {!$::sp::tree_balanced} {
            set ::sp::tree_balanced 1
            ::sp::balance_tree
        }
        ::sp::stock_repair_clock_nets {*}$args
    }
}

# DETAILED ROUTING
# Release 1.3's recorded and release runs agree line for line up to the first iteration of the
# routing stage's detailed route at 14 threads, and part from there (2,106 against 2,107
# violations at 30%). At 4 threads two routes of one database were byte-identical, and a third
# from another run's database had the same DEF. Every detailed route of the variant, the ECO's
# and its probes too, therefore runs at route_threads, whatever the session's count.
namespace eval sp {
    variable route_threads 4
}

if {$::sp::script eq "route.tcl"} {
    rename detailed_route ::sp::stock_detailed_route
    proc detailed_route {args} {
        set threads [thread_count]
        set_thread_count $::sp::route_threads
        puts "sp route: detailed route at $::sp::route_threads threads"
        set status [catch {::sp::stock_detailed_route {*}$args} result options]
        set_thread_count $threads
        return -options $options $result
    }
}

# ECO ON THE ROUTED DATABASE
# The tree stage now builds the balance, so release 1.3's clock steps in the ECO stay out and the
# ECO keeps the release's port-capture leaf tuning. The data-slew sizing of release 1.3 stays: it
# touches no clock cell. Hold is repaired with an 18 ps margin, against the release's 12, since
# the last full route and the flow's difference from sign-off took 4 ps of release 1.3's margin
# at FF (+8.0 and +8.8 ps left in its two runs, +13.9 ps with 18 in trial e4).
if {$::sp::script eq "eco.tcl"} {
    set ::lp::eco_started 1
    rename detailed_route {}
    rename ::lp::stock_detailed_route detailed_route

    # Nets that never carry a wire (a tie's single pin) are counted once, before the ECO's changes.
    proc ::sp::wired_nets {} {
        set nets 0
        set wired 0
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial]} {
                incr nets
                if {[$net getWire] ne "NULL"} {
                    incr wired
                }
            }
        }
        return [list $nets $wired]
    }

    rename global_route ::sp::lp_global_route
    proc global_route {args} {
        if {![info exists ::sp::unwired]} {
            lassign [::sp::wired_nets] nets wired
            set ::sp::unwired [expr {$nets - $wired}]
        }
        ::sp::lp_global_route {*}$args
        if {"-start_incremental" ni $args || [info exists ::sp::slew_sized]} {
            return
        }
        set ::sp::slew_sized [::lp::size_slew_drivers]
        puts "sp eco: slew drivers sized $::sp::slew_sized"
        if {$::sp::slew_sized > 0} {
            incr ::delayed
        }
    }

    # Route probe. The incremental route of build C's ECO stopped on DRT-1231 at a scan-enable pin
    # whose net and cells no step had touched (u_fir.g_sat[2].scaled[3]/SE, a flop at a row end
    # in a 6 um channel between macros). The router raises it while it sets up a region around
    # a changed net, for a pin that the region's existing wires reach but none of whose access
    # points lie inside it (FlexDRWorker::initNet_term_helper). With that one net's wire destroyed
    # as well, the same route ended clean (trial d2). Each ECO route therefore first runs the
    # router's first iteration in a session of its own on a copy of the database, destroys the
    # wires of every net on a pin that it reports, and only then routes.
    proc ::sp::route_probe {} {
        global out_dir
        set block [ord::get_db_block]
        for {set round 0} {$round < 3} {incr round} {
            set copy $out_dir/route_probe$::sp::probe_count.odb
            write_db $copy
            set log $out_dir/route_probe$::sp::probe_count.log
            incr ::sp::probe_count
            set threads [thread_count]
            set status [catch {exec env ROUTE_PROBE_DB=$copy timeout 3600 openroad -no_init -exit \
                -threads $threads [file join $::sp::root scripts route_probe.tcl] > $log 2>@1} message]
            if {![file exists $log]} {
                error "sp eco: the route probe did not start: $message"
            }
            set text [read [set stream [open $log]]][close $stream]
            set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
            if {![string match "*route probe: done*" $text] ||
                ([llength $pins] == 0 && ![string match "*route probe: done ()*" $text])} {
                error "sp eco: the route probe did not finish its first iteration cleanly, see $log"
            }
            if {[llength $pins] == 0} {
                puts "sp eco: route probe $round found no pin without an access point"
                return
            }
            foreach {match pin} $pins {
                set slash [string last / $pin]
                set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
                set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
                if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
                    error "sp eco: the route probe names $pin, which is no connected pin of the block"
                }
                set net [$iterm getNet]
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr ::sp::probe_nets
                }
                puts "sp eco: route probe $round, $pin has no access point in its region, wire of [$net getName] destroyed"
            }
        }
        error "sp eco: the route probe still finds pins without access points after three rounds"
    }
    set ::sp::probe_count 0
    set ::sp::probe_nets 0

    rename detailed_route ::sp::stock_detailed_route
    proc detailed_route {args} {
        set threads [thread_count]
        set_thread_count $::sp::route_threads
        ::sp::route_probe
        lassign [::sp::wired_nets] nets wired
        puts "sp eco: nets routed again [expr {($nets - $wired) - $::sp::unwired}] of $nets, the route probe's\
            $::sp::probe_nets included"
        set status [catch {::sp::stock_detailed_route {*}$args} result options]
        set_thread_count $threads
        return -options $options $result
    }

    # Extraction. The release ECO extracts its database between its two routes, and extraction
    # drops the router's patches from the wires in the session (as the final stage notes), so
    # the second route's probe read 5,445 broken nets from its copy (trial d5). The ECO's
    # extraction runs on a copy in a session of its own, and its SPEF takes the place of the
    # one that the ECO writes.
    rename extract_parasitics ::sp::stock_extract_parasitics
    proc extract_parasitics {args} {
        global out_dir
        set copy $out_dir/extract_copy.odb
        write_db $copy
        set ::sp::extracted $out_dir/extract_copy.spef
        set log $out_dir/extract_copy.log
        if {[catch {exec env EXTRACT_DB=$copy EXTRACT_SPEF=$::sp::extracted EXTRACT_ARGS=$args \
                openroad -no_init -exit -threads [thread_count] \
                [file join $::sp::root scripts extract_copy.tcl] > $log 2>@1} message] ||
            ![file exists $::sp::extracted]} {
            error "sp eco: extraction of the copy failed, see $log"
        }
        puts "sp eco: parasitics extracted from a copy of the database"
    }

    rename write_spef ::sp::stock_write_spef
    proc write_spef {args} {
        if {![info exists ::sp::extracted]} {
            return [::sp::stock_write_spef {*}$args]
        }
        file copy -force $::sp::extracted [lindex $args end]
        unset ::sp::extracted
    }

    rename repair_timing ::sp::lp_repair_timing
    proc repair_timing {args} {
        set index [lsearch -exact $args -hold_margin]
        if {$index >= 0} {
            lset args [expr {$index + 1}] 18
        }
        ::sp::lp_repair_timing {*}$args
    }
}
