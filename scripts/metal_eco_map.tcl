# STEP AND FOLDERS
# MAP_STEP map surveys MAP_BASE for MAP_PATCH and writes the mapping, slack reports a mapped
# change (MAP_MAPPING) on its final folder.
set step [expr {[info exists ::env(MAP_STEP)] ? $::env(MAP_STEP) : "map"}]
set out $::env(MAP_OUT)
file mkdir $out

# TIMING SESSION AT SS
set build_dir [expr {[info exists ::env(MAP_LIBS)] ? $::env(MAP_LIBS) : "build"}]
set final_dir $::env(MAP_BASE)
set view_corner ss
set view_mode func
source flow/one_corner.tcl
source $platform_dir/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set frozen_layers {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 V9 Pad}

proc find_object {kind name} {
    set block [ord::get_db_block]
    set escaped [expr {[string first "\\" $name] >= 0 ? $name : [string map {[ \\[ ] \\]} $name]}]
    foreach candidate [list $name $escaped] {
        set found [expr {$kind eq "inst" ? [$block findInst $candidate] : [$block findNet $candidate]}]
        if {$found ne "NULL"} {
            return $found
        }
    }
    return NULL
}

proc um {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}

proc centre {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

proc term_name {term} {
    if {[catch {$term getInst} inst]} {
        return [$term getName]
    }
    return "[$inst getName]/[[$term getMTerm] getName]"
}

proc term_point {term} {
    if {[catch {$term getInst} inst]} {
        set box [$term getBBox]
        return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    }
    return [centre $inst]
}

# Layers of a net's wires and vias.
proc wire_layers {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set layers [dict create]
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
                foreach box [$via getBoxes] {
                    dict set layers [[$box getTechLayer] getName] 1
                }
            } else {
                dict set layers [[$shape getTechLayer] getName] 1
            }
        }
    }
    return [dict keys $layers]
}

proc above_m4 {net} {
    foreach layer [wire_layers $net] {
        if {$layer in $::frozen_layers} {
            return 1
        }
    }
    return 0
}

# The net and the nets that buffers and inverters join to it, nearest first, each with its
# polarity (0 for a copy, 1 for the complement).
proc buffer_class {net} {
    set found [list [list $net 0]]
    set queue [list [list $net 0]]
    while {[llength $queue] > 0 && [llength $found] < 8} {
        lassign [lindex $queue 0] current polarity
        set queue [lrange $queue 1 end]
        set neighbours {}
        set source [driver $current]
        if {$source ne "NULL" && ![catch {$source getInst} inst]} {
            set master [[$inst getMaster] getName]
            if {[string match BUF* $master] || [string match INV* $master]} {
                lappend neighbours [[$inst findITerm A] getNet] [string match INV* $master]
            }
        }
        foreach iterm [$current getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && ([string match BUF* $master] || [string match INV* $master])} {
                lappend neighbours [[[$iterm getInst] findITerm Y] getNet] [string match INV* $master]
            }
        }
        foreach {other flip} $neighbours {
            if {$other ne "NULL" && [lsearch -exact -index 0 $found $other] < 0 && [$other getSigType] eq "SIGNAL"} {
                lappend found [list $other [expr {$polarity ^ $flip}]]
                lappend queue [list $other [expr {$polarity ^ $flip}]]
            }
        }
    }
    return $found
}

proc slack_of {name} {
    set pins [get_pins -quiet $name]
    if {[llength $pins] == 0} {
        set pins [get_ports -quiet $name]
    }
    if {[llength $pins] == 0} {
        return "-"
    }
    set slack [get_property [lindex $pins 0] slack_max]
    return [expr {$slack eq "" || abs($slack) > 1e20 ? "-" : [format %.1f $slack]}]
}

proc read_mapping {path} {
    set rows {}
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {$line eq "" || [string match #* $line] || [string match patch_cell,* $line]} {
            continue
        }
        lappend rows [split $line ,]
    }
    close $file
    return $rows
}

# The pins whose slack a change is judged by: the tapped nets' drivers, the cut loads and the
# spare flop's D.
proc watched_pins {rows} {
    set block [ord::get_db_block]
    set pins {}
    foreach row $rows {
        lassign $row cell instance pin net_name kind
        if {$kind in {tap flop}} {
            set net [$block findNet $net_name]
            if {$net ne "NULL" && [driver $net] ne "NULL"} {
                lappend pins [term_name [driver $net]]
            }
        } elseif {$kind eq "cut"} {
            lappend pins $instance/$pin
        } elseif {$pin eq "D" && [string match spare_ff_* $instance]} {
            lappend pins $instance/D
        }
    }
    return [lsort -unique $pins]
}

proc apply_rows {rows} {
    set block [ord::get_db_block]
    foreach row $rows {
        lassign $row cell instance pin net_name kind
        set inst [$block findInst $instance]
        set iterm [$inst findITerm $pin]
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block $net_name]
            $net setSigType SIGNAL
        }
        $inst setDoNotTouch 0
        $net setDoNotTouch 0
        if {[$iterm getNet] ne "NULL"} {
            [$iterm getNet] setDoNotTouch 0
        }
        $iterm disconnect
        $iterm connect $net
    }
}

