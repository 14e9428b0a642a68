set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "$build_dir/eco_final"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $final_dir}]
set log_dir [expr {[info exists ::env(CHECK_LOG_DIR)] ? $::env(CHECK_LOG_DIR) : "$build_dir/check_views"}]
set design amxeq_slice

# PORT GROUPS
# name, direction, clock, port patterns
set port_groups {
    win       input  core_clk {win_data* win_valid}
    gtot      input  core_clk {gtot_data* gtot_valid}
    chain_in  input  core_clk {chain_in_data* chain_in_valid}
    s_axi_in  input  cfg_clk  {s_axi_*}
    mon       input  mon_clk  {mon_data* mon_valid}
    dac       output core_clk {dac_data* dac_valid}
    chain_out output core_clk {chain_out_data* chain_out_valid}
    s_axi_out output cfg_clk  {s_axi_*}
}

# A figure passes within 1% of flat timing or 0.5 ps, whichever is larger.
proc tolerance {flat} {
    return [expr {max(0.01 * abs($flat), 0.5)}]
}

proc in_group {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc number {text where} {
    if {![string is double -strict $text]} {
        error "$where: '$text' is no number"
    }
    return $text
}

# LIBERTY READER
# Returns {macro M pins {pin {direction D arcs {{related type tables} ...}}}}, where tables maps rise_constraint,
# fall_constraint, cell_rise and cell_fall to {index values}. Any line that is not a group, an
# attribute or a closing brace stops the check.
proc read_liberty_view {path} {
    set stream [open $path]
    set text [read $stream]
    close $stream
    set text [string map [list "\\\n" ""] $text]
    set stack {}
    set pins {}
    set macro false
    set number 0
    foreach line [split $text "\n"] {
        incr number
        set where "[file tail $path] line $number"
        if {[regexp {^\s*$} $line]} {
            continue
        }
        if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> kind name]} {
            lappend stack [list $kind $name]
            switch -- $kind {
                pin {
                    set pin $name
                    dict set pins $pin direction ""
                    dict set pins $pin arcs {}
                }
                timing {
                    set arc [dict create related "" type "" tables {}]
                }
                rise_constraint - fall_constraint - cell_rise - cell_fall {
                    set table [dict create index {0} values {}]
                }
            }
            continue
        }
        if {[regexp {^\s*\}\s*$} $line]} {
            if {![llength $stack]} {
                error "$where: unmatched closing brace"
            }
            lassign [lindex $stack end] kind name
            set stack [lrange $stack 0 end-1]
            switch -- $kind {
                timing {
                    dict with pins $pin { lappend arcs $arc }
                }
                rise_constraint - fall_constraint - cell_rise - cell_fall {
                    if {[llength [dict get $table values]] != [llength [dict get $table index]]} {
                        error "$where: $kind of $pin has [llength [dict get $table values]] values\
                            for [llength [dict get $table index]] index points"
                    }
                    dict set arc tables $kind $table
                }
            }
            continue
        }
        set kind [lindex $stack end 0]
        # OpenSTA ends the cell's area without a semicolon.
        if {[regexp {^\s*(\w+)\s*:\s*"?([^";]*?)"?\s*;?\s*$} $line -> key value]} {
            if {$kind eq "cell" && $key eq "is_macro_cell"} {
                set macro $value
            } elseif {$kind eq "pin" && $key eq "direction"} {
                dict set pins $pin direction $value
            } elseif {$kind eq "timing" && $key eq "related_pin"} {
                dict set arc related $value
            } elseif {$kind eq "timing" && $key eq "timing_type"} {
                dict set arc type $value
            }
            continue
        }
        if {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> key value]} {
            if {$kind in {rise_constraint fall_constraint cell_rise cell_fall} && $key in {index_1 values}} {
                set numbers {}
                foreach item [split [string map {"\"" ""} $value] ","] {
                    lappend numbers [number [string trim $item] $where]
                }
                dict set table [expr {$key eq "values" ? "values" : "index"}] $numbers
            }
            continue
        }
        error "$where: can't parse '[string trim $line]'"
    }
    if {[llength $stack]} {
        error "[file tail $path]: [llength $stack] groups left open at the end"
    }
    return [dict create macro $macro pins $pins]
}

