# SKEW SCHEDULE TABLE
proc read_csv_line {line} {
    set fields {}
    set field ""
    set quoted 0
    set length [string length $line]
    for {set i 0} {$i < $length} {incr i} {
        set char [string index $line $i]
        if {$quoted} {
            if {$char eq "\"" && [string index $line [expr {$i + 1}]] eq "\""} {
                append field "\""
                incr i
            } elseif {$char eq "\""} {
                set quoted 0
            } else {
                append field $char
            }
        } elseif {$char eq "\""} {
            set quoted 1
        } elseif {$char eq ","} {
            lappend fields $field
            set field ""
        } else {
            append field $char
        }
    }
    lappend fields $field
    return $fields
}

# One dict per group, keyed by the header names.
proc read_schedule {path} {
    set file [open $path]
    set lines [split [string trim [read $file]] "\n"]
    close $file
    set header [read_csv_line [lindex $lines 0]]
    set rows {}
    foreach line [lrange $lines 1 end] {
        if {[string trim $line] eq ""} {
            continue
        }
        set row {}
        foreach key $header value [read_csv_line $line] {
            dict set row $key [string trim $value]
        }
        lappend rows $row
    }
    return $rows
}

proc schedule_row {rows group} {
    foreach row $rows {
        if {[dict get $row group] eq $group} {
            return $row
        }
    }
    error "skew schedule has no group $group"
}

# CLOCK TREE WALK
proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

proc is_tree_buffer {inst} {
    set name [[$inst getMaster] getName]
    return [expr {[string match BUF* $name] || [string match INV* $name] || [string match CKINV* $name]}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Register and macro clock pins below a net, through buffers, inverters and clock gates.
proc tree_sinks {net} {
    set sinks {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_clock_gate $inst] || [is_tree_buffer $inst]} {
                set out [output_iterm $inst]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            } else {
                lappend sinks $iterm
            }
        }
    }
    return $sinks
}

# Every net of the tree below a net, with the clock gates' outputs unless told otherwise.
proc tree_nets {net {through_gates 1}} {
    set nets {}
    set queue [list $net]
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        lappend nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {($through_gates && [is_clock_gate $inst]) || [is_tree_buffer $inst]} {
                set out [output_iterm $inst]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend queue [$out getNet]
                }
            }
        }
    }
    return $nets
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc clock_port_net {clock} {
    return [[[ord::get_db_block] findBTerm $clock] getNet]
}

# SINKS OF A GROUP
# "macros PATTERN" selects the clock pin of every macro whose master matches, and
# "gate PATTERN" every sink behind the clock gate whose instance name matches.
proc query_sinks {query} {
    set block [ord::get_db_block]
    lassign $query kind pattern
    set found {}
    switch -- $kind {
        macros {
            foreach inst [$block getInsts] {
                set master [$inst getMaster]
                if {[$master isBlock] && [string match $pattern [$master getName]]} {
                    lappend found [$inst findITerm clk]
                }
            }
        }
        gate {
            set gates {}
            foreach inst [$block getInsts] {
                if {[is_clock_gate $inst] && [string match $pattern [$inst getName]]} {
                    lappend gates $inst
                }
            }
            if {[llength $gates] != 1} {
                error "gate query '$pattern' matches [llength $gates] clock gates"
            }
            set found [tree_sinks [[output_iterm [lindex $gates 0]] getNet]]
        }
        default {
            error "unknown sink query '$query'"
        }
    }
    if {[llength $found] == 0} {
        error "sink query '$query' matches nothing"
    }
    return $found
}

proc query_gate {query} {
    lassign $query kind pattern
    foreach inst [[ord::get_db_block] getInsts] {
        if {[is_clock_gate $inst] && [string match $pattern [$inst getName]]} {
            return $inst
        }
    }
    return NULL
}

# CLOCK ARRIVAL
# Rising-edge clock arrival at a pin in ps for one corner: early, late, or their mean.
proc clock_arrival {pin_name corner {side mean}} {
    sta::worst_slack_cmd max
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach path_side {min max} {
        set paths [$vertex path_iterator rise $path_side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {[lindex [$path tag] 1] ne $corner} {
                continue
            }
            if {![string match "*(clock prop*" [$path tag]] && ![string match "*(clock ideal*" [$path tag]]} {
                continue
            }
            dict lappend times $path_side [expr {[$path arrival] * 1e12}]
        }
        $paths finish
    }
    if {![dict exists $times min] || ![dict exists $times max]} {
        return ""
    }
    set early [tcl::mathfunc::min {*}[dict get $times min]]
    set late [tcl::mathfunc::max {*}[dict get $times max]]
    switch -- $side {
        min { return $early }
        max { return $late }
        default { return [expr {($early + $late) / 2.0}] }
    }
}

proc mean {values} {
    if {[llength $values] == 0} {
        return 0.0
    }
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# DELAY BUFFERS
# A buffer placed at the loads' driver takes over the given loads, which must share one net.
proc insert_ahead {loads name master_name} {
    set block [ord::get_db_block]
    set net [[lindex $loads 0] getNet]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] ok x y
    } else {
        set bterm [lindex [$net getBTerms] 0]
        lassign [$bterm getFirstPinLocation] ok x y
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set new_net [odb::dbNet_create $block ${name}_net]
    $new_net setSigType CLOCK
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    foreach load $loads {
        $load disconnect
        $load connect $new_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    return $buffer
}

# Register clock pins on a net that also drives two or more tree buffers.
proc trunk_registers {} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set buffers 0
        set registers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match BUF* $master]} {
                incr buffers
            } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
                lappend registers $iterm
            }
        }
        if {$buffers >= 2} {
            lappend found {*}$registers
        }
    }
    return $found
}

