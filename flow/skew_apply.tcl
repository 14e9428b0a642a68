# SCHEDULED SINKS
set scheduled_pins {}
foreach row $schedule {
    foreach iterm [query_sinks [dict get $row sinks]] {
        lappend scheduled_pins [iterm_name $iterm]
    }
}

proc reference_latency {corner scheduled} {
    set pins {}
    foreach iterm [tree_sinks [clock_port_net core_clk]] {
        set name [iterm_name $iterm]
        if {$name ni $scheduled} {
            lappend pins $name
        }
    }
    return [group_latency $pins $corner]
}

set reference_ss [reference_latency ss $scheduled_pins]
puts [format "core_clk mean latency of unscheduled sinks: %.1f ps at SS" $reference_ss]

proc new_buffer {master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc output_net {buffer} {
    return [[$buffer findITerm Y] getNet]
}

# SRAM EARLY BRANCH
# The macro clock pins load 25 fF each and stand up to 260 um apart. Every macro gets a BUFx12 at
# its pin, the macros of each pin channel (and the coefficient SRAM alone) a BUFx16f driver at
# their middle, and one BUFx16f branch feeds the drivers. The branch sits at the driver of the tree
# net that it hangs on, so that the tree sees one short stub. It takes the latest net that still
# lets the macros reach the target, and delay buffers ahead of it trim the offset.
set row [schedule_row $schedule sram_early]
set sram_target [expr {$reference_ss + [dict get $row ss_ps]}]
set dbu [$block getDbUnitsPerMicron]
set by_root {}
dict for {pin root_name} $sram_clock_nets {
    dict lappend by_root $root_name $pin
}
set sram_groups {}
set branch_index 0
dict for {root_name pins} $by_root {
    set root_net [$block findNet $root_name]

    # tree nets that the branch can hang on, by arrival
    set candidates {}
    foreach net [tree_nets $root_net 0] {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} {
            continue
        }
        set arrival [clock_arrival [iterm_name $driver] ss]
        if {$arrival ne ""} {
            lappend candidates [list $arrival $net]
        }
    }
    set candidates [lsort -real -index 0 $candidates]

    # channels: macros of one kind with pins within 15 um in x
    set by_master {}
    foreach pin $pins {
        lassign [split $pin /] inst_name pin_name
        set inst [$block findInst $inst_name]
        set iterm [$inst findITerm $pin_name]
        lassign [$iterm getAvgXY] ok x y
        dict lappend by_master [[$inst getMaster] getName] [list $x $y $iterm]
    }
    set channels {}
    dict for {master located} $by_master {
        set current {}
        set last_x ""
        foreach entry [lsort -real -index 0 $located] {
            if {$last_x ne "" && [lindex $entry 0] - $last_x > 15 * $dbu} {
                lappend channels $current
                set current {}
            }
            lappend current $entry
            set last_x [lindex $entry 0]
        }
        lappend channels $current
    }

    set branch [new_buffer BUFx16f_ASAP7_75t_SL sram_branch$branch_index 0 0]
    set channel_index 0
    foreach channel $channels {
        set x [mean [lmap entry $channel {lindex $entry 0}]]
        set y [mean [lmap entry $channel {lindex $entry 1}]]
        set driver [new_buffer BUFx16f_ASAP7_75t_SL sram_channel${branch_index}_$channel_index $x $y]
        [$driver findITerm A] connect [output_net $branch]
        set tap_index 0
        foreach entry $channel {
            lassign $entry pin_x pin_y iterm
            set tap [new_buffer BUFx12_ASAP7_75t_SL sram_tap${branch_index}_${channel_index}_$tap_index $pin_x $pin_y]
            [$tap findITerm A] connect [output_net $driver]
            $iterm connect [output_net $tap]
            incr tap_index
        }
        incr channel_index
    }

    # the earliest net first, to learn the branch's own delay
    set input [$branch findITerm A]
    set chosen 0
    foreach pass {measure choose} {
        set net [lindex $candidates $chosen 1]
        $input disconnect
        $input connect $net
        lassign [[$net getFirstOutput] getAvgXY] ok x y
        $branch setLocation [expr {int($x)}] [expr {int($y)}]
        detailed_placement
        if {$pass eq "measure"} {
            set own_delay [expr {[group_latency $pins ss] - [lindex $candidates 0 0]}]
            for {set i 0} {$i < [llength $candidates]} {incr i} {
                if {[lindex $candidates $i 0] + $own_delay <= $sram_target + 2} {
                    set chosen $i
                }
            }
        }
    }
    puts [format "sram_branch%d: own delay %.1f ps, hung on %s at %.1f ps" $branch_index $own_delay \
        [[lindex $candidates $chosen 1] getName] [lindex $candidates $chosen 0]]
    lappend sram_groups [dict create pins $pins target $sram_target loads [list $input] prefix sram_branch$branch_index]
    incr branch_index
}
tune_delays $sram_groups

