set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set final_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/final/amxeq_slice.odb"}]
set floorplan_db [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "$build_dir/floorplan/floorplan.odb"}]

# LIMITS
set hold_area_limit 10.0      ;# % of standard-cell area
set slvt_limit 25.0           ;# % of standard cells
set start_utilization 54.0    ;# % of the core
set start_tolerance 1.0       ;# points either way

proc area_um2 {object dbu} {
    return [expr {double([$object getWidth]) * [$object getHeight] / ($dbu * $dbu)}]
}

proc open_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc is_physical_only {master_name} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]
}

set misses 0
proc judge {label figure limit passed} {
    global misses
    if {!$passed} {
        incr misses
    }
    puts [format "%-4s %-34s %s (limit %s)" [expr {$passed ? "ok" : "MISS"}] $label $figure $limit]
}

# FINAL LAYOUT
# Hold repair names its buffers hold<N>; the rest counts every standard cell but taps and fill.
set block [open_block $final_db]
set dbu [$block getDbUnitsPerMicron]
set cell_count 0
set cell_area 0.0
set slvt_count 0
set hold_count 0
set hold_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only [$master getName]]} {
        continue
    }
    set area [area_um2 $master $dbu]
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_count
    }
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
judge "hold buffers, share of cell area" [format "%.2f%% (%d cells, %.1f of %.1f um2)" \
    $hold_share $hold_count $hold_area $cell_area] "$hold_area_limit%" [expr {$hold_share <= $hold_area_limit}]
judge "SLVT, share of cells" [format "%.2f%% (%d of %d)" $slvt_share $slvt_count $cell_count] \
    "$slvt_limit%" [expr {$slvt_share <= $slvt_limit}]

# STARTING UTILIZATION
# Synthesized cells and macros over the core of the floorplan, before taps and any repair.
set block [open_block $floorplan_db]
set dbu [$block getDbUnitsPerMicron]
set used 0.0
foreach inst [$block getInsts] {
    if {![is_physical_only [[$inst getMaster] getName]]} {
        set used [expr {$used + [area_um2 [$inst getMaster] $dbu]}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set utilization [expr {100.0 * $used / $core_area}]
judge "starting utilization" [format "%.2f%% (%.1f of %.1f um2)" $utilization $used $core_area] \
    "$start_utilization% +/- $start_tolerance" [expr {abs($utilization - $start_utilization) <= $start_tolerance}]

exit [expr {$misses > 0}]
