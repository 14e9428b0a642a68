# PATH CLASSES AT SS
# Lists the func endpoints at SS whose setup slack is under a bound (default +10 ps), grouped by path
# class, with the worst slack and the count of each class. Reads a placed or routed database of the
# build folder (CLASS_DB, relative to it); before the tree the clocks are ideal, after it they are
# propagated. With CLASS_SPEF the parasitics are read, otherwise estimated from placement.
# scan_en is held at 0 as in the func mode; uncertainty, OCV derates, scan flip-flops and clock
# gates are all in, as the release constraints give them (a grade's through flow/grade_bin).
set stage_input $::env(CLASS_DB)
set propagated [expr {[info exists ::env(CLASS_PROPAGATED)] || [info exists ::env(CLASS_SPEF)]}]
if {$propagated} {
    # Port budgets count from the mean clock arrival once the tree is built
    set ::clock_tree_built 1
}
source flow/setup.tcl
set bound [expr {[info exists ::env(CLASS_BOUND)] ? $::env(CLASS_BOUND) : 10.0}]
set out [expr {[info exists ::env(CLASS_OUT)] ? $::env(CLASS_OUT) : "$build_dir/path_classes.txt"}]

set_case_analysis 0 [get_ports scan_en]
if {$propagated} {
    set_propagated_clock [all_clocks]
}
if {[info exists ::env(CLASS_SPEF)]} {
    read_spef -corner ss $::env(CLASS_SPEF)
} else {
    estimate_parasitics -placement
}

# CLASSES
# The first rule that matches a path names its class. A pin name is INSTANCE/PIN; a port has no slash.
proc path_class {from to from_clock to_clock} {
    set from_port [expr {[string first / $from] < 0}]
    set to_port [expr {[string first / $to] < 0}]
    if {$from_port || $to_port} {
        return "port paths"
    }
    if {$from_clock ne $to_clock} {
        return "$from_clock to $to_clock"
    }
    if {[string match *fakeram* $from] || [string match *u_macro/* $from]} {
        return "SRAM read through the bank mux"
    }
    if {[string match *u_macro/* $to]} {
        return "SRAM inputs"
    }
    if {[string match */ENA $to]} {
        return "clock-gate enables"
    }
    if {[string match gradients* $to]} {
        return "accumulator loops"
    }
    if {[string match *u_fir.* $to] || [string match *u_lane*product* $to]} {
        return "multipliers and FIR adders"
    }
    if {[string match chain_out_data* $to]} {
        return "gradient chain adder"
    }
    if {[string match u_cfg.working* $to] || [string match u_coef.* $to]} {
        return "coefficient update"
    }
    return "other"
}

set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $bound -sort_by_slack]
array set worst {}
array set count {}
array set example {}
set lines {}
foreach path $paths {
    set slack [get_property $path slack]
    set from [get_full_name [get_property $path startpoint]]
    set to [get_full_name [get_property $path endpoint]]
    set from_clock [get_name [get_property $path startpoint_clock]]
    set to_clock [get_name [get_property $path endpoint_clock]]
    set class [path_class $from $to $from_clock $to_clock]
    if {![info exists count($class)]} {
        set count($class) 0
        set worst($class) $slack
        set example($class) "$from -> $to"
    }
    incr count($class)
    if {$slack < $worst($class)} {
        set worst($class) $slack
        set example($class) "$from -> $to"
    }
    lappend lines [format "%9.1f  %-30s %s -> %s" $slack $class $from $to]
}

set stream [open $out w]
puts $stream "path classes at SS, func, endpoints under [format %+.1f $bound] ps setup slack, on $stage_input"
puts $stream [format "%-32s %8s %10s  %s" class endpoints "worst ps" "worst path"]
foreach class [lsort [array names count]] {
    puts $stream [format "%-32s %8d %10.1f  %s" $class $count($class) $worst($class) $example($class)]
}
puts $stream [format "%-32s %8d" total [llength $paths]]
puts $stream ""
puts $stream [join $lines \n]
close $stream
puts "path classes written to $out ([llength $paths] endpoints)"