# Registers that the matching input ports reach through logic alone.
proc input_port_registers {patterns} {
    set block [ord::get_db_block]
    set queue {}
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[$bterm getIoType] eq "INPUT" && [string match $pattern [$bterm getName]]} {
                lappend queue [$bterm getNet]
                break
            }
        }
    }
    set seen {}
    set found {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock]} {
                continue
            }
            if {[$master isSequential]} {
                dict set found [$inst getName] $inst
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend queue [$output getNet]
                }
            }
        }
    }
    return [dict values $found]
}

# Takes a buffer out again, its loads back on its input net.
proc remove_ahead {buffer} {
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    foreach load [$output_net getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $input_net
        }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
}

proc group_latency {pins corner} {
    estimate_parasitics -placement
    return [mean [lmap pin $pins {clock_arrival $pin $corner}]]
}

# Delay buffers ahead of each group's loads until the mean SS latency of its pins reaches the
# target, then the size of each last buffer that lands closest. The flavour is the cell suffix
# (R or SL); SLVT buffers scale with the SLVT tree between corners. A group is a dict of pins,
# target, loads and prefix. All groups are measured together, since each parasitic estimate is
# the slow step.
proc group_latencies {groups} {
    estimate_parasitics -placement
    return [lmap group $groups {mean [lmap pin [dict get $group pins] {clock_arrival $pin ss}]}]
}

proc tune_delays {groups {flavour R}} {
    set sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}
    set buffers [lrepeat [llength $groups] {}]
    set loads [lmap group $groups {dict get $group loads}]
    set latencies [group_latencies $groups]
    set before [lrepeat [llength $groups] ""]
    for {set round 0} {$round < 12} {incr round} {
        set inserted 0
        foreach group $groups latency $latencies index [lsearch -all $groups *] {
            if {$latency >= [dict get $group target] - 8} {
                continue
            }
            lset before $index [expr {abs($latency - [dict get $group target])}]
            set name [dict get $group prefix]_delay[llength [lindex $buffers $index]]
            set buffer [insert_ahead [lindex $loads $index] $name BUFx4_ASAP7_75t_$flavour]
            lset buffers $index [concat [lindex $buffers $index] [list $buffer]]
            lset loads $index [list [$buffer findITerm A]]
            incr inserted
        }
        if {$inserted == 0} {
            break
        }
        set latencies [group_latencies $groups]
    }

    # size of the last buffer of each group
    set best_error [lmap group $groups latency $latencies {expr {abs($latency - [dict get $group target])}}]
    set best_master [lmap list $buffers {expr {[llength $list] ? [[[lindex $list end] getMaster] getName] : ""}}]
    # A lone buffer also drives the group's loads and stays at BUFx4 or above for the clock slew.
    foreach size $sizes {
        foreach list $buffers {
            if {[llength $list] > 1 || ([llength $list] == 1 && $size ni {BUFx2 BUFx3})} {
                [lindex $list end] swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
            }
        }
        foreach group $groups latency [group_latencies $groups] index [lsearch -all $groups *] list $buffers {
            if {[llength $list] == 1 && $size in {BUFx2 BUFx3}} {
                continue
            }
            set error [expr {abs($latency - [dict get $group target])}]
            if {[llength $list] && $error < [lindex $best_error $index]} {
                lset best_error $index $error
                lset best_master $index ${size}_ASAP7_75t_$flavour
            }
        }
    }
    # a last buffer that overshoots by more than the gap it closed comes out again
    foreach list $buffers master $best_master error $best_error previous $before index [lsearch -all $groups *] {
        if {![llength $list]} {
            continue
        }
        if {$error > $previous} {
            remove_ahead [lindex $list end]
            lset buffers $index [lrange $list 0 end-1]
        } else {
            [lindex $list end] swapMaster [[ord::get_db] findMaster $master]
        }
    }

    # then the buffer before it, which drives only the last one
    set best_error [lmap group $groups latency [group_latencies $groups] {expr {abs($latency - [dict get $group target])}}]
    set best_master [lmap list $buffers {expr {[llength $list] > 1 ? [[[lindex $list end-1] getMaster] getName] : ""}}]
    foreach size $sizes {
        foreach list $buffers {
            if {[llength $list] > 1} {
                [lindex $list end-1] swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$flavour]
            }
        }
        foreach group $groups latency [group_latencies $groups] index [lsearch -all $groups *] list $buffers {
            set error [expr {abs($latency - [dict get $group target])}]
            if {[llength $list] > 1 && $error < [lindex $best_error $index]} {
                lset best_error $index $error
                lset best_master $index ${size}_ASAP7_75t_$flavour
            }
        }
    }
    foreach list $buffers master $best_master {
        if {[llength $list] > 1} {
            [lindex $list end-1] swapMaster [[ord::get_db] findMaster $master]
        }
    }
    foreach group $groups latency [group_latencies $groups] list $buffers {
        puts [format "%s: %d delay buffers, mean latency %.1f ps at SS against %.1f" \
            [dict get $group prefix] [llength $list] $latency [dict get $group target]]
    }
}
