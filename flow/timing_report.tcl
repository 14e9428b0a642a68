set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set final_dir $build_dir/[expr {[info exists ::env(FINAL_NAME)] ? $::env(FINAL_NAME) : "eco_final"}]
set view_corner $::env(VIEW_CORNER)
set view_mode $::env(VIEW_MODE)
source flow/one_corner.tcl

# OpenSTA passes no clock edge through an ICG whose test enable is held at 1, which would leave
# the gated registers untimed in shift. The test enables are set to 0 instead, which leaves the
# gate open through its enable; the CLK to GCLK arc is the same either way.
if {$view_mode eq "shift"} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set_case_analysis 0 [get_pins [$inst getName]/SE]
        }
    }
    # The port budgets' reference register is chosen when the SDC is read, among timed registers.
    read_sdc constraints/shift.sdc
    set_propagated_clock [all_clocks]
}

# WORST SLACK
set report [open $final_dir/timing_${view_mode}_$view_corner.txt w]
foreach {check side} {setup max hold min} {
    puts $report [format "%s %s %-5s wns %9.1f ps  tns %10.1f ps" $view_mode $view_corner $check \
        [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
}
close $report

# PATHS
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 > $final_dir/timing_${view_mode}_${view_corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
    -digits 1 > $final_dir/timing_${view_mode}_${view_corner}_hold.rpt