if {$step eq "slack"} {
    set rows [read_mapping $::env(MAP_MAPPING)]
    set lines [list "Setup slack at SS, ps, on $final_dir (extracted)"]
    set worst ""
    foreach pin [watched_pins $rows] {
        set slack [slack_of $pin]
        lappend lines [format "  %-52s %8s" $pin $slack]
        if {$slack ne "-" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    lappend lines "  worst: $worst"
    set file [open $out/slack.txt w]
    puts $file [join $lines "\n"]
    close $file
    puts [join $lines "\n"]
    exit
}

# SURVEY
# Free spares, the patch's taps with their buffered copies, the cut loads and the spare ties, with
# places in um and the base's slack.
set rename_args [expr {[info exists ::env(MAP_RENAME)] && $::env(MAP_RENAME) ne "" ? [list --rename $::env(MAP_RENAME)] : {}}]
set refs [exec python3 scripts/metal_eco_map.py refs $::env(MAP_PATCH) {*}$rename_args]
set survey [open $out/survey.tsv w]
foreach line [split $refs "\n"] {
    lassign [split $line "\t"] kind port reference
    if {$kind ni {tap cut}} {
        continue
    }
    set load ""
    if {[regexp {^(.*)/([^/]+)$} $reference -> inst_name pin]} {
        set inst [find_object inst $inst_name]
        set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin]}]
        set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
        set load $iterm
    } else {
        set net [find_object net $reference]
    }
    if {$net eq "NULL"} {
        puts $survey "error\t$kind $port: $reference not found in the database"
        continue
    }
    if {[$net getSigType] ne "SIGNAL" || [$net isSpecial]} {
        puts $survey "error\t$kind $port: [$net getName] is a [$net getSigType] net"
        continue
    }
    if {$kind eq "tap"} {
        set order 0
        foreach item [buffer_class $net] {
            lassign $item candidate polarity
            set source [driver $candidate]
            if {$source eq "NULL"} {
                continue
            }
            set name [term_name $source]
            puts $survey [join [list tap $port $order [$candidate getName] $name {*}[term_point $source] \
                [above_m4 $candidate] [slack_of $name] $polarity] "\t"]
            incr order
        }
    } else {
        set loads [expr {$load ne "" ? [list $load] : [lmap iterm [$net getITerms] {
            expr {[$iterm isInputSignal] ? $iterm : [continue]}}]}]
        if {$load eq "" && [llength [$net getBTerms]] > 0} {
            puts $survey "error\tcut $port: [$net getName] drives a port"
        }
        foreach iterm $loads {
            set name [term_name $iterm]
            puts $survey [join [list cut $port [$net getName] [above_m4 $net] $name {*}[term_point $iterm] \
                [slack_of $name]] "\t"]
        }
    }
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^spare_c(\d+)_([a-z0-9]+)_\d+$} $name -> cluster function]} {
        set ties [list spare_c${cluster}_lo spare_c${cluster}_hi]
        set free 1
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL" || [$net getName] ni $ties} {
                    set free 0
                } else {
                    lappend pins "[[$iterm getMTerm] getName]=[$net getName]"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                set free 0
            }
        }
        if {$free} {
            puts $survey [join [list spare_gate $name $function $cluster {*}[centre $inst] [join $pins ,]] "\t"]
        }
    } elseif {[regexp {^spare_ff_([a-z]+)_\d+$} $name -> domain]} {
        set tie [[$inst findITerm D] getNet]
        if {$tie ne "NULL" && [$tie getName] eq "${name}_lo"} {
            set qn [[$inst findITerm QN] getNet]
            set qn_name [expr {$qn eq "NULL" ? "-" : [$qn getName]}]
            set high [expr {$qn eq "NULL" ? 0 : [above_m4 $qn]}]
            puts $survey [join [list spare_flop $name $domain {*}[centre $inst] $qn_name $high] "\t"]
        }
    }
}
foreach net [$block getNets] {
    if {[regexp {^spare_c\d+_(lo|hi)$} [$net getName]]} {
        puts $survey "tie\t[$net getName]\t[above_m4 $net]"
    }
}
close $survey

# PLAN
set prefix_args [expr {[info exists ::env(MAP_PREFIX)] ? [list --prefix $::env(MAP_PREFIX)] : {}}]
if {[catch {exec python3 scripts/metal_eco_map.py plan --patch $::env(MAP_PATCH) --survey $out/survey.tsv \
        --out $out {*}$rename_args {*}$prefix_args 2>@1} message]} {
    puts $message
    error "metal_eco_map: no plan"
}

# SLACK BEFORE AND AFTER
# Before: the base's extracted parasitics. After: the change applied in this session. Every net
# then takes placement estimates, so the base is estimated the same way for the comparison.
set rows [read_mapping $out/mapping.csv]
set pins [watched_pins $rows]
set before [lmap pin $pins {slack_of $pin}]
estimate_parasitics -placement
set estimated [lmap pin $pins {slack_of $pin}]
apply_rows $rows
estimate_parasitics -placement
set pins_after [watched_pins $rows]
set after [lmap pin $pins {slack_of $pin}]
set new_pins [lmap pin $pins_after {expr {$pin in $pins ? [continue] : $pin}}]
set lines [list "" "Setup slack at SS, ps: base extracted, base estimated, changed estimated"]
foreach pin $pins a $before b $estimated c $after {
    lappend lines [format "  %-52s %8s %8s %8s" $pin $a $b $c]
}
foreach pin $new_pins {
    lappend lines [format "  %-52s %8s %8s %8s" $pin - - [slack_of $pin]]
}
set file [open $out/mapping.txt a]
puts $file [join $lines "\n"]
close $file
puts [exec cat $out/mapping.txt]
