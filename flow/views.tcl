set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set final_dir $build_dir/[expr {[info exists ::env(FINAL_NAME)] ? $::env(FINAL_NAME) : "final"}]
set view_corner $::env(VIEW_CORNER)
set view_mode $::env(VIEW_MODE)
set view_kind $::env(VIEW_KIND)

# write_timing_model would count the clock port's driving cell into every arc and hand the top a
# better hold than flat timing gives, so the Liberty view is taken with no driving cells.
if {$view_kind eq "liberty"} {
    proc set_driving_cell {args} {}

    # Output load, where the clock-to-output tables are anchored
    rename set_load sdc_set_load
    proc set_load {args} {
        set ::output_load [lindex $args end-1]
        sdc_set_load {*}$args
    }
}
source flow/one_corner.tcl

if {$view_kind ne "liberty"} {
    write_sdc -no_timestamp $final_dir/${design}_$view_mode.sdc
    exit
}

# TIMING MODEL
set_clock_latency -source 0 [all_clocks]
set lib_file $final_dir/${design}_$view_corner.lib
write_timing_model -library_name ${design}_$view_corner -cell_name $design $lib_file.part

# PORT ARCS WITH THE DERATES
# write_timing_model leaves the SDC's derates out of its setup and hold arcs, which then read up to
# 31 ps short of flat timing at SS. Every port arc is measured again with them and written over the
# model's value. The SS view keeps the latest clock-to-output, for setup at the lane, and the FF
# view takes the earliest, for hold.
# OpenSTA takes the clock tree path arcs of a cell marked as a macro off both ends of every path
# through it, although the model's arcs already hold the tree, which moved the lane's slacks by up
# to 150 ps. The cell is therefore not marked as a macro, and the arcs stay for the lane's tree.
set output_side [dict get {ss max ff min} $view_corner]

proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

proc input_requirement {port edge check clock} {
    set worst ""
    foreach end [find_timing_paths -${edge}_from [get_ports $port] -path_delay [dict get {setup max hold min} $check] \
                     -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![$end is_check] || [sta::get_name [$end target_clk]] ne $clock} {
            continue
        }
        set data [expr {[ps [$end data_arrival_time]] - [ps [[[$end path] start_path] arrival]]}]
        set latency [ps [$end target_clk_delay]]
        set margin [ps [$end margin]]
        set value [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

proc clock_to_output {port edge side} {
    set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set found ""
    foreach end $ends {
        set value [ps [$end data_arrival_time]]
        if {$found eq "" || ($side eq "max" ? $value > $found : $value < $found)} {
            set found $value
        }
    }
    return $found
}

proc table_at {index values load} {
    if {[llength $index] < 2} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

set stream [open $lib_file.part]
set lines [split [read -nonewline $stream] "\n"]
close $stream
set table ""
set index {}
set rewritten 0
set kept {}
set largest 0.0
set lib_lines {}
foreach line $lines {
    if {[regexp {^(\s*)is_macro_cell : true;} $line -> indent]} {
        set line "${indent}is_macro_cell : false;"
    } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set table ""
    } elseif {[regexp {^\s*timing\(\)} $line]} {
        set related ""
        set type ""
        set table ""
    } elseif {[regexp {^\s*related_pin : "([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type : (\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> edge]} {
        set table constraint
        set index {}
    } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> edge]} {
        set table delay
        set index {}
    } elseif {[regexp {^\s*\w+_transition\(} $line]} {
        set table ""
    } elseif {[regexp {^\s*index_1\("([^"]*)"\)} $line -> numbers]} {
        set index [split [string map {" " ""} $numbers] ","]
    } elseif {$table ne "" && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent numbers]} {
        set values [split [string map {" " ""} $numbers] ","]
        set shift ""
        if {$table eq "constraint" && $type in {setup_rising hold_rising}} {
            set check [lindex [split $type _] 0]
            set measured [input_requirement $pin $edge $check $related]
            if {$measured ne ""} {
                set shift [expr {$measured - [lindex $values 0]}]
            }
        } elseif {$table eq "delay" && $type eq "rising_edge"} {
            set measured [clock_to_output $pin $edge $output_side]
            if {$measured ne ""} {
                set shift [expr {$measured - [table_at $index $values $::output_load]}]
            }
        }
        if {$shift eq "" && ![string match *_clock_tree_path $type]} {
            lappend kept "$pin $type $edge"
        } elseif {$shift ne ""} {
            set values [lmap value $values {format %.5f [expr {$value + $shift}]}]
            set line "${indent}values(\"[join $values ,]\");"
            set largest [expr {max($largest, abs($shift))}]
            incr rewritten
        }
        set table ""
    }
    lappend lib_lines $line
}
set stream [open $lib_file.part w]
puts $stream [join $lib_lines "\n"]
close $stream
file rename -force $lib_file.part $lib_file
puts "port arcs: $rewritten measured again, largest change [format %.2f $largest] ps, [llength $kept] kept from the model"
foreach arc $kept {
    puts "  kept: $arc"
}

# MEAN CLOCK ARRIVAL
# The port budgets count from the mean clock arrival at the registers, which the Liberty view
# can't carry, so it goes beside it, taken in the same session.
set arrival [open $final_dir/${design}_${view_corner}_arrival.csv w]
puts $arrival "clock,mean_arrival_ps"
foreach clock {core_clk cfg_clk mon_clk} {
    puts $arrival "$clock,[format %.2f [mean_clock_arrival $clock]]"
}
close $arrival
