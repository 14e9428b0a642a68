set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set synth_dir $build_dir/synth
set platform_lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# SLOW CORNER VIEWS
# Unpacked copies from the synthesis run; no wire load model, so nets count their pin loads only.
read_liberty $platform_lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach lib [glob $synth_dir/lib/asap7sc7p5t_LOGIC_*_SS.lib] {
    read_liberty $lib
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    read_liberty $platform_lib_dir/$macro.lib
}

read_verilog $synth_dir/amxeq_slice.v
link_design amxeq_slice

set ::SIGNOFF_ROLE slow
source constraints/func.sdc

# REPORTS
set report $synth_dir/timing_ss.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report
report_wns -digits 1 >> $report
report_tns -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# WORST SETUP SLACK BY REGISTER GROUP
# Registers keep the name of the net that they drive, so the group is the leading part of that name.
set worst [dict create]
foreach pin [all_registers -data_pins] {
    set name [get_full_name $pin]
    regsub {(\[\d+\])*(\$_\w+)?/\w+$} $name {} group
    regsub {\[\d+\]} $group {[]} group
    set slack [get_property $pin slack_max]
    if {$slack eq "INF" || $slack eq ""} continue
    if {![dict exists $worst $group] || $slack < [dict get $worst $group]} {
        dict set worst $group $slack
    }
}
set summary [open $synth_dir/timing_groups_ss.txt w]
foreach entry [lsort -real -index 1 [lmap {group slack} $worst {list $group $slack}]] {
    puts $summary [format "%10.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}
close $summary

# CROSSINGS WITHOUT A BOUND
# A path between mon_clk and the core pair that no set_max_delay covers would be timed at an arbitrary edge
# pair of unrelated clocks, and no sign-off check flags it, so the run fails on any.
set crossing_report [open $synth_dir/crossings_ss.txt w]
set unbounded 0
foreach {from to} {mon_clk core_clk core_clk mon_clk mon_clk cfg_clk cfg_clk mon_clk} {
    set bounded 0
    foreach path_end [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay min_max \
                          -group_path_count 10000 -endpoint_path_count 1] {
        if {[$path_end is_path_delay]} {
            incr bounded
        } else {
            incr unbounded
            puts $crossing_report "unbounded [$path_end min_max]: [get_full_name [[$path_end path] pin]]"
        }
    }
    puts $crossing_report [format "%-9s to %-9s %5d bounded endpoints" $from $to $bounded]
}
close $crossing_report
if {$unbounded} {
    puts "synth_sta: $unbounded crossing endpoints have no bound, see $synth_dir/crossings_ss.txt"
    exit 1
}
