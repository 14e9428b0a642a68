# RELEASE 1.3, POWER RECOVERY: FLOW SETTINGS
# Release 1.3 runs release 1.1's flow scripts unchanged, so that releases 1.1 and 1.2 keep their
# stage keys. The settings that differ are set here, around the commands that the release scripts
# call, in every openroad session of the variant (flow/grade_lp/session.tcl). Each one names the
# class of the power split that it acts on; the power plan in the specification, section "Power
# recovery (release 1.3)", gives the figures and the trials that chose it.
namespace eval lp {
    variable script [expr {[info exists ::env(GRADE_SCRIPT)] ? [file tail $::env(GRADE_SCRIPT)] : ""}]
}

# BUFFERS OF THE TIMING-DRIVEN GLOBAL PLACEMENT
# Release 1.1's global placement kept the buffers of its timing-driven repair: 7,010 cells, 3.0 mW
# at SS on the workload, more than any class but the FIR's arithmetic. Its timing view at that
# point has the scan enable held and ideal clocks, and it buffered for a worst slack of -1.9 ns
# that the later steps do not see. Here the repair only weights the nets (virtual), and the
# placement's own electrical and setup repair buffer what still needs it.
rename global_placement ::lp::stock_global_placement
proc global_placement {args} {
    if {"-timing_driven" in $args && "-keep_resize_below_overflow" ni $args} {
        lappend args -keep_resize_below_overflow 0
    }
    puts "lp settings: global_placement $args"
    ::lp::stock_global_placement {*}$args
}

# SETUP REPAIR AT PLACEMENT IN THE FUNCTIONAL MODE
# Release 1.1's placement repairs setup with scan_en free. Without the placement's buffers, that
# repair spent itself on the scan-enable paths into the capture window (u_capture.window/SE) and
# made those registers SLVT and up to four times their size, which the functional mode never
# needs. The tree stage and the routing stage already repair setup with scan_en at 0, as sign-off
# times it; the placement does too here. Hold, repaired later with scan_en free, still sees the
# shift paths.
rename repair_timing ::lp::stock_repair_timing
proc repair_timing {args} {
    if {$::lp::script eq "place.tcl" && "-setup" in $args} {
        puts "lp settings: repair_timing $args, with scan_en at 0"
        set_case_analysis 0 [get_ports scan_en]
        set status [catch {::lp::stock_repair_timing {*}$args} result options]
        unset_case_analysis [get_ports scan_en]
        return -options $options $result
    }
    ::lp::stock_repair_timing {*}$args
}

# CLOCK-TREE LEAVES
# Release 1.1's tree puts 130 SLVT BUFx16f on its leaves, 1.5 mW of internal power at SS. LVT leaf
# buffers save most of that (trials c1 and t3a on release 1.1's placement). The leaf clusters stay
# at release 1.1's 30 sinks within 20 um: with 40 within 25 um, the first full build saved another
# 0.27 mW but its routed leaf nets spread the gated branches by 92 ps (skew 91.8 ps, insertion
# 356.7 ps, clock-pin slew 69 ps at TT). The root and trunk stay SLVT, since an LVT tree throughout
# would end near the 350 ps insertion limit.
rename clock_tree_synthesis ::lp::stock_clock_tree_synthesis
proc clock_tree_synthesis {args} {
    lappend args -sink_clustering_buffer BUFx12f_ASAP7_75t_L
    puts "lp settings: clock_tree_synthesis $args"
    ::lp::stock_clock_tree_synthesis {*}$args
}

