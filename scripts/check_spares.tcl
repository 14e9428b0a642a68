source flow/clock_query.tcl

set check_db $::env(CHECK_DB)
set needs_path [expr {[info exists ::env(SPARE_NEEDS)] ? $::env(SPARE_NEEDS) : "eco/full_scale/needs.csv"}]
read_db $check_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# LIMITS
set min_clusters 50
set cluster_contents {nand2 2 nor2 2 inv 2 xor2 1 xnor2 1 ao22 1 buf 1 tiehi 1 tielo 1}
set gate_functions {nand2 nor2 inv xor2 xnor2 ao22 buf}
set reach_limit 25.0          ;# um from every cell to a spare gate of each function
set anchor_reach 20.0         ;# um from an anchor group to the spare gates counted for it
set anchor_margin 2           ;# times release 1.5's need
set min_flops {core_clk 4 cfg_clk 1 mon_clk 1}

set misses 0
proc judge {label passed figure} {
    global misses
    if {!$passed} {
        incr misses
    }
    puts [format "%-4s %-58s %s" [expr {$passed ? "ok" : "MISS"}] $label $figure]
}

proc faults_text {faults} {
    set text "[llength $faults] faults"
    if {[llength $faults] > 0} {
        append text ": [join [lrange $faults 0 2] {; }]"
    }
    return $text
}

proc plain_name {object} {
    return [string map {\\ {}} [$object getName]]
}

proc function_of {master_name} {
    foreach {pattern function} {NAND2x* nand2 NOR2x* nor2 INVx* inv XOR2x* xor2 XNOR2x* xnor2 AO22x* ao22
            AOI22x* ao22 BUFx* buf TIEHIx* tiehi TIELOx* tielo} {
        if {[string match $pattern $master_name]} {
            return $function
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc input_port_of {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [plain_name $bterm]
        }
    }
    return ""
}

# The port or driving pin behind a net, through buffers and inverters, with the inversions counted.
proc source_of {net} {
    set inversions 0
    while {$net ne "NULL"} {
        set port [input_port_of $net]
        if {$port ne ""} {
            return [list port $port $inversions]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return [list none "" $inversions]
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
            return [list pin $driver $inversions]
        }
        if {[string match *INV* $master_name]} {
            incr inversions
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none "" $inversions]
}

proc is_physical_only {master_name} {
    return [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]
}

# SPARE CELLS AND PLACED CELLS
set clusters [dict create]
set flops [dict create]
set stray {}
set placed_cells {}
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only [$master getName]]} {
        continue
    }
    set name [plain_name $inst]
    if {[string match spare_* $name]} {
        if {[$inst isPlaced]} {
            incr spare_count
        }
        if {[regexp {^spare_c(\d+)_} $name -> cluster]} {
            dict lappend clusters $cluster $inst
        } elseif {[regexp {^spare_ff_(core|cfg|mon)_\d+$} $name -> clock]} {
            dict lappend flops ${clock}_clk $inst
        } elseif {![regexp {^spare_ff_(core|cfg|mon)_\d+_tielo$} $name]} {
            lappend stray $name
        }
    } elseif {[$inst isPlaced]} {
        lappend placed_cells $inst
    }
}
set placed_total [expr {[llength $placed_cells] + $spare_count}]
puts "spare check of $check_db"

# GATE CLUSTERS
judge "gate clusters, at least $min_clusters" [expr {[dict size $clusters] >= $min_clusters && [llength $stray] == 0}] \
    "[dict size $clusters] clusters, [llength $stray] spare cells outside the naming [lrange $stray 0 2]"

