set stage_input place/global_place.odb
source flow/setup.tcl
set out_dir $build_dir/place

# PORT BUFFERS
buffer_ports -inputs -outputs
estimate_parasitics -placement

# ELECTRICAL REPAIR
# A margin of 15% under the library's slew limit, since the scan enable and other wide nets grow
# by the time they are routed.
repair_design -slew_margin 15 -cap_margin 10

# SETUP REPAIR
# SLVT is allowed here only, for paths that LVT cannot close.
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -repair_tns 100
set_dont_use $slvt_cells

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS AT SS
# scan_en is held at 0 for the reports, as in the func mode.
set_case_analysis 0 [get_ports scan_en]

set report $out_dir/timing.rpt
report_worst_slack -max -digits 1 > $report
report_tns -digits 1 >> $report
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -format end >> $report
report_checks -path_delay max -corner ss -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout cap slew} -digits 1 >> $report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set slvt_count 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set summary [open $out_dir/summary.rpt w]
puts $summary [format "worst setup slack at SS  %.1f ps" [sta::worst_slack -max]]
puts $summary [format "total negative slack     %.1f ps" [sta::total_negative_slack -max]]
puts $summary "standard cells           $cell_count"
puts $summary [format "standard-cell area       %.1f um2" $cell_area]
puts $summary [format "utilization              %.1f%% (cells and macros over the core)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $summary [format "SLVT cells               %d (%.1f%%)" $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]
close $summary
report_design_area

write_db $out_dir/place.odb
write_def $out_dir/place.def

# LAYOUT PICTURE
save_image -width 900 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    $out_dir/layout.png
