set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "$build_dir/final"}]
set schedule_file [expr {[info exists ::env(SKEW_SCHEDULE)] ? $::env(SKEW_SCHEDULE) : "flow/skew_schedule.csv"}]

# LIMITS IN PS
set skew_limit 80.0
set insertion_limit 350.0
set offset_limit 100.0
set plan_tolerance 15.0

# ONE SESSION FOR EACH MODE AND CORNER
# Without a corner given, the script runs itself once for each and judges on their lines.
if {![info exists ::env(CHECK_CORNER)]} {
    set misses 0
    foreach mode {func shift} {
        foreach corner {ss ff} {
            set log $build_dir/signoff_own/check_clocks_${mode}_$corner.log
            file mkdir [file dirname $log]
            set status [catch {
                exec env CHECK_CORNER=$corner CHECK_MODE=$mode FINAL_DIR=$final_dir SKEW_SCHEDULE=$schedule_file \
                    openroad -no_init -exit [info script] > $log 2>@1
            }]
            set lines [lsearch -all -inline -regexp [split [exec cat $log] "\n"] {^(ok|MISS|note) }]
            if {[llength $lines] == 0} {
                lappend lines "MISS $mode $corner: the check did not run, see $log"
            }
            foreach line $lines {
                puts $line
                if {[string match MISS* $line]} {
                    incr misses
                }
            }
            if {$status && $misses == 0} {
                puts "MISS $mode $corner: the session failed, see $log"
                incr misses
            }
        }
    }
    exit [expr {$misses > 0}]
}

# SESSION
set view_corner $::env(CHECK_CORNER)
set view_mode $::env(CHECK_MODE)
set clock_path_slew {}
rename set_max_transition sdc_set_max_transition
proc set_max_transition {args} {
    global clock_path_slew
    if {"-clock_path" in $args} {
        set value [lsearch -inline -regexp $args {^[0-9.]+$}]
        if {$clock_path_slew eq "" || $value < $clock_path_slew} {
            set clock_path_slew $value
        }
    }
    sdc_set_max_transition {*}$args
}
source scripts/tree_parasitics.tcl
source flow/one_corner.tcl
source flow/clock_query.tcl
set block [ord::get_db_block]

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, so in shift mode the
# gated sinks would have no latency. The test enables are set to 0 instead, which leaves the gate
# open through its enable; the CLK to GCLK arc is the same either way.
if {$view_mode eq "shift"} {
    foreach inst [$block getInsts] {
        if {[is_clock_gate $inst]} {
            set_case_analysis 0 [get_pins [$inst getName]/SE]
        }
    }
}
set label "$view_mode $view_corner"

proc judge {what figure limit passed} {
    global label
    puts [format "%-4s %-11s %-40s %s (limit %s)" [expr {$passed ? "ok" : "MISS"}] $label $what $figure $limit]
}

# SINKS
set schedule [read_schedule $schedule_file]
set scheduled {}
foreach row $schedule {
    dict set groups [dict get $row group] [lmap iterm [query_sinks [dict get $row sinks]] {iterm_name $iterm}]
    foreach pin [dict get $groups [dict get $row group]] {
        dict set scheduled $pin [dict get $row group]
    }
}
set latency {}
set insertion {}
set untimed {}
foreach clock {core_clk cfg_clk mon_clk} {
    foreach iterm [tree_sinks [clock_port_net $clock]] {
        set pin [iterm_name $iterm]
        set mean_arrival [clock_arrival $pin $view_corner]
        if {$mean_arrival eq ""} {
            lappend untimed $pin
            continue
        }
        dict set latency $pin $mean_arrival
        dict set insertion $pin [clock_arrival $pin $view_corner max]
        dict set domain $pin [expr {$clock eq "mon_clk" ? "mon" : "pair"}]
        dict set source $pin $clock
    }
}
judge "sinks without a clock arrival" [llength $untimed] 0 [expr {[llength $untimed] == 0}]
foreach pin [lrange $untimed 0 4] {
    puts "     untimed: $pin"
}

# SKEW AMONG UNSCHEDULED SINKS
# core_clk and cfg_clk are one synchronous pair and are judged together.
foreach group {pair mon} {
    set values {}
    dict for {pin value} $latency {
        if {[dict get $domain $pin] eq $group && ![dict exists $scheduled $pin]} {
            lappend values $value
        }
    }
    set skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
    set name [dict get {pair "core_clk and cfg_clk" mon "mon_clk"} $group]
    judge "skew, $name unscheduled" [format "%.1f ps over %d sinks" $skew [llength $values]] \
        "$skew_limit ps" [expr {$skew <= $skew_limit}]
}
set values {}
dict for {pin value} $latency {
    if {[dict get $source $pin] eq "core_clk" && ![dict exists $scheduled $pin]} {
        lappend values $value
    }
}
set reference [mean $values]

# INSERTION DELAY
set worst_pin ""
set worst 0.0
dict for {pin value} $insertion {
    if {$value > $worst} {
        set worst $value
        set worst_pin $pin
    }
}
judge "insertion delay, every sink" [format "%.1f ps at %s" $worst $worst_pin] "$insertion_limit ps" \
    [expr {$worst <= $insertion_limit}]

# SCHEDULED OFFSETS
# Offsets count from the mean latency of the unscheduled core_clk sinks.
set plan_key [dict get {ss ss_ps ff ff_ps} $view_corner]
foreach row $schedule {
    set group [dict get $row group]
    set offsets [lmap pin [dict get $groups $group] {
        expr {[dict exists $latency $pin] ? [dict get $latency $pin] - $reference : "none"}
    }]
    if {"none" in $offsets} {
        judge "offset $group" "sinks without a clock arrival" "$plan_tolerance ps of plan" 0
        continue
    }
    # Every sink is held to the plan: the earliest and the latest of the group, not its mean.
    set plan [dict get $row $plan_key]
    set earliest [tcl::mathfunc::min {*}$offsets]
    set latest [tcl::mathfunc::max {*}$offsets]
    judge "offset $group against plan" \
        [format "earliest %.1f, latest %.1f, mean %.1f ps, plan %.1f" $earliest $latest [mean $offsets] $plan] \
        "$plan_tolerance ps" [expr {abs($earliest - $plan) <= $plan_tolerance && abs($latest - $plan) <= $plan_tolerance}]
    set largest [tcl::mathfunc::max {*}[lmap value $offsets {expr {abs($value)}}]]
    judge "offset $group, largest sink" [format "%.1f ps" $largest] "$offset_limit ps" \
        [expr {$largest <= $offset_limit}]
}

# CLOCK SLEW
# Every pin on a clock net: buffers, gates and the sinks' clock pins.
if {$clock_path_slew ne ""} {
    set worst 0.0
    set worst_pin ""
    set count 0
    foreach clock {core_clk cfg_clk mon_clk} {
        foreach net [tree_nets [clock_port_net $clock]] {
            foreach iterm [$net getITerms] {
                set pin [iterm_name $iterm]
                set slew [get_property [get_pins $pin] slew_max]
                incr count
                if {$slew > $worst} {
                    set worst $slew
                    set worst_pin $pin
                }
            }
        }
    }
    judge "clock slew, every tree pin" [format "%.1f ps at %s, %d pins" $worst $worst_pin $count] \
        "$clock_path_slew ps" [expr {$worst <= $clock_path_slew}]
} else {
    puts "note $label the SDC sets no clock-path slew limit"
}