set spare_gates {}
set incomplete {}
set wiring {}
set open_faults {}
set untouched {}
dict for {cluster members} $clusters {
    set found [dict create]
    set ties [dict create]
    foreach inst $members {
        set function [function_of [[$inst getMaster] getName]]
        dict incr found $function
        set output [output_iterm $inst]
        if {$function in {tiehi tielo} && $output ne "NULL" && [$output getNet] ne "NULL"} {
            dict set ties [$output getNet] $function
        }
        if {![$inst isDoNotTouch]} {
            lappend untouched [plain_name $inst]
        }
        if {![$inst isPlaced]} {
            lappend incomplete "[plain_name $inst] not placed"
        }
    }
    set missing {}
    dict for {function count} $cluster_contents {
        set have [expr {[dict exists $found $function] ? [dict get $found $function] : 0}]
        if {$function in {tiehi tielo} ? $have != $count : $have < $count} {
            lappend missing "$have $function"
        }
    }
    if {[llength $missing] > 0} {
        lappend incomplete "spare_c$cluster has [join $missing {, }]"
    }
    foreach inst $members {
        set function [function_of [[$inst getMaster] getName]]
        if {$function in {tiehi tielo}} {
            continue
        }
        if {$function ne ""} {
            lassign [center $inst] x y
            lappend spare_gates [list $function $x $y $inst]
        }
        foreach iterm [$inst getITerms] {
            set pin "[plain_name $inst]/[[$iterm getMTerm] getName]"
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    lappend wiring "$pin open"
                } elseif {![dict exists $ties $net]} {
                    lappend wiring "$pin on [plain_name $net], not driven by a tie of its cluster"
                } elseif {[dict get $ties $net] ne [expr {$function in {inv buf} ? "tiehi" : "tielo"}]} {
                    lappend wiring "$pin on [plain_name $net], the cluster's [dict get $ties $net]"
                }
            } elseif {[$iterm isOutputSignal] && $net ne "NULL"} {
                if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                    lappend open_faults "$pin drives [plain_name $net]"
                }
            }
        }
    }
}
judge "clusters complete by function" [expr {[llength $incomplete] == 0}] [faults_text $incomplete]
judge "gate inputs on their cluster's tie nets" [expr {[llength $wiring] == 0}] [faults_text $wiring]
judge "gate outputs open" [expr {[llength $open_faults] == 0}] [faults_text $open_faults]
judge "gates and ties dont_touch" [expr {[llength $untouched] == 0}] [faults_text $untouched]
set share [expr {$placed_total ? 100.0 * $spare_count / $placed_total : 0.0}]
judge "spare share of placed standard cells" [expr {$spare_count > 0}] \
    [format "%.2f%% (%d of %d, target about 1.5%%)" $share $spare_count $placed_total]

# REACH FROM EVERY CELL
# Spare gates are binned on a grid of the reach limit, and each cell looks outward ring by ring
# until no nearer spare can lie beyond.
set bin [expr {int($reach_limit * $dbu)}]
foreach function $gate_functions {
    set bins [dict create]
    foreach gate $spare_gates {
        lassign $gate gate_function x y
        if {$gate_function eq $function} {
            dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" [list $x $y]
        }
    }
    if {[dict size $bins] == 0} {
        judge "every cell within $reach_limit um of a spare $function" 0 "no spare $function"
        continue
    }
    set worst 0.0
    set worst_cell ""
    foreach inst $placed_cells {
        lassign [center $inst] x y
        set column [expr {$x / $bin}]
        set row [expr {$y / $bin}]
        set best 1e18
        for {set ring 0} {$ring < 1000} {incr ring} {
            if {($ring - 1) * $bin > $best} {
                break
            }
            for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
                for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                    if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $bins "$i $j"]} {
                        continue
                    }
                    foreach point [dict get $bins "$i $j"] {
                        lassign $point spare_x spare_y
                        set best [expr {min($best, hypot($spare_x - $x, $spare_y - $y))}]
                    }
                }
            }
        }
        if {$best > $worst} {
            set worst $best
            set worst_cell [plain_name $inst]
        }
    }
    set worst_um [expr {$worst / $dbu}]
    judge "every cell within $reach_limit um of a spare $function" [expr {$worst_um <= $reach_limit}] \
        [format "largest %.1f um, at %s" $worst_um $worst_cell]
}

# SPARE FLIP-FLOPS
set sinks [dict create]
foreach clock [dict keys $min_flops] {
    set port_net [clock_port_net $clock]
    if {$port_net eq "NULL"} {
        continue
    }
    foreach sink [tree_sinks $port_net] {
        dict set sinks [[$sink getInst] getName] $clock
    }
}