# Linear in load between table points, and beyond the ends along the end segment.
proc table_at {table load} {
    set index [dict get $table index]
    set values [dict get $table values]
    if {[llength $index] == 1} {
        return [lindex $values 0]
    }
    set last [expr {[llength $index] - 2}]
    for {set i 0} {$i < $last && $load > [lindex $index [expr {$i + 1}]]} {incr i} {}
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# LEF READER
# Returns {size {w h} pins {name {direction D use U rects {{layer x1 y1 x2 y2} ...}}} obs {layer rects}}.
proc read_lef_view {path} {
    set stream [open $path]
    set lines [split [read $stream] "\n"]
    close $stream
    set view [dict create size {} pins {}]
    set obs {}
    set section ""
    set layer ""
    set number 0
    foreach line $lines {
        incr number
        set where "[file tail $path] line $number"
        set words [regexp -all -inline {\S+} [string map {";" " ; "} $line]]
        if {![llength $words]} {
            continue
        }
        set key [lindex $words 0]
        switch -glob -- $key {
            VERSION - BUSBITCHARS - DIVIDERCHAR - UNITS - DATABASE - MACRO - FOREIGN - CLASS - SYMMETRY -
            ORIGIN - SITE - SHAPE - ANTENNA* - PROPERTY - PORT {
            }
            SIZE {
                dict set view size [list [number [lindex $words 1] $where] [number [lindex $words 3] $where]]
            }
            PIN {
                set section pin
                set pin [lindex $words 1]
                dict set view pins $pin [dict create direction "" use "" rects {}]
            }
            DIRECTION {
                dict set view pins $pin direction [lindex $words 1]
            }
            USE {
                dict set view pins $pin use [lindex $words 1]
            }
            OBS {
                set section obs
            }
            LAYER {
                set layer [lindex $words 1]
            }
            RECT {
                set box [list $layer]
                foreach word [lrange $words 1 4] {
                    lappend box [number $word $where]
                }
                if {$section eq "pin"} {
                    dict with view { dict with pins $pin { lappend rects $box } }
                } elseif {$section eq "obs"} {
                    dict lappend obs $layer [lrange $box 1 end]
                } else {
                    error "$where: RECT outside a pin or the obstructions"
                }
            }
            END {
                if {[lindex $words 1] eq "UNITS" || [lindex $words 1] eq "LIBRARY"} {
                    continue
                }
                if {$section eq "pin" && [lindex $words 1] eq $pin || $section eq "obs" && [llength $words] == 1} {
                    set section ""
                }
            }
            default {
                error "$where: can't parse '[string trim $line]'"
            }
        }
    }
    if {![llength [dict get $view size]] || ![dict size [dict get $view pins]]} {
        error "[file tail $path]: no SIZE or no PIN found"
    }
    dict set view obs $obs
    return $view
}

# Area of the rectangle left uncovered by a list of rectangles, on a grid of their own edges.
proc uncovered_area {area rects} {
    lassign $area ax1 ay1 ax2 ay2
    set xs [list $ax1 $ax2]
    set ys [list $ay1 $ay2]
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        lappend xs [expr {min(max($x1, $ax1), $ax2)}] [expr {min(max($x2, $ax1), $ax2)}]
        lappend ys [expr {min(max($y1, $ay1), $ay2)}] [expr {min(max($y2, $ay1), $ay2)}]
    }
    set xs [lsort -real -unique $xs]
    set ys [lsort -real -unique $ys]
    set open 0.0
    for {set i 0} {$i < [llength $xs] - 1} {incr i} {
        set cx [expr {([lindex $xs $i] + [lindex $xs [expr {$i + 1}]]) / 2.0}]
        for {set j 0} {$j < [llength $ys] - 1} {incr j} {
            set cy [expr {([lindex $ys $j] + [lindex $ys [expr {$j + 1}]]) / 2.0}]
            set covered 0
            foreach rect $rects {
                lassign $rect x1 y1 x2 y2
                if {$cx > $x1 && $cx < $x2 && $cy > $y1 && $cy < $y2} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                set open [expr {$open + ([lindex $xs [expr {$i + 1}]] - [lindex $xs $i]) \
                    * ([lindex $ys [expr {$j + 1}]] - [lindex $ys $j])}]
            }
        }
    }
    return $open
}