# ECO ON THE ROUTED DATABASE
# Five steps of the variant run inside the release ECO (flow/eco.tcl), once it has opened its
# incremental global route and before its port capture clocks and its setup and hold repair, so
# that those repairs see them and the ECO's routing takes their nets along. The leaf buffers cost
# the tree's latency; builds B and C showed what is left at the routed database.
#
# Early gated branches. With LVT leaves and the variant's placement, the active coefficients'
# gated branch (u_coef.active_clk, 240 sinks, nearly all of them port registers of win_valid) arrived at
# 238 to 257 ps at SS in build C, while the other unscheduled sinks lay at 261 to 325 ps: skew
# 86.3 ps against 80, and the port registers 51 ps before the mean against 45.7. The release ECO's
# port capture step delays only leaves with less than 15 ps at their input, so it took 7 of them.
# A branch behind a clock gate whose earliest sink is more than lp::skew_target before the latest
# unscheduled sink gets SLVT BUFx4 delay buffers (about 18 ps each at SS) beside the gate, ahead of
# its clock pin, as long as its latest sink stays below the latest unscheduled sink. Ahead of the
# clock pin rather than after the gate, the delay also gives the gate's own enable check that time:
# the active gate's enable from win_valid was the worst setup path at SS (+9.8 ps) in the first
# trial of these steps on build C's database, with the buffer after the gate.
#
# Data slew. Without the global placement's repair buffers, some weak drivers (AO22x1, BUFx2,
# INVx1) drive routed wires whose slew reaches 330 ps at SS against the 320 ps that Liberty allows
# (build C: 10 pins). Each driver of a pin within lp::slew_margin of its limit is sized up one step
# within its family and threshold voltage.
#
# Insertion delay. Build C's latest sinks at SS stood 0.7 ps inside the 350 ps limit (a capture
# bank's enable register behind an RVT BUFx4 leaf buffer of the tree stage, 349.3 ps) and 2.2 ps
# inside it (the configuration file's gated branch behind an RVT ICGx1, 347.8 ps), less than a
# rebuilt route moves. Every clock-tree cell that is not SLVT on the way to a sink within
# lp::insertion_margin of the limit is swapped to its SLVT twin, which has the same footprint:
# 10 to 15 ps earlier on those branches, with their hold repaired below like any other path.
#
# Far leaves. The tree stage left a few leaf buffers 40 to 60 um from their registers (a capture
# channel's write-data registers at the SRAM edge, and the skew schedule's early leaves of port
# registers). Their clock pins read up to 59 ps at SS from the routing stage's wires, and 64.9 ps
# (63.1 ps at TT, over the 60 ps limit) once the ECO's detailed route had routed them again. Each
# leaf buffer whose registers see more than lp::clock_slew ps at SS is moved to the middle of its
# registers, so that its input wire, which carries one pin, is the long one.
#
# Detailed routing. The ECO's incremental detailed route stopped in build C on DRT-1231 (a scan
# flop's SE pin without an access point, beside the core's left edge) on a net and a cell that the
# ECO had not touched, and again with the steps above. Run again in the same session after that
# error, the router kept its broken state (60 passes with the same 225 violations). Each detailed
# route of the variant's ECO therefore starts from the global route's guides with every signal
# wire destroyed, as the routing stage does: about 6 minutes on 14 threads for each of the two.
namespace eval lp {
    variable skew_target 66.0
    variable delay_step 18.0
    variable slew_margin 12.0
    variable insertion_limit 350.0
    variable insertion_margin 10.0
    variable clock_slew 52.0
    variable eco_started 0
}

proc ::lp::relocate_far_leaves {} {
    variable clock_slew
    set moved 0
    foreach clock {core_clk cfg_clk mon_clk} {
        foreach net [tree_nets [clock_port_net $clock]] {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
                continue
            }
            set sinks {}
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend sinks $iterm
                }
            }
            set worst 0.0
            set x 0.0
            set y 0.0
            set leaf 1
            foreach sink $sinks {
                set inst [$sink getInst]
                if {[is_tree_buffer $inst] || [is_clock_gate $inst] || [[$inst getMaster] isBlock]} {
                    set leaf 0
                    break
                }
                set worst [expr {max($worst, [get_property [get_pins [iterm_name $sink]] slew_max])}]
                lassign [$inst getLocation] sink_x sink_y
                set x [expr {$x + $sink_x}]
                set y [expr {$y + $sink_y}]
            }
            if {!$leaf || [llength $sinks] == 0 || $worst <= $clock_slew} {
                continue
            }
            set buffer [$driver getInst]
            set x [expr {int($x / [llength $sinks])}]
            set y [expr {int($y / [llength $sinks])}]
            lassign [$buffer getLocation] old_x old_y
            set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / 1000.0}]
            if {$distance < 10.0} {
                puts [format "lp eco: leaf %s, %d registers at up to %.1f ps, buffer already among them" \
                    [$net getName] [llength $sinks] $worst]
                continue
            }
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            puts [format "lp eco: leaf %s, %d registers at up to %.1f ps, buffer %s moved %.1f um to their middle" \
                [$net getName] [llength $sinks] $worst [$buffer getName] $distance]
            incr moved
        }
    }
    return $moved
}

