set netlist [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : "build/synth/amxeq_slice.v"}]
source flow/setup.tcl
set block [ord::get_db_block]
set out_dir $build_dir/floorplan
file mkdir $out_dir

proc microns {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc snap {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# AREA FROM THE NETLIST
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The outline is fixed at RTL freeze and set here only: a core of 335 sites (0.432 um, also the
# M5 pitch) by 978 rows (0.27 um), 144.72 x 264.06 um, inside a margin of 2.16 um (a multiple
# of the row height and of the M4 pitch, which keeps macros flush with the south edge on the M4
# tracks). The die is 149.04 x 268.38 um = 39,999 um2, 1:1.80. The specification, section
# Floorplan, derives it from the frozen netlist at 54% starting utilization; the floorplan check
# measures the utilization and the ratio against it on each run.
set core_margin 2.16
set core_width [expr {335 * 0.432}]
set core_height [expr {978 * 0.27}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

# MACRO FIELD
# Six columns in three face-to-face pairs, west to east: the loopback pair, then two capture pairs.
# Pins are on the west edge in R0, so the west column of each pair is mirrored (MY) and both
# columns face the channel between them. The pairs stand back to back, since those edges carry
# no pins. The field is flush with the east and south core edges.
# A channel is a 1 um halo on each side and 6.1 um of rows, about 1,000 um2 over the height of
# the field. A capture channel needs about 250 um2 of it: 136 address and data registers and the
# hold buffers in front of some 550 SRAM inputs.
set channel_width 8.1
set halo 1.0

# Macros stacked in a column stand 0.96 um apart (20 M4 pitches). Abutted, the lowest read pin of
# the upper macro lies 30 nm above the lower macro's M4 blockage, and its wire breaks M4 spacing.
set stack_gap 0.96
set columns {
    fakeram7_256x32 MY {u_loopback\.g_bank\[[0-3]\]}
    fakeram7_256x32 R0 {u_loopback\.g_bank\[[4-7]\]}
    fakeram_256x128 MY {u_capture\.g_channel\[0\]\.g_bank\[[01]\]}
    fakeram_256x128 R0 {u_capture\.g_channel\[0\]\.g_bank\[[23]\]}
    fakeram_256x128 MY {u_capture\.g_channel\[1\]\.g_bank\[[01]\]}
    fakeram_256x128 R0 {u_capture\.g_channel\[1\]\.g_bank\[[23]\]}
}

# Macros of one master whose names, without escapes, match the expression, in bank order.
proc macros_of {master_name {expression .}} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] eq $master_name && [regexp $expression $name]} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

set field_width 0.0
foreach {master_name orient expression} $columns {
    set master [[ord::get_db] findMaster $master_name]
    set field_width [expr {$field_width + [microns [$master getWidth]]}]
    if {$orient eq "MY"} {
        set field_width [expr {$field_width + $channel_width}]
    }
}
set field_lx [expr {$core_ux - $field_width}]

# Columns are filled from the south edge up and from west to east.
set x $field_lx
set field_uy $core_ly
foreach {master_name orient expression} $columns {
    set master [[ord::get_db] findMaster $master_name]
    set width [microns [$master getWidth]]
    set height [microns [$master getHeight]]
    set names [macros_of $master_name $expression]
    if {[llength $names] == 0} {
        error "no $master_name matches $expression"
    }
    set y $core_ly
    foreach name $names {
        place_macro -macro_name $name -location [list $x $y] -orientation $orient
        set y [expr {$y + $height + $stack_gap}]
    }
    set y [expr {$y - $stack_gap}]
    set field_uy [expr {max($field_uy, $y)}]
    set x [expr {$x + $width}]
    if {$orient eq "MY"} {
        set x [expr {$x + $channel_width}]
    }
}

# COEFFICIENT SRAM
# At the west end of the north band, flush with the west and north core edges, mirrored so that
# its pins face the FIR to the east.
set sets_name [lindex [macros_of fakeram7_64x256] 0]
set sets_master [[ord::get_db] findMaster fakeram7_64x256]
set sets_ly [snap [expr {$core_uy - [microns [$sets_master getHeight]]}] 0.048]
place_macro -macro_name $sets_name -location [list $core_lx $sets_ly] -orientation MY
set sets_ux [expr {$core_lx + [microns [$sets_master getWidth]]}]

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        if {![$inst isPlaced]} {
            error "macro [$inst getName] has no place in the floorplan"
        }
        $inst setPlacementStatus FIRM
    }
}

# PINS
# North: window and lane total over the north band, east of the coefficient SRAM.
# South: scan in the south-west corner, then the DAC samples at the foot of the logic column.
# West: chain in at the height of the north band, monitor, clocks and resets at mid-height, AXI.
# East: chain out opposite chain in, pin for pin.
proc ports_matching {patterns} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend found [$bterm getName]
                break
            }
        }
    }
    return [lsort -dictionary $found]
}

