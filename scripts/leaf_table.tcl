# CLOCK LEAF TABLE
# One row a leaf net: its driver, sinks, skew-schedule group and the sinks' clock arrival at one
# corner. scripts/leaf_shift.py joins the tables of one build's stages.
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set final_dir $::env(FINAL_DIR)
set view_corner $::env(LEAF_CORNER)
set view_mode func
set out_path $::env(LEAF_OUT)
source scripts/tree_parasitics.tcl
source flow/one_corner.tcl
source flow/clock_query.tcl
set block [ord::get_db_block]

set scheduled {}
foreach row [read_schedule flow/skew_schedule.csv] {
    foreach iterm [query_sinks [dict get $row sinks]] {
        dict set scheduled [iterm_name $iterm] [dict get $row group]
    }
}

set rows 0
set untimed 0
set out [open $out_path w]
puts $out "clock,leaf_net,driver,driver_cell,sinks,group,min_ps,mean_ps,max_ps"
foreach clock {core_clk cfg_clk mon_clk} {
    set leaves {}
    foreach iterm [tree_sinks [clock_port_net $clock]] {
        dict lappend leaves [[$iterm getNet] getName] $iterm
    }
    dict for {net_name iterms} $leaves {
        set driver [[$block findNet $net_name] getFirstOutput]
        set driver_name [expr {$driver eq "NULL" ? "-" : [[$driver getInst] getName]}]
        set driver_cell [expr {$driver eq "NULL" ? "-" : [[[$driver getInst] getMaster] getName]}]
        set groups {}
        set values {}
        foreach iterm $iterms {
            set pin [iterm_name $iterm]
            dict set groups [expr {[dict exists $scheduled $pin] ? [dict get $scheduled $pin] : "-"}] 1
            set arrival [clock_arrival $pin $view_corner]
            if {$arrival eq ""} {
                incr untimed
                continue
            }
            lappend values $arrival
        }
        if {[llength $values] == 0} {
            continue
        }
        puts $out [format "%s,%s,%s,%s,%d,%s,%.1f,%.1f,%.1f" $clock $net_name $driver_name $driver_cell \
            [llength $iterms] [join [dict keys $groups] +] [tcl::mathfunc::min {*}$values] [mean $values] \
            [tcl::mathfunc::max {*}$values]]
        incr rows
    }
}
close $out
puts "leaf table: $rows leaf nets, $untimed sinks without an arrival, $view_corner, $tree_parasitics, $out_path"
if {$rows == 0 || $untimed > 0} {
    exit 1
}
