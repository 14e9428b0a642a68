set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set final_name [expr {[info exists ::env(FINAL_NAME)] ? $::env(FINAL_NAME) : "eco_final"}]
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "$build_dir/$final_name"}]
foreach {name allowed} {SKEW_CORNER {ss ff} SKEW_MODE {func shift}} {
    if {![info exists ::env($name)] || $::env($name) ni $allowed} {
        error "set $name to one of: $allowed"
    }
}
set report_corner $::env(SKEW_CORNER)
set report_mode $::env(SKEW_MODE)

# CLOCK ARRIVALS
# check_clocks.tcl, run in its one-session form, loads the corner and leaves the sinks' latencies,
# the groups and the reference latency behind. Its own ok and MISS lines stay in the log.
set ::env(CHECK_CORNER) $report_corner
set ::env(CHECK_MODE) $report_mode
set ::env(FINAL_DIR) $final_dir
source scripts/check_clocks.tcl
if {[llength $untimed] > 0} {
    error "[llength $untimed] clock sinks have no clock arrival, first [lindex $untimed 0]"
}

proc sta_pins {names} {
    return [concat {*}[lmap name $names {get_pins $name}]]
}

proc sta_cells {names} {
    return [concat {*}[lmap name $names {get_cells $name}]]
}

# Slack, startpoint and endpoint of the worst path found, skipping endpoints on the given cells.
# The path ends live only until the next search, so they are read at once.
proc worst_path {skip args} {
    set worst {}
    foreach path_end [find_timing_paths {*}$args] {
        set end [get_full_name [get_property $path_end endpoint]]
        if {[file dirname $end] in $skip} {
            continue
        }
        set slack [get_property $path_end slack]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path_end startpoint]] $end]
        }
    }
    return $worst
}

# Hold repair names its buffers hold<N>, as check_cells.tcl counts them.
proc hold_names {cells} {
    set names {}
    foreach cell $cells {
        set name [get_full_name $cell]
        if {[regexp {^hold[0-9]+$} $name]} {
            lappend names $name
        }
    }
    return $names
}

proc count_and_area {names} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach name $names {
        set master [[$block findInst $name] getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    }
    return [list [llength $names] $area]
}

# GROUPS AND OFFSETS
# An offset is a sink's mean clock arrival less the mean of the unscheduled core_clk sinks, as in
# check_clocks.tcl.
set plan_key [dict get {ss ss_ps ff ff_ps} $report_corner]
set group_rows {}
set largest_offset 0.0
set largest_pin ""
foreach row $schedule {
    set group [dict get $row group]
    set pins [dict get $groups $group]
    if {[llength $pins] == 0} {
        error "group $group has no sinks"
    }
    set masters {}
    set offsets {}
    foreach pin $pins {
        if {![dict exists $latency $pin]} {
            error "sink $pin of $group has no clock arrival"
        }
        dict incr masters [get_property [get_cells [file dirname $pin]] ref_name]
        set offset [expr {[dict get $latency $pin] - $reference}]
        lappend offsets $offset
        if {abs($offset) > abs($largest_offset)} {
            set largest_offset $offset
            set largest_pin $pin
        }
    }
    set kind [expr {[lindex [dict get $row sinks] 0] eq "macros" ? "macro clock pins" : "register clock pins"}]
    set built [mean $offsets]
    dict set offset_of $group $built
    lappend group_rows [list $group [llength $pins] $kind [join [lmap {master count} $masters {string cat "$master $count"}] ", "] \
        [dict get $row $plan_key] $built [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] \
        [tcl::mathfunc::max {*}[lmap value $offsets {expr {abs($value)}}]]]
}

