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

# CELL BAR
# The flow's bar (flow/setup.tcl): fractional-drive cells, clock gates, plain flops and latches.
# Only the RTL's clock gates (clock_gate.v: u_icg, ICGx1_ASAP7_75t_R) and release 1.4's spare cells,
# which its spare script places by name, may hold a barred master.
set barred_patterns {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFF* DHL* DLL* SDFL*}
proc is_barred {master_name} {
    foreach pattern $::barred_patterns {
        if {[string match $pattern $master_name]} {
            return 1
        }
    }
    return 0
}
proc is_allowed_barred {inst_name master_name} {
    if {$master_name eq "ICGx1_ASAP7_75t_R" && [regexp {(^|[./])u_icg$} $inst_name]} {
        return 1
    }
    return [string match spare_c* $inst_name]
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
set gate_count 0
set barred_count 0
set barred_names {}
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
    if {[is_barred [$master getName]]} {
        if {[is_allowed_barred [$inst getName] [$master getName]]} {
            incr gate_count
        } else {
            incr barred_count
            if {[llength $barred_names] < 10} {
                lappend barred_names "[$inst getName] ([$master getName])"
            }
        }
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

foreach name $barred_names {
    puts "     barred: $name"
}
judge "barred cells, RTL gates aside" [format "%d (%d RTL clock gates and spares)" $barred_count $gate_count] \
    "0" [expr {$barred_count == 0 && $gate_count > 0}]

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