set counts {}
set count_ok 1
dict for {clock minimum} $min_flops {
    set count [expr {[dict exists $flops $clock] ? [llength [dict get $flops $clock]] : 0}]
    lappend counts "$clock $count"
    if {$count < $minimum} {
        set count_ok 0
    }
}
judge "spare flip-flops per clock, at least [join [dict values $min_flops] /]" $count_ok [join $counts {, }]

set cell_faults {}
set scan_faults {}
set clock_faults {}
dict for {clock members} $flops {
    foreach inst $members {
        set name [plain_name $inst]
        if {![string match SDFHx1_* [[$inst getMaster] getName]]} {
            lappend cell_faults "$name is [[$inst getMaster] getName]"
            continue
        }
        set d_net [[$inst findITerm D] getNet]
        set d_source [expr {$d_net eq "NULL" ? {none} : [source_of $d_net]}]
        lassign $d_source kind source
        if {$kind ne "pin" || ![string match TIELO* [[[$source getInst] getMaster] getName]]} {
            lappend cell_faults "$name D not on a TIELO"
        }
        if {[$inst isDoNotTouch]} {
            lappend cell_faults "$name is dont_touch"
        }

        set se_net [[$inst findITerm SE] getNet]
        set se_source [expr {$se_net eq "NULL" ? {none} : [source_of $se_net]}]
        if {[lrange $se_source 0 1] ne {port scan_en} || [lindex $se_source 2] % 2} {
            lappend scan_faults "$name SE not on scan_en"
        }
        set si_net [[$inst findITerm SI] getNet]
        set si_source [expr {$si_net eq "NULL" ? {none} : [source_of $si_net]}]
        lassign $si_source kind source
        if {$kind eq "port"} {
            set linked [string match scan_in* $source]
        } elseif {$kind eq "pin"} {
            set linked [expr {[[$source getMTerm] getName] in {QN Q} && [[[$source getInst] getMaster] isSequential]}]
        } else {
            set linked 0
        }
        if {!$linked} {
            lappend scan_faults "$name SI not driven by a flop or a scan input"
        }
        set qn_net [[$inst findITerm QN] getNet]
        if {$qn_net eq "NULL" || ([llength [$qn_net getITerms]] < 2 && [llength [$qn_net getBTerms]] == 0)} {
            lappend scan_faults "$name QN drives nothing"
        }

        set sink_clock [expr {[dict exists $sinks [$inst getName]] ? [dict get $sinks [$inst getName]] : "no clock"}]
        if {$sink_clock ne $clock} {
            lappend clock_faults "$name clocked by $sink_clock"
        }
    }
}
judge "spare flip-flops SDFHx1, D on a TIELO, not dont_touch" [expr {[llength $cell_faults] == 0}] [faults_text $cell_faults]
judge "spare flip-flops in a scan chain" [expr {[llength $scan_faults] == 0}] [faults_text $scan_faults]
judge "spare flip-flops on their clock's tree" [expr {[llength $clock_faults] == 0}] [faults_text $clock_faults]

# ANCHOR GROUPS
# The registers and decode that release 1.5's change taps. Registers that drive a port carry the
# port's name, so the DAC output and read data registers are matched without their unit.
proc registers_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential] && [regexp $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    return $found
}

proc net_drivers {pattern} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[regexp $pattern [plain_name $net]]} {
            set driver [driver_of $net]
            if {$driver ne ""} {
                lappend found [$driver getInst]
            }
        }
    }
    return $found
}

set anchor_faults {}
set dac [registers_matching {dac_data|dac_valid}]
set control [registers_matching {^(u_cmd\..*|(ack|cmd_start|cmd_abort|set_read|set_write|load_req|store_req)(\$.*)?)$}]
set pending_driver [net_drivers {^u_cmd\.pending$}]
if {[llength $pending_driver] == 0} {
    lappend anchor_faults "no driven net u_cmd.pending"
}
lappend control {*}$pending_driver
set status [registers_matching {s_axi_rdata}]
set read_mux [net_drivers {^u_cfg\.local_rdata\[\d+\]$}]
if {[llength $read_mux] == 0} {
    lappend anchor_faults "no driven net u_cfg.local_rdata"
}
lappend status {*}$read_mux
if {[llength [net_drivers {^u_cfg\.is_status$}]] == 0} {
    lappend anchor_faults "no driven net u_cfg.is_status"
}