# DRIVER
# Without a corner given, the script checks the LEF here and runs itself once a corner for the
# Liberty, then prints one table.
if {![info exists ::env(CHECK_CORNER)]} {
    file mkdir $log_dir
    set rows {}
    set misses 0
    proc row {args} {
        global rows misses
        lappend rows $args
        if {[lindex $args end] eq "MISS"} {
            incr misses
        }
    }

    # LEF AGAINST THE DATABASE
    if {[catch {
        set lef [read_lef_view $views_dir/$design.lef]
        read_db $final_dir/$design.odb
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set die [$block getDieArea]
        set core [$block getCoreArea]

        lassign [dict get $lef size] width height
        set die_size [list [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
        row lef - size "[format %.3f $width] x [format %.3f $height]" \
            "[format %.3f [lindex $die_size 0]] x [format %.3f [lindex $die_size 1]]" - \
            [expr {abs($width - [lindex $die_size 0]) < 0.001 && abs($height - [lindex $die_size 1]) < 0.001 ? "ok" : "MISS"}]

        set database_pins {}
        foreach bterm [$block getBTerms] {
            set rects {}
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
            dict set database_pins [$bterm getName] [dict create direction [$bterm getIoType] \
                use [$bterm getSigType] rects [lsort $rects]]
        }
        set lef_pins [dict get $lef pins]
        set missing {}
        foreach name [dict keys $database_pins] {
            if {![dict exists $lef_pins $name]} {
                lappend missing $name
            }
        }
        set extra {}
        foreach name [dict keys $lef_pins] {
            if {![dict exists $database_pins $name]} {
                lappend extra $name
            }
        }
        set moved {}
        set typed {}
        dict for {name pin} $lef_pins {
            if {![dict exists $database_pins $name]} {
                continue
            }
            set rects [lsort [lmap rect [dict get $pin rects] {
                list [lindex $rect 0] {*}[lmap value [lrange $rect 1 end] {expr {round($value * $dbu)}}]
            }]]
            if {$rects ne [dict get $database_pins $name rects]} {
                lappend moved $name
            }
            if {[dict get $pin direction] ne [dict get $database_pins $name direction] ||
                [dict get $pin use] ne [dict get $database_pins $name use]} {
                lappend typed $name
            }
        }
        row lef - "pins in the database" [dict size $lef_pins] [dict size $database_pins] - \
            [expr {[llength $missing] || [llength $extra] ? "MISS" : "ok"}]
        foreach name [lrange [concat $missing $extra] 0 4] {
            row lef - "  only in [expr {$name in $missing ? "database" : "LEF"}]" $name - - MISS
        }
        row lef - "pin layer and rectangles" "[llength $moved] differ" - - [expr {[llength $moved] ? "MISS" : "ok"}]
        foreach name [lrange $moved 0 4] {
            row lef - "  $name" [dict get $lef_pins $name rects] \
                [lmap rect [dict get $database_pins $name rects] {
                    list [lindex $rect 0] {*}[lmap value [lrange $rect 1 end] {expr {$value / double($dbu)}}]
                }] - MISS
        }
        row lef - "pin direction and use" "[llength $typed] differ" - - [expr {[llength $typed] ? "MISS" : "ok"}]

        # Layers in use: the signal routing in the DEF, the supply wiring, and the cells' own shapes.
        set used {}
        foreach layer [exec grep -oE {(ROUTED|NEW) M[0-9]+} $final_dir/$design.def | sort -u] {
            if {[string match M* $layer]} {
                dict set used $layer 1
            }
        }
        foreach net [$block getNets] {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia]} {
                        dict set used [[$box getTechLayer] getName] 1
                    }
                }
            }
        }
        foreach lib [[ord::get_db] getLibs] {
            foreach master [$lib getMasters] {
                foreach box [$master getObstructions] {
                    if {![$box isVia]} {
                        dict set used [[$box getTechLayer] getName] 1
                    }
                }
            }
        }
        set core_um [lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}]
        set needed [lsort -unique [concat {M1 M2 M3 M4 M5 M6 M7} [lsearch -all -inline -regexp [dict keys $used] {^M[0-9]+$}]]]
        foreach layer [lsort -dictionary $needed] {
            set rects {}
            if {[dict exists $lef obs $layer]} {
                set rects [dict get $lef obs $layer]
            }
            set open [uncovered_area $core_um $rects]
            row lef - "obstruction $layer over the core" \
                [expr {$open > 1e-6 ? [format "%.3f um2 open" $open] : "covered"}] \
                [expr {[dict exists $used $layer] ? "in use" : "not in use"}] - [expr {$open > 1e-6 ? "MISS" : "ok"}]
        }
    } message]} {
        puts $::errorInfo
        row lef - "LEF check" "could not run: $message" - - MISS
    }

    # LIBERTY AGAINST FLAT TIMING, ONE SESSION A CORNER
    foreach corner {ss ff} {
        set log $log_dir/check_views_$corner.log
        set status [catch {
            exec env CHECK_CORNER=$corner BUILD_DIR=$build_dir FINAL_DIR=$final_dir VIEWS_DIR=$views_dir \
                openroad -no_init -exit -threads 4 [info script] > $log 2>@1
        }]
        set found 0
        foreach line [split [exec cat $log] "\n"] {
            if {[regexp {^ROW\t(.*)$} $line -> fields]} {
                row {*}[split $fields "\t"]
                incr found
            }
        }
        if {!$found} {
            row liberty $corner "session" "no rows, see $log" - - MISS
        } elseif {$status && ![regexp {\nDONE\n} "\n[exec cat $log]\n"]} {
            row liberty $corner "session" "failed, see $log" - - MISS
        }
    }

    # TABLE
    puts [format "%-8s %-3s %-40s %-22s %-22s %-9s %s" check cnr item view reference diff result]
    foreach item $rows {
        lassign $item check corner label view flat diff result
        puts [format "%-8s %-3s %-40s %-22s %-22s %-9s %s" $check $corner $label $view $flat $diff $result]
    }
    puts [expr {$misses ? "check_views: FAIL ($misses missed)" : "check_views: PASS"}]
    exit [expr {$misses > 0}]
}