proc ::lp::unscheduled_arrivals {} {
    set scheduled {}
    foreach row [read_schedule flow/skew_schedule.csv] {
        foreach iterm [query_sinks [dict get $row sinks]] {
            dict set scheduled [iterm_name $iterm] 1
        }
    }
    set arrivals {}
    foreach clock {core_clk cfg_clk} {
        foreach iterm [tree_sinks [clock_port_net $clock]] {
            set pin [iterm_name $iterm]
            if {[dict exists $scheduled $pin]} {
                continue
            }
            set arrival [clock_arrival $pin ss]
            if {$arrival ne ""} {
                dict set arrivals $pin $arrival
            }
        }
    }
    return $arrivals
}

proc ::lp::balance_gated_branches {} {
    variable skew_target
    variable delay_step
    set arrivals [unscheduled_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set earliest [tcl::mathfunc::min {*}[dict values $arrivals]]
    puts [format "lp eco: unscheduled sinks at SS %.1f to %.1f ps, skew %.1f ps" $earliest $latest [expr {$latest - $earliest}]]
    set inserted 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_clock_gate $inst]} {
            continue
        }
        set gclk [[$inst findITerm GCLK] getNet]
        if {$gclk eq "NULL"} {
            continue
        }
        set values {}
        foreach sink [tree_sinks $gclk] {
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
        set need [expr {($latest - $skew_target) - $low}]
        if {$need <= 0} {
            continue
        }
        set count [expr {max(1, int(round($need / $delay_step)))}]
        while {$count > 0 && $high + $count * $delay_step > $latest} {
            incr count -1
        }
        puts [format "lp eco: gate %s, %d unscheduled sinks at %.1f to %.1f ps, need %.1f ps, %d delay buffers" \
            [$inst getName] [llength $values] $low $high $need $count]
        lassign [$inst getLocation] x y
        set loads [list [$inst findITerm CLK]]
        for {set index 0} {$index < $count} {incr index} {
            set buffer [insert_ahead $loads lp_gate_delay${inserted}_$index BUFx4_ASAP7_75t_SL]
            $buffer setLocation $x $y
            set loads [list [$buffer findITerm A]]
        }
        if {$count > 0} {
            incr inserted
        }
    }
    return $inserted
}

proc ::lp::speed_late_branches {} {
    variable insertion_limit
    variable insertion_margin
    set late [expr {$insertion_limit - $insertion_margin}]
    set scheduled {}
    foreach row [read_schedule flow/skew_schedule.csv] {
        foreach iterm [query_sinks [dict get $row sinks]] {
            dict set scheduled [iterm_name $iterm] 1
        }
    }
    set arrivals {}
    foreach clock {core_clk cfg_clk mon_clk} {
        foreach iterm [tree_sinks [clock_port_net $clock]] {
            set pin [iterm_name $iterm]
            set arrival [clock_arrival $pin ss max]
            if {$arrival ne ""} {
                dict set arrivals $pin $arrival
            }
        }
    }
    set swapped {}
    dict for {pin arrival} $arrivals {
        if {$arrival < $late || [dict exists $scheduled $pin]} {
            continue
        }
        # back towards the clock port through the tree's buffers and gates, as long as every
        # sink below the cell is late too and none of them belongs to the skew schedule, whose
        # offsets stay as planned
        set net [[[ord::get_db_block] findITerm $pin] getNet]
        while {$net ne "NULL"} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            set below {}
            foreach sink [tree_sinks $net] {
                set name [iterm_name $sink]
                if {[dict exists $scheduled $name]} {
                    set below 0.0
                    break
                }
                lappend below [expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : 0.0}]
            }
            if {[tcl::mathfunc::min {*}$below] < $late - $insertion_margin} {
                break
            }
            set master [[$inst getMaster] getName]
            if {[regexp {^(.*_ASAP7_75t_)(R|L)$} $master -> stem]} {
                dict set swapped [$inst getName] [list $inst ${stem}SL]
            }
            set input [$inst findITerm [expr {[is_clock_gate $inst] ? "CLK" : "A"}]]
            set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
        }
    }
    dict for {name entry} $swapped {
        lassign $entry inst master
        puts "lp eco: late branch $name [[$inst getMaster] getName] -> $master"
        $inst swapMaster [[ord::get_db] findMaster $master]
    }
    return [dict size $swapped]
}

# The next drive strength of a cell's family at the same threshold voltage, or "" if none.
proc ::lp::next_size {master_name} {
    if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(R|L|SL)$} $master_name -> family drive flag vt]} {
        return ""
    }
    set best ""
    set best_drive 1000
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set name [$master getName]
            if {![regexp "^[string map {[ \\[ ] \\]} $family]x(\\d+)(f?)_ASAP7_75t_${vt}\$" $name -> other]} {
                continue
            }
            if {$other > $drive && $other < $best_drive} {
                set best $name
                set best_drive $other
            }
        }
    }
    return $best
}