# Every base pin that release 1.5's patch netlist taps must exist by name.
set patch_path [file join [file dirname $needs_path] patch.v]
if {![file exists $patch_path]} {
    lappend anchor_faults "no file $patch_path"
} else {
    set stream [open $patch_path]
    set text [read $stream]
    close $stream
    foreach {match inst_name pin_name} [regexp -all -inline {\\(\S+)/(\w+)\s*[,)]} $text] {
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
        }
        if {$inst eq "NULL" || [$inst findITerm $pin_name] eq "NULL"} {
            lappend anchor_faults "no pin $inst_name/$pin_name that $patch_path taps"
        }
    }
}
set groups [list "DAC output registers" $dac "CONTROL write decode" $control "STATUS read path" $status]

set needs [dict create]
if {![file exists $needs_path]} {
    lappend anchor_faults "no file $needs_path"
} else {
    set file [open $needs_path]
    set lines {}
    foreach line [split [read $file] "\n"] {
        set line [string trim $line]
        if {$line ne "" && ![string match #* $line]} {
            lappend lines $line
        }
    }
    close $file
    set header [lmap field [read_csv_line [lindex $lines 0]] {string trim $field}]
    set function_column [lsearch -exact $header function]
    set count_column [lsearch -exact $header count]
    if {$function_column < 0 || $count_column < 0} {
        lappend anchor_faults "$needs_path has no function and count columns"
        set lines {}
    }
    foreach line [lrange $lines 1 end] {
        set fields [lmap field [read_csv_line $line] {string trim $field}]
        set function [string map {aoi22 ao22} [string tolower [lindex $fields $function_column]]]
        set count [lindex $fields $count_column]
        if {$function ni $gate_functions || ![string is integer -strict $count] || $count < 0} {
            lappend anchor_faults "$needs_path: no spare function for '$line'"
            continue
        }
        dict incr needs $function $count
    }
    if {[dict size $needs] == 0 && [llength $anchor_faults] == 0} {
        lappend anchor_faults "$needs_path lists no need"
    }
}
judge "anchor groups and release 1.5's needs found" [expr {[llength $anchor_faults] == 0}] [faults_text $anchor_faults]

# Spare gates within reach of each group, and of any group.
set reach [expr {$anchor_reach * $dbu}]
set near_any [dict create]
foreach {label members} $groups {
    set points [lmap inst $members {center $inst}]
    set near [dict create]
    foreach gate $spare_gates {
        lassign $gate function x y inst
        foreach point $points {
            lassign $point anchor_x anchor_y
            if {hypot($anchor_x - $x, $anchor_y - $y) <= $reach} {
                dict incr near $function
                dict set near_any [$inst getName] $function
                break
            }
        }
    }
    set short {}
    set figure {}
    foreach function $gate_functions {
        set have [expr {[dict exists $near $function] ? [dict get $near $function] : 0}]
        lappend figure "$have $function"
        if {[dict exists $needs $function] && [dict get $needs $function] > 0 && $have == 0} {
            lappend short $function
        }
    }
    judge "$label: [llength $members] cells, spares within $anchor_reach um" \
        [expr {[llength $members] > 0 && [llength $short] == 0}] \
        "[join $figure {, }][expr {[llength $short] ? ", none of $short" : ""}]"
}
set union [dict create]
dict for {name function} $near_any {
    dict incr union $function
}
dict for {function need} $needs {
    set have [expr {[dict exists $union $function] ? [dict get $union $function] : 0}]
    judge "spare $function within $anchor_reach um of the anchors" [expr {$have >= $anchor_margin * $need}] \
        "$have, need $anchor_margin x $need"
}

# VERDICT
if {$misses} {
    puts "spare check: $misses misses"
    exit 1
}
puts "spare check: pass"