# CORNER SESSION
# The block is timed flat as views.tcl times it for the Liberty view: no driving cells, no clock
# source latency, the corner's SPEF.
set corner $::env(CHECK_CORNER)
set view_corner $corner
set view_mode func
proc emit {args} {
    puts "ROW\t[join $args \t]"
}
proc judge {label view flat} {
    global corner
    set diff [expr {$view - $flat}]
    emit liberty $corner $label [format %.2f $view] [format %.2f $flat] \
        [format %+.2f $diff] [expr {abs($diff) <= [tolerance $flat] ? "ok" : "MISS"}]
}

if {[catch {read_liberty_view $views_dir/${design}_$corner.lib} view]} {
    emit liberty $corner "Liberty view" "can't be read: $view" - - MISS
    exit 1
}
set view_pins [dict get $view pins]

# OpenSTA would take the clock tree path arcs off the model's arcs a second time.
emit liberty $corner "cell marked as a macro" [dict get $view macro] false - \
    [expr {[dict get $view macro] eq "true" ? "MISS" : "ok"}]

proc set_driving_cell {args} {}
set output_load {}
rename set_load sdc_set_load
proc set_load {args} {
    global output_load
    set output_load [lindex $args end-1]
    sdc_set_load {*}$args
}
source flow/one_corner.tcl
set_clock_latency -source 0 [all_clocks]
number $output_load "the SDC's output load"
proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

# MEAN CLOCK ARRIVAL
# The lane's budgets count from it, so it goes with the Liberty as a table of its own.
set arrival_file $views_dir/${design}_${corner}_arrival.csv
if {[catch {
    set stream [open $arrival_file]
    set header [gets $stream]
    set table [read $stream]
    close $stream
    if {$header ne "clock,mean_arrival_ps"} {
        error "unexpected header '$header'"
    }
    foreach line [split [string trim $table] "\n"] {
        lassign [split $line ","] clock value
        judge "mean arrival $clock" [number $value [file tail $arrival_file]] [mean_clock_arrival $clock]
    }
} message]} {
    emit liberty $corner "mean arrival table" "can't be read: $message" - - MISS
}