# PATHS AROUND EACH GROUP
# Setup at SS and hold at FF, split by where the path starts and ends. Taking a group's offset out
# moves every sink of the group by the group's mean built offset: a path into the group loses it
# from the capture clock, a path out of the group gets it back on the launch clock, and a path
# inside the group keeps its slack. The branch's own derate (5% of the offset either way) and its
# slew are left out.
set check [dict get {ss max ff min} $report_corner]
set check_name [dict get {max setup min hold} $check]
set sign [dict get {max -1 min 1} $check]
set path_rows {}
set buffer_rows {}
foreach row $schedule {
    set group [dict get $row group]
    set pins [dict get $groups $group]
    set offset [dict get $offset_of $group]
    set clock_pins [sta_pins $pins]
    set cells [sta_cells [lmap pin $pins {file dirname $pin}]]
    set cell_names [lmap cell $cells {get_full_name $cell}]
    set clock_names [lmap pin $clock_pins {get_full_name $pin}]
    set outside {}
    foreach pin [dict keys $latency] {
        if {[lsearch -exact $pins $pin] < 0} {
            lappend outside $pin
        }
    }
    set outside_starts [concat [sta_pins $outside] [all_inputs]]

    set into [worst_path {} -from $outside_starts -to $cells -path_delay $check -group_path_count 1]
    set within [worst_path {} -from $clock_pins -to $cells -path_delay $check -group_path_count 1]
    set out [worst_path $cell_names -from $clock_pins -path_delay $check -group_path_count 100000 \
        -endpoint_path_count 1]
    if {$into eq "" && $out eq ""} {
        error "no $check_name path into or out of $group"
    }

    # effect of the offset on each kind of path
    set late [expr {[dict get $row $plan_key] > 0}]
    foreach {paths worst shift} [list into $into [expr {$sign * $offset}] within $within 0.0 \
            out $out [expr {-$sign * $offset}]] {
        if {$paths eq "within"} {
            set effect none
        } elseif {($paths eq "into") == ($late == ($check eq "max"))} {
            set effect gains
        } else {
            set effect costs
        }
        if {$worst eq ""} {
            lappend path_rows [list $group $paths $effect - - -]
            continue
        }
        lassign $worst slack start end
        lappend path_rows [list $group $paths $effect $slack [expr {$slack + $shift}] "$start -> $end"]
    }

    # hold buffers before the group's data pins and after its outputs
    set data_pins {}
    set output_pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell] {
            set direction [get_property $pin direction]
            if {$direction eq "input" && [get_full_name $pin] ni $clock_names} {
                lappend data_pins $pin
            } elseif {$direction eq "output"} {
                lappend output_pins $pin
            }
        }
    }
    set before [hold_names [get_fanin -to $data_pins -flat -only_cells]]
    set after [hold_names [get_fanout -from $output_pins -flat -only_cells]]
    set data_names {}
    foreach pin $data_pins {
        dict set data_names [get_full_name $pin] 1
    }
    set own {}
    set inside {}
    foreach name $before {
        set shared 0
        foreach pin [get_fanout -from [get_pins -of_objects [get_cells $name] -filter "direction == output"] -flat -endpoints_only] {
            if {![dict exists $data_names [get_full_name $pin]]} {
                set shared 1
                break
            }
        }
        if {!$shared} {
            lappend own $name
        }
        if {$name in $after} {
            lappend inside $name
        }
    }
    lappend buffer_rows [list $group [llength $data_pins] {*}[count_and_area $before] {*}[count_and_area $own] \
        {*}[count_and_area $after] {*}[count_and_area $inside]]
}

# FIGURES AROUND THE SCHEDULE
foreach pair {pair mon} {
    set values {}
    dict for {pin value} $latency {
        if {[dict get $domain $pin] eq $pair && ![dict exists $scheduled $pin]} {
            lappend values $value
        }
    }
    dict set spread $pair [list [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}] [llength $values]]
}
set insertion_pin ""
set insertion_worst 0.0
dict for {pin value} $insertion {
    if {$value > $insertion_worst} {
        set insertion_worst $value
        set insertion_pin $pin
    }
}

