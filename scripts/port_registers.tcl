set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set database [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/eco_final/amxeq_slice.odb"}]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set port_groups {
    window   {win_data* win_valid}
    total    {gtot_data* gtot_valid}
    dac      {dac_data* dac_valid}
    chain_in {chain_in_data* chain_in_valid}
    chain_out {chain_out_data* chain_out_valid}
    axi      {s_axi_*}
    monitor  {mon_data* mon_valid}
}

# Registers behind a net, through logic alone, forward to inputs or backward to a driver.
proc registers_from {net direction} {
    set queue [list $net]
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
            if {[$master isBlock]} {
                continue
            }
            if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
                continue
            }
            if {[$master isSequential]} {
                dict set found [$inst getName] $inst
                continue
            }
            foreach other [$inst getITerms] {
                set next [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
                if {$next && [$other getNet] ne "NULL"} {
                    lappend queue [$other getNet]
                }
            }
        }
    }
    return [dict values $found]
}

puts [format "%-10s %6s %10s %12s %12s  %s" group ports registers "mean (um)" "max (um)" "farthest register"]
set failed 0
foreach {group patterns} $port_groups {
    set distances {}
    set registers 0
    set farthest ""
    set farthest_distance -1
    foreach bterm [$block getBTerms] {
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                set matched 1
            }
        }
        if {!$matched} {
            continue
        }
        lassign [$bterm getFirstPinLocation] ok pin_x pin_y
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
        foreach inst [registers_from [$bterm getNet] $direction] {
            set box [$inst getBBox]
            set distance [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
            lappend distances $distance
            incr registers
            if {$distance > $farthest_distance} {
                set farthest_distance $distance
                set farthest "[$inst getName] from [$bterm getName]"
            }
        }
    }
    if {$registers == 0} {
        puts "$group: no register found"
        set failed 1
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$distances] / double($registers)}]
    set count 0
    foreach bterm [$block getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                incr count
                break
            }
        }
    }
    puts [format "%-10s %6d %10d %12.1f %12.1f  %s" $group $count $registers $mean $farthest_distance $farthest]
}
exit $failed
