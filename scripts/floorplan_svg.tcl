set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set database [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$build_dir/eco_final/amxeq_slice.odb"}]
set output [expr {[info exists ::env(SVG_OUT)] ? $::env(SVG_OUT) : "$build_dir/eco_final/floorplan.svg"}]
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]

# DRAWING SCALE
# 3 pixels a micron, north up, with a legend column on the right.
set scale 3.0
set legend_width 230
proc px {value} {
    global scale
    return [format %.1f [expr {$value * $scale}]]
}
proc py {value} {
    global scale height
    return [format %.1f [expr {($height - $value) * $scale}]]
}

# UNITS BY INSTANCE NAME
set units {
    u_fir      "FIR and window stage"  #4c72b0
    u_win      "FIR and window stage"  #4c72b0
    u_lms      "LMS engine"            #dd8452
    gradients  "LMS engine"            #dd8452
    u_capture  "capture"               #55a868
    u_loopback "loopback"              #8172b3
    u_coef     "coefficient store"     #c44e52
    active     "coefficient store"     #c44e52
    u_chain    "gradient chain"        #937860
    u_cfg      "register file and AXI" #da8bc3
    u_mon      "monitor receiver"      #8c8c8c
}
proc unit_of {name} {
    global units
    foreach {prefix label color} $units {
        if {[string match ${prefix}* $name]} {
            return $prefix
        }
    }
    return ""
}

# LOGIC BY UNIT ON A 4 UM GRID
# Registers carry their unit's name, so each grid square takes the unit with the most registers.
set bin 4.0
set counts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential]} {
        continue
    }
    set unit [unit_of [$inst getName]]
    if {$unit eq ""} {
        continue
    }
    set box [$inst getBBox]
    set column [expr {int(([$box xMin] + [$box xMax]) / 2 / $dbu / $bin)}]
    set row [expr {int(([$box yMin] + [$box yMax]) / 2 / $dbu / $bin)}]
    dict incr counts "$column $row $unit"
}
set best {}
dict for {key count} $counts {
    lassign $key column row unit
    if {![dict exists $best "$column $row"] || [lindex [dict get $best "$column $row"] 1] < $count} {
        dict set best "$column $row" [list $unit $count]
    }
}

set svg [open $output w]
puts $svg [format {<svg xmlns="http://www.w3.org/2000/svg" width="%s" height="%s" font-family="sans-serif" font-size="11">} \
    [expr {[px $width] + $legend_width}] [px $height]]
puts $svg [format {<rect x="0" y="0" width="%s" height="%s" fill="#ffffff" stroke="#000000"/>} [px $width] [px $height]]
set colors {}
foreach {prefix label color} $units {
    dict set colors $prefix $color
}
dict for {square value} $best {
    lassign $square column row
    set unit [lindex $value 0]
    puts $svg [format {<rect x="%s" y="%s" width="%s" height="%s" fill="%s" fill-opacity="0.55"/>} \
        [px [expr {$column * $bin}]] [py [expr {($row + 1) * $bin}]] [px $bin] [px $bin] [dict get $colors $unit]]
}

# MACROS
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set lx [expr {[$box xMin] / $dbu}]
    set ly [expr {[$box yMin] / $dbu}]
    set ux [expr {[$box xMax] / $dbu}]
    set uy [expr {[$box yMax] / $dbu}]
    puts $svg [format {<rect x="%s" y="%s" width="%s" height="%s" fill="#d9d9d9" stroke="#404040"/>} \
        [px $lx] [py $uy] [px [expr {$ux - $lx}]] [px [expr {$uy - $ly}]]]
    set label [string map {fakeram7_ "" fakeram_ ""} [[$inst getMaster] getName]]
    puts $svg [format {<text x="%s" y="%s" text-anchor="middle" font-size="9">%s</text>} \
        [px [expr {($lx + $ux) / 2}]] [py [expr {($ly + $uy) / 2}]] $label]
}

# PINS BY GROUP
set pin_groups {
    win_*    "window in"        #1f3d7a
    gtot_*   "lane total in"    #7a1f1f
    dac_*    "DAC samples out"  #1f7a3d
    chain_in_*  "chain in"      #5c3d1f
    chain_out_* "chain out"     #5c3d1f
    s_axi_*  "AXI"              #7a1f6b
    mon_*    "monitor"          #404040
    scan_*   "scan and test"    #999999
    test_mode "scan and test"   #999999
    *_clk    "clocks and resets" #000000
    *_rst_n  "clocks and resets" #000000
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach {pattern label color} $pin_groups {
        if {[string match $pattern $name]} {
            lassign [$bterm getFirstPinLocation] ok x y
            set x [expr {$x / $dbu}]
            set y [expr {$y / $dbu}]
            puts $svg [format {<circle cx="%s" cy="%s" r="2" fill="%s"/>} [px $x] [py $y] $color]
            break
        }
    }
}

# LEGEND
set y 20
set x [expr {[px $width] + 15}]
puts $svg [format {<text x="%s" y="%s" font-weight="bold">amxeq_slice %.2f x %.2f um</text>} $x $y $width $height]
incr y 20
set shown {}
foreach {prefix label color} $units {
    if {$label in $shown} {
        continue
    }
    lappend shown $label
    puts $svg [format {<rect x="%s" y="%s" width="12" height="12" fill="%s" fill-opacity="0.55"/><text x="%s" y="%s">%s</text>} \
        $x [expr {$y - 10}] $color [expr {$x + 18}] $y $label]
    incr y 17
}
puts $svg [format {<rect x="%s" y="%s" width="12" height="12" fill="#d9d9d9" stroke="#404040"/><text x="%s" y="%s">SRAM macro</text>} \
    $x [expr {$y - 10}] [expr {$x + 18}] $y]
incr y 25
set shown {}
foreach {pattern label color} $pin_groups {
    if {$label in $shown} {
        continue
    }
    lappend shown $label
    puts $svg [format {<circle cx="%s" cy="%s" r="4" fill="%s"/><text x="%s" y="%s">%s pins</text>} \
        [expr {$x + 6}] [expr {$y - 4}] $color [expr {$x + 18}] $y $label]
    incr y 17
}
puts $svg "</svg>"
close $svg
puts "written $output"