# The hold-buffer share is corner-free and comes from check_cells.tcl. Its other checks need the
# floorplan database, so its exit status is not used, only its hold line.
catch {
    exec env FINAL_DB=$final_dir/amxeq_slice.odb BUILD_DIR=$build_dir openroad -no_init -exit scripts/check_cells.tcl 2>@1
} cells_output
if {![regexp {hold buffers, share of cell area\s+([0-9.]+)% \(([0-9]+) cells, ([0-9.]+) of ([0-9.]+) um2\) \(limit ([0-9.]+)%\)} \
        $cells_output -> hold_share hold_count hold_area cell_area hold_area_limit]} {
    error "check_cells.tcl gave no hold-buffer share:\n$cells_output"
}

# TABLES
set corner_name [string toupper $report_corner]
puts "\nskew report, $report_mode mode at $corner_name"
puts "database: [file normalize $final_dir/amxeq_slice.odb] with amxeq_slice_$report_corner.spef"
puts [format "reference: mean clock arrival of the unscheduled core_clk sinks %.1f ps" $reference]
puts "sram_early figures rest on the typical-only SRAM views with the corner's derate and are estimates"

puts "\ngroups (ps)"
puts [format "%-12s %6s  %-19s %8s %8s %8s %8s %8s  %s" group sinks kind plan built earliest latest largest masters]
foreach group_row $group_rows {
    lassign $group_row group count kind masters plan built earliest latest largest
    puts [format "%-12s %6d  %-19s %+8.1f %+8.1f %+8.1f %+8.1f %8.1f  %s" $group $count $kind $plan $built \
        $earliest $latest $largest $masters]
}

puts "\nworst $check_name slack by path (ps), offset out: the group's built offset taken off its sinks"
puts [format "%-12s %-7s %-6s %9s %11s  %s" group paths effect "as built" "offset out" "worst path"]
foreach path_row $path_rows {
    lassign $path_row group paths effect slack without path
    if {$slack eq "-"} {
        puts [format "%-12s %-7s %-6s %9s %11s  %s" $group $paths $effect - - "no path"]
    } else {
        puts [format "%-12s %-7s %-6s %+9.1f %+11.1f  %s" $group $paths $effect $slack $without $path]
    }
}

puts "\nhold buffers (cells, um2) in the fan-in of the group's data pins, those of them that reach no other"
puts "endpoint, in the fan-out of the group's outputs, and on paths from the group back into it"
puts [format "%-12s %10s %16s %16s %16s %16s" group "data pins" fan-in "group only" fan-out inside]
foreach buffer_row $buffer_rows {
    puts [format "%-12s %10d %6d %9.2f %6d %9.2f %6d %9.2f %6d %9.2f" {*}$buffer_row]
}

puts "\naround the schedule"
puts [format "%-50s %-48s %s" figure value limit]
lassign [dict get $spread pair] value count
puts [format "%-50s %-48s %s" "skew among unscheduled core_clk and cfg_clk sinks" [format "%.1f ps over %d sinks" $value $count] "$skew_limit ps"]
lassign [dict get $spread mon] value count
puts [format "%-50s %-48s %s" "skew among mon_clk sinks" [format "%.1f ps over %d sinks" $value $count] "$skew_limit ps"]
puts [format "%-50s %-48s %s" "insertion delay, every sink" [format "%.1f ps" $insertion_worst] "$insertion_limit ps"]
puts [format "%-50s %-48s %s" "" "at [string map {\\ {}} $insertion_pin]" ""]
puts [format "%-50s %-48s %s" "largest single offset" [format "%+.1f ps" $largest_offset] "$offset_limit ps"]
puts [format "%-50s %-48s %s" "" "at [string map {\\ {}} $largest_pin]" ""]
puts [format "%-50s %-48s %s" "hold buffers, share of standard-cell area" \
    [format "%.2f%% (%d cells, %.1f of %.1f um2)" $hold_share $hold_count $hold_area $cell_area] "$hold_area_limit%"]