proc ::lp::size_slew_drivers {} {
    variable slew_margin
    set block [ord::get_db_block]
    # the violators against a limit lowered by the margin
    set_max_transition [expr {320.0 - $slew_margin}] [current_design]
    utl::teeStringBegin
    report_check_types -max_slew -violators
    set text [utl::teeStringEnd]
    set_max_transition 320.0 [current_design]
    set drivers {}
    foreach line [split $text "\n"] {
        if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
            continue
        }
        set iterm [$block findITerm $pin_name]
        if {$iterm eq "NULL"} {
            error "lp eco: slew report names $pin_name, which is no pin of the block"
        }
        set driver [expr {[$iterm isOutputSignal] ? $iterm : [[$iterm getNet] getFirstOutput]}]
        if {$driver ne "NULL"} {
            dict set drivers [[$driver getInst] getName] [$driver getInst]
        }
    }
    set sized 0
    dict for {name inst} $drivers {
        set old [[$inst getMaster] getName]
        set new [next_size $old]
        if {$new eq ""} {
            puts "lp eco: slew driver $name ($old) has no larger size"
            continue
        }
        $inst swapMaster [[ord::get_db] findMaster $new]
        puts "lp eco: slew driver $name $old -> $new"
        incr sized
    }
    return $sized
}

# The release ECO chose its port leaves before the variant's steps: each is measured again by the
# same rule (a register with less than 15 ps at its input; 20 ps wanted; room of 15 ps kept at its
# outputs) with the variant's changes in, and those that no longer need it are dropped. The new
# and changed nets have no routed parasitics yet, so the measure is approximate.
proc ::lp::update_port_leaves {} {
    upvar #0 port_leaves leaves
    set_case_analysis 0 [get_ports scan_en]
    set updated {}
    dict for {net_name group} $leaves {
        set kept {}
        set need -1000.0
        set room 1000.0
        foreach clock_pin [lindex $group 0] {
            set inst [$clock_pin getInst]
            set name [$inst getName]
            set data_pin [expr {[is_clock_gate $inst] ? "ENA" : "D"}]
            set data_slack [get_property [get_pins $name/$data_pin] slack_max]
            if {$data_slack eq "" || $data_slack >= 15} {
                continue
            }
            if {[is_clock_gate $inst]} {
                set out 1000
                foreach sink [tree_sinks [[$inst findITerm GCLK] getNet]] {
                    set out [expr {min($out, [output_slack [$sink getInst]])}]
                }
            } else {
                set out [output_slack $inst]
            }
            lappend kept $clock_pin
            set need [expr {max($need, 20 - $data_slack)}]
            set room [expr {min($room, $out - 15)}]
        }
        if {[llength $kept] > 0} {
            dict set updated $net_name [list $kept $need $room]
        } else {
            puts "lp eco: port leaf $net_name needs no delay after the variant's changes"
        }
    }
    unset_case_analysis [get_ports scan_en]
    set leaves $updated
}

if {$::lp::script eq "eco.tcl"} {
    rename global_route ::lp::stock_global_route
    proc global_route {args} {
        ::lp::stock_global_route {*}$args
        if {"-start_incremental" ni $args || $::lp::eco_started} {
            return
        }
        set ::lp::eco_started 1
        set_case_analysis 0 [get_ports scan_en]
        set gates [::lp::balance_gated_branches]
        unset_case_analysis [get_ports scan_en]
        set late [::lp::speed_late_branches]
        set leaves [::lp::relocate_far_leaves]
        set sized [::lp::size_slew_drivers]
        ::lp::update_port_leaves
        puts "lp eco: gated branches delayed $gates, late clock cells swapped to SLVT $late, far leaves moved $leaves, slew drivers sized $sized"
        # The release ECO legalizes and routes its changes only if it delays a port leaf itself:
        # the variant's changes count as such, so that they are never left unrouted.
        if {$gates + $late + $leaves + $sized > 0} {
            incr ::delayed
        }
    }

    rename detailed_route ::lp::stock_detailed_route
    proc detailed_route {args} {
        set nets 0
        foreach net [[ord::get_db_block] getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr nets
            }
        }
        puts "lp eco: wires of all $nets signal nets destroyed; detailed route from the global route's guides"
        ::lp::stock_detailed_route {*}$args
    }
}
