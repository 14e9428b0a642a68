set block [ord::get_db_block]
set chain_file $build_dir/place/scan_chains.txt
set chains_per_clock {core_clk 6 cfg_clk 1 mon_clk 1}
set reset_ports {core_rst_n cfg_rst_n mon_rst_n}
set strip_height 5.4

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [$bterm getName]
        }
    }
    return ""
}

proc signal_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

# Follows a net back through buffers, inverters and, when asked, clock gates. Returns the input
# port or the driving pin that ends the walk.
proc source_of {net through_gates} {
    while {$net ne "NULL"} {
        set port [input_port_of $net]
        if {$port ne ""} {
            return [list port $port]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set inputs [signal_inputs $inst]
        if {$through_gates && [string match ICG* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[llength $inputs] == 1} {
            set net [[lindex $inputs 0] getNet]
        } else {
            return [list pin $driver]
        }
    }
    return {}
}

# SCAN FLOPS AND THEIR CLOCKS
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock [source_of [[$inst findITerm CLK] getNet] 1]
        if {[lindex $clock 0] ne "port" || ![dict exists $chains_per_clock [lindex $clock 1]]} {
            error "scan flop [$inst getName] has no clock port behind its clock pin"
        }
        dict set domain [$inst getName] [lindex $clock 1]
        lappend flops $inst
    }
}

# SYNCHRONIZER FIRST STAGES
# A first stage samples another domain: a reset port through buffers only, or a flop of another
# clock family within three gates of its D, not counting buffers and inverters. core_clk and
# cfg_clk are one synchronous family.
set family {core_clk core cfg_clk core mon_clk mon}

proc samples_other_domain {inst} {
    global domain family reset_ports
    set source [source_of [[$inst findITerm D] getNet] 0]
    if {[lindex $source 0] eq "port" && [lindex $source 1] in $reset_ports} {
        return 1
    }
    set own [dict get $family [dict get $domain [$inst getName]]]
    set nets [list [[$inst findITerm D] getNet]]
    for {set level 0} {$level < 4} {incr level} {
        set next {}
        foreach net $nets {
            set source [source_of $net 0]
            if {[lindex $source 0] ne "pin"} {
                continue
            }
            set driver [lindex $source 1]
            set name [[$driver getInst] getName]
            if {[dict exists $domain $name]} {
                if {[dict get $family [dict get $domain $name]] ne $own} {
                    return 1
                }
                continue
            }
            foreach input [signal_inputs [$driver getInst]] {
                if {[$input getNet] ne "NULL"} {
                    lappend next [$input getNet]
                }
            }
        }
        set nets $next
    }
    return 0
}

set first_stage [dict create]
foreach inst $flops {
    if {[samples_other_domain $inst]} {
        dict set first_stage [$inst getName] 1
    }
}

# ORDER BY LOCATION
# Each clock's flops are ordered along a serpentine of horizontal strips from the south edge up
# and cut into chains of equal length, so that every link is short.
proc snake_key {inst} {
    global strip_height
    lassign [$inst getLocation] x y
    set strip [expr {int($y / ($strip_height * [[ord::get_db_block] getDbUnitsPerMicron]))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    return [list $strip $along]
}

proc compare_keys {a b} {
    lassign $a strip_a along_a
    lassign $b strip_b along_b
    if {$strip_a != $strip_b} {
        return [expr {$strip_a < $strip_b ? -1 : 1}]
    }
    return [expr {$along_a < $along_b ? -1 : ($along_a > $along_b ? 1 : 0)}]
}

set chains {}
set chain_clock {}
foreach {clock count} $chains_per_clock {
    set keyed {}
    foreach inst $flops {
        if {[dict get $domain [$inst getName]] eq $clock} {
            lappend keyed [list [snake_key $inst] $inst]
        }
    }
    set ordered {}
    foreach item [lsort -command compare_keys -index 0 $keyed] {
        lappend ordered [lindex $item 1]
    }
    set total [llength $ordered]
    if {$total < $count} {
        error "$clock has $total scan flops for $count chains"
    }
    for {set c 0} {$c < $count} {incr c} {
        set first [expr {$c * $total / $count}]
        set last [expr {($c + 1) * $total / $count - 1}]
        lappend chains [lrange $ordered $first $last]
        lappend chain_clock $clock
    }
}

# CHAIN ENDS
# A first stage may feed its second stage only. At the end of a chain it would also drive
# scan_out, which the crossing check sees in every mode, so the nearest flop that is not a first
# stage trades places with it.
set fixed_chains {}
foreach chain $chains {
    set last [expr {[llength $chain] - 1}]
    set position $last
    while {$position >= 0 && [dict exists $first_stage [[lindex $chain $position] getName]]} {
        incr position -1
    }
    if {$position < 0} {
        error "chain made of synchronizer first stages only"
    }
    if {$position != $last} {
        set end [lindex $chain $last]
        set chain [lreplace $chain $last $last [lindex $chain $position]]
        set chain [lreplace $chain $position $position $end]
    }
    lappend fixed_chains $chain
}
set chains $fixed_chains

# STITCH
# Bus bits split by synthesis keep their brackets escaped in the database.
proc port_term {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set bterm [$block findBTerm $candidate]
        if {$bterm ne "NULL"} {
            return $bterm
        }
    }
    error "no port $name"
}

set chain_report [open $chain_file w]
puts $chain_report "# chain position clock instance"
puts $chain_report "# Position 0 follows scan_in, every stage inverts, and names are as in the netlist without escapes."
for {set c 0} {$c < [llength $chains]} {incr c} {
    set chain [lindex $chains $c]
    set clock [lindex $chain_clock $c]

    set scan_in [port_term "scan_in\[$c\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$c\]"]
        $scan_in connect $previous
    }

    # Each link runs from QN, so every stage inverts the shifted data.
    set position 0
    foreach inst $chain {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
            [$inst findITerm QN] connect $previous
        }
        puts $chain_report "$c $position $clock [string map {\\ {}} [$inst getName]]"
        incr position
    }

    # The scan output was tied off in the netlist, and the tie cell goes when nothing else uses it.
    set scan_out [port_term "scan_out\[$c\]"]
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        set driver [driver_of $tied]
        if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1 && $driver ne ""} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $tied
        }
    }
    $scan_out connect $previous
}
close $chain_report

set summary {}
for {set c 0} {$c < [llength $chains]} {incr c} {
    lappend summary "$c:[lindex $chain_clock $c]:[llength [lindex $chains $c]]"
}
puts "scan chains (chain:clock:flops): [join $summary { }]"
puts "flops that sample another domain, kept off chain ends: [dict size $first_stage]"