# Spreads the ports evenly along one edge between two coordinates, on the tracks of the layer.
proc place_edge {patterns edge from to} {
    global die_width die_height
    set ports [ports_matching $patterns]
    if {[llength $ports] == 0} {
        error "no port matches $patterns"
    }
    set pitch 0.048
    set offset 0.012
    set depth 0.5
    set step [expr {($to - $from) / [llength $ports]}]
    set position [expr {$from + $step / 2}]
    foreach port $ports {
        set on_track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
        switch $edge {
            north { set pin [list M5 $on_track [expr {$die_height - $depth / 2}] 0.024 $depth] }
            south { set pin [list M5 $on_track [expr {$depth / 2}] 0.024 $depth] }
            west  { set pin [list M4 [expr {$depth / 2}] $on_track $depth 0.024] }
            east  { set pin [list M4 [expr {$die_width - $depth / 2}] $on_track $depth 0.024] }
        }
        lassign $pin layer x y width height
        place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size [list $width $height] \
            -placed_status
        set position [expr {$position + $step}]
    }
}

set band_ly [expr {$field_uy + $halo}]
set mid_y [expr {($core_ly + $core_uy) / 2}]

set north_lx [expr {$sets_ux + 2 * $halo}]
set north_split [expr {$north_lx + 0.2 * ($core_ux - $north_lx)}]
# The valid inputs drive the window counter, the set-load logic and the lane-total update, which
# sit at the west end of the north band beside the coefficient SRAM, so each takes the western
# slot of its group. At the east end, win_valid stood 125 um from them and its path to the
# active-set clock gate missed setup by 38 ps after the tree.
set total_step [expr {($north_split - $north_lx) / 33}]
place_edge {gtot_valid} north $north_lx [expr {$north_lx + $total_step}]
place_edge {gtot_data*} north [expr {$north_lx + $total_step}] $north_split
set window_step [expr {($core_ux - 1.0 - $north_split) / 129}]
place_edge {win_valid} north $north_split [expr {$north_split + $window_step}]
place_edge {win_data*} north [expr {$north_split + $window_step}] [expr {$core_ux - 1.0}]

set south_split [expr {$core_lx + 0.3 * ($field_lx - $core_lx)}]
place_edge {scan_* test_mode} south [expr {$core_lx + 1.0}] $south_split
place_edge {dac_*} south $south_split [expr {$field_lx - $halo}]

# chain_in_valid enables all 32 addend registers and the word index, which sit at the foot of the
# band beside the gradient registers, so it takes the southern slot of the chain-in group.
set chain_in_step [expr {($sets_ly - $halo - $band_ly) / 33}]
place_edge {chain_in_valid} west $band_ly [expr {$band_ly + $chain_in_step}]
place_edge {chain_in_data*} west [expr {$band_ly + $chain_in_step}] [expr {$sets_ly - $halo}]
place_edge {mon_data* mon_valid} west [expr {$mid_y + 6.0}] [expr {$mid_y + 30.0}]
place_edge {*_clk *_rst_n} west [expr {$mid_y - 3.0}] [expr {$mid_y + 3.0}]
place_edge {s_axi_*} west [expr {$mid_y - 70.0}] [expr {$mid_y - 6.0}]

# Slices abut in the lane, so each chain-out pin stands at the height of its chain-in pin.
place_edge {chain_out_valid} east $band_ly [expr {$band_ly + $chain_in_step}]
place_edge {chain_out_data*} east [expr {$band_ly + $chain_in_step}] [expr {$sets_ly - $halo}]

# TAPS
# Rows are cut back by the halo around each macro, so that no cell sits against a macro edge.
tapcell -distance 30 \
    -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# REPORT
set report [open $out_dir/floorplan.rpt w]
puts $report [format "cell area      %10.1f um2 (synthesized)" $cell_area]
puts $report [format "macro area     %10.1f um2" $macro_area]
puts $report [format "die            %.3f x %.3f um, %.1f um2, height/width %.3f" $die_width $die_height \
    [expr {$die_width * $die_height}] [expr {$die_height / $die_width}]]
puts $report [format "core           %.3f x %.3f um, %.1f um2" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "utilization    %.1f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "macro field    x %.3f to %.3f, y %.3f to %.3f" $field_lx $core_ux $core_ly $field_uy]
puts $report [format "logic column   %.3f um wide" [expr {$field_lx - $core_lx}]]
puts $report [format "north band     %.3f um tall" [expr {$core_uy - $field_uy}]]
puts $report "macros (lower left in um, orientation)"
foreach master_name $macro_masters {
    foreach name [macros_of $master_name] {
        set inst [$block findInst $name]
        set box [$inst getBBox]
        puts $report [format "  %-52s %-16s %8.3f %8.3f %s" [string map {\\ {}} $name] $master_name \
            [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
    }
}
close $report
puts [exec cat $out_dir/floorplan.rpt]

write_db $out_dir/floorplan.odb