# SRAM BRANCH TRIM
# The branch lands up to a delay buffer short of its target, which is coarse when every macro
# must lie within 15 ps of plan. The branch buffer, then the channel drivers, take the size that
# brings the macros' mean nearest the target.
foreach group $sram_groups {
    set target [dict get $group target]
    set pins [dict get $group pins]
    set prefix [dict get $group prefix]
    set index [string range $prefix [string length sram_branch] end]
    set drivers {}
    foreach inst [$block getInsts] {
        if {[string match sram_channel${index}_* [$inst getName]]} {
            lappend drivers $inst
        }
    }
    foreach cells [list [list [$block findInst $prefix]] $drivers] {
        set best_master [[[lindex $cells 0] getMaster] getName]
        set best_error [expr {abs([group_latency $pins ss] - $target)}]
        foreach size {BUFx16f BUFx12f BUFx10 BUFx8 BUFx6f} {
            foreach cell $cells {
                $cell swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
            }
            set error [expr {abs([group_latency $pins ss] - $target)}]
            if {$error < $best_error} {
                set best_error $error
                set best_master ${size}_ASAP7_75t_SL
            }
        }
        foreach cell $cells {
            $cell swapMaster [[ord::get_db] findMaster $best_master]
        }
        puts [format "%s: %s on %d cells, mean latency %.1f ps at SS against %.1f" $prefix $best_master \
            [llength $cells] [group_latency $pins ss] $target]
    }
}

# The branch loads the tree a little, so the late groups count from the latency as it is now.
set reference_ss [reference_latency ss $scheduled_pins]
puts [format "core_clk mean latency of unscheduled sinks with the SRAM branch: %.1f ps at SS" $reference_ss]

# ACCUMULATOR BRANCHES
# Delay buffers right after each lane's clock gate, which clocks only its accumulators.
set lane_groups {}
foreach row $schedule {
    if {![string match acc_late_* [dict get $row group]]} {
        continue
    }
    set gate_net [[output_iterm [query_gate [dict get $row sinks]]] getNet]
    set loads {}
    foreach iterm [$gate_net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    lappend lane_groups [dict create pins [lmap iterm [query_sinks [dict get $row sinks]] {iterm_name $iterm}] \
        target [expr {$reference_ss + [dict get $row ss_ps]}] loads $loads prefix [dict get $row group]]
}
tune_delays $lane_groups
detailed_placement

# OFFSETS AS BUILT
set report [open $out_dir/skew_apply.rpt w]
puts $report [format "%-12s %8s %8s %8s %8s %6s" group plan_ss built_ss plan_ff built_ff sinks]
foreach corner {ss ff} {
    set reference($corner) [reference_latency $corner $scheduled_pins]
}
foreach row $schedule {
    set pins [lmap iterm [query_sinks [dict get $row sinks]] {iterm_name $iterm}]
    set built {}
    foreach corner {ss ff} {
        lappend built [expr {[group_latency $pins $corner] - $reference($corner)}]
    }
    puts $report [format "%-12s %8.1f %8.1f %8.1f %8.1f %6d" [dict get $row group] \
        [dict get $row ss_ps] [lindex $built 0] [dict get $row ff_ps] [lindex $built 1] [llength $pins]]
}
puts $report [format "reference latency: %.1f ps at SS, %.1f ps at FF" $reference(ss) $reference(ff)]
close $report
puts [exec cat $out_dir/skew_apply.rpt]
