# SETUP REPAIR IN THE FUNCTIONAL MODE
# The release step repairs setup with scan_en free. At the grade's period its worst paths are then
# the scan enable's paths to the SE pins, which only shift uses, at 10 ns, and repair stops on them
# with the FIR products 118 ps short. scan_en is held at 0 here, as in func and in the later
# stages' repairs. The margin of 45 ps leaves the tree room to take as much as it did in the
# third trial (+8.8 ps placed, -8.1 ps after the tree) and still meet +10 ps.
set_case_analysis 0 [get_ports scan_en]
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -repair_tns 100 -setup_margin 45
set_dont_use $slvt_cells

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS AT SS
set report $out_dir/timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end >> $report
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 1 >> $report

set cell_count 0
set slvt_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cell_count
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
    }
}
set summary [open $out_dir/summary.rpt a]
puts $summary "after the grade's setup repair:"
puts $summary [format "worst setup slack at SS  %.1f ps" [sta::worst_slack -max]]
puts $summary [format "total negative slack     %.1f ps" [sta::total_negative_slack -max]]
puts $summary "standard cells           $cell_count"
puts $summary [format "SLVT cells               %d (%.1f%%)" $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]
close $summary
report_design_area

write_db $out_dir/place.odb
write_def $out_dir/place.def
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $out_dir/layout.png