# The requirement is read back from the slack, with no uncertainty and no pessimism removal, so that
# it follows another route than views.tcl: setup is period - slack - port arrival, hold is port
# arrival - slack. The worst over every endpoint of the group's clock counts.
set_clock_uncertainty 0 [all_clocks]
sta::set_crpr_enabled 0

proc input_requirement {port edge check clock} {
    set period [get_property [get_clocks $clock] period]
    set worst ""
    foreach end [find_timing_paths -${edge}_from $port -path_delay [dict get {setup max hold min} $check] \
                     -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        if {![$end is_check] || [sta::get_name [$end target_clk]] ne $clock} {
            continue
        }
        set arrival [ps [[[$end path] start_path] arrival]]
        set slack [ps [$end slack]]
        set value [expr {$check eq "setup" ? $period - $slack - $arrival : $arrival - $slack}]
        if {$worst eq "" || $value > $worst} {
            set worst $value
        }
    }
    return $worst
}

# The SS view carries the latest clock-to-output and the FF view the earliest.
set output_side [dict get {ss max ff min} $corner]
proc output_delay {port edge side} {
    set found ""
    foreach end [find_timing_paths -${edge}_to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
        set value [ps [$end data_arrival_time]]
        if {$found eq "" || ($side eq "max" ? $value > $found : $value < $found)} {
            set found $value
        }
    }
    return $found
}

proc liberty_arc {pin type clock} {
    global view_pins
    foreach arc [dict get $view_pins $pin arcs] {
        if {[dict get $arc type] eq $type && [dict get $arc related] eq $clock} {
            return [dict get $arc tables]
        }
    }
    return ""
}

foreach {group direction clock patterns} $port_groups {
    set ports {}
    foreach pin [lsort -dictionary [dict keys $view_pins]] {
        if {[dict get $view_pins $pin direction] eq $direction && [in_group $pin $patterns]} {
            lappend ports $pin
        }
    }
    if {![llength $ports]} {
        emit liberty $corner "$group ports" "none in the view" - - MISS
        continue
    }
    set checks [expr {$direction eq "input" ? {setup hold} : [list "clock-to-output, [dict get {max latest min earliest} $output_side]"]}]
    set later [expr {$direction eq "input" || $output_side eq "max"}]
    foreach check $checks {
        set view_worst ""
        set flat_worst ""
        set off 0
        set unmatched 0
        foreach port $ports {
            if {$direction eq "input"} {
                set tables [liberty_arc $port ${check}_rising $clock]
            } else {
                set tables [liberty_arc $port rising_edge $clock]
            }
            foreach edge {rise fall} {
                set key [expr {$direction eq "input" ? "${edge}_constraint" : "cell_$edge"}]
                if {$direction eq "input"} {
                    set flat [input_requirement [get_ports $port] $edge $check $clock]
                } else {
                    set flat [output_delay [get_ports $port] $edge $output_side]
                }
                if {![dict exists $tables $key] || $flat eq ""} {
                    if {[dict exists $tables $key] || $flat ne ""} {
                        incr unmatched
                        puts "unmatched: $group $check $port $edge, arc [dict exists $tables $key], flat '$flat'"
                    }
                    continue
                }
                set view [table_at [dict get $tables $key] [expr {$direction eq "input" ? 0 : $output_load}]]
                if {abs($view - $flat) > [tolerance $flat]} {
                    incr off
                    puts "off: $group $check $port $edge view [format %.2f $view] flat [format %.2f $flat]"
                }
                if {$view_worst eq "" || ($later ? $view > $view_worst : $view < $view_worst)} {
                    set view_worst $view
                }
                if {$flat_worst eq "" || ($later ? $flat > $flat_worst : $flat < $flat_worst)} {
                    set flat_worst $flat
                }
            }
        }
        set label "$group $check ([llength $ports])"
        if {$view_worst eq ""} {
            emit liberty $corner $label "no arcs" - - MISS
            continue
        }
        judge $label $view_worst $flat_worst
        if {$off || $unmatched} {
            emit liberty $corner "  $group $check by port" "$off arcs off" "$unmatched unmatched" - MISS
        }
    }
}
puts DONE
