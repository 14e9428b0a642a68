# Chain input registered at its pins, as a functional ECO on the release 1.0 database.
set stage_input eco_final/amxeq_slice.odb
set ::clock_tree_built 1
source flow/setup.tcl
set start_dir [file dirname [file join $build_dir $stage_input]]
source flow/clock_query.tcl
set block [ord::get_db_block]
set out_dir $build_dir/chain_eco
file mkdir $out_dir

# PARASITICS OF THE RELEASED DESIGN
foreach corner {ss ff} {
    read_spef -corner $corner $start_dir/${design}_$corner.spef
}
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

proc chain_report {file_name} {
    global out_dir
    set_case_analysis 0 [get_ports scan_en]
    report_checks -corner ss -path_delay max -from [get_ports {chain_in_valid chain_in_data*}] \
        -group_path_count 3 -fields {fanout cap slew input_pins} -digits 1 > $out_dir/$file_name
    unset_case_analysis [get_ports scan_en]
}
chain_report chain_before.rpt

# SLEW ON THE RELEASED WIRES
# Pins over the slew limit at either corner, read on the routed wires before any edit. The patch
# gives their loads a buffer of their own (SLEW SPLITS), since the released drivers keep their size.
report_check_types -max_slew -violators > $out_dir/slew_before.rpt
set slew_file [open $out_dir/slew_before.rpt]
set slew_pins {}
foreach line [split [read $slew_file] "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
        if {$pin_name ni $slew_pins} {
            lappend slew_pins $pin_name
        }
    } elseif {[string match *VIOLATED* $line]} {
        error "unread line in the slew report: $line"
    }
}
close $slew_file
puts "pins over the slew limit before the patch: [llength $slew_pins]"

# QUERIES
proc insts_matching {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc is_register {inst} {
    return [[$inst getMaster] isSequential]
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

# Register data pins that a net reaches through logic, as INSTANCE/PIN names.
proc reached_pins {net} {
    set queue [list $net]
    set seen {}
    set found {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach iterm [input_loads $net] {
            set inst [$iterm getInst]
            if {[is_register $inst] || [[$inst getMaster] isBlock]} {
                dict set found "[$inst getName]/[[$iterm getMTerm] getName]" 1
            } else {
                lappend queue [output_net $inst]
            }
        }
    }
    return [dict keys $found]
}

proc reaches_addend {net} {
    foreach pin [reached_pins $net] {
        if {[string match {u_chain.addend*/D} $pin]} {
            return 1
        }
    }
    return 0
}

# Loads of a net through buffers, past the buffers themselves.
proc loads_past_buffers {net} {
    set found {}
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            lappend found {*}[loads_past_buffers [output_net $inst]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# REGISTERS
set addend_registers [lsort -dictionary [lmap inst [insts_matching u_chain.addend*] {
    expr {[is_register $inst] ? $inst : [continue]}
}]]
set valid_registers [lmap inst [insts_matching u_chain.in_valid*] {
    expr {[is_register $inst] ? $inst : [continue]}
}]
if {[llength $addend_registers] != 27 || [llength $valid_registers] != 1} {
    error "expected 27 addend registers and one in_valid register, found [llength $addend_registers] and [llength $valid_registers]"
}
set valid_register [lindex $valid_registers 0]
puts "addend registers: [llength $addend_registers], valid register [$valid_register getName]"

# Every register keeps the value of its RTL register, so QN is the inverse.

proc buffered_nets {net} {
    set found [list $net]
    foreach iterm [input_loads $net] {
        if {[is_buffer [$iterm getInst]]} {
            lappend found {*}[buffered_nets [output_net [$iterm getInst]]]
        }
    }
    return $found
}

# SELECT CONE
# The patch chooses the addend from registered state alone, which is the select logic with
# chain_in_valid held at 1. Synthesis maps that logic differently from one netlist to the next, so
# the gates between chain_in_valid and the addend registers are traced. A gate whose output also
# reaches other registers (the early-word flag) gets a copy with the valid input tied high, and a
# gate that reaches only the addend registers is rewired in place.
set valid_port_nets [lmap net [buffered_nets [$block findNet chain_in_valid]] {$net getName}]
set cone {}
set queue [lmap name $valid_port_nets {$block findNet $name}]
while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [input_loads $net] {
        set inst [$iterm getInst]
        if {[is_register $inst] || [[$inst getMaster] isBlock] || [dict exists $cone [$inst getName]]} {
            continue
        }
        set out [output_net $inst]
        if {$out eq "NULL" || [lsearch -exact $valid_port_nets [$out getName]] >= 0} {
            continue
        }
        dict set cone [$inst getName] $inst
        lappend queue $out
    }
}
set shared_gates {}
set addend_gates {}
dict for {name inst} $cone {
    set pins [reached_pins [output_net $inst]]
    if {[lsearch -glob $pins {u_chain.addend*/D}] < 0} {
        continue
    }
    if {[llength [lsearch -all -inline -not -glob $pins {u_chain.addend*/D}]] > 0} {
        lappend shared_gates $inst
    } else {
        lappend addend_gates $inst
    }
}
if {[llength $shared_gates] + [llength $addend_gates] == 0} {
    error "no gate between chain_in_valid and the addend registers"
}
puts "select cone: copied [lmap inst $shared_gates {string cat [$inst getName] " " [[$inst getMaster] getName]}],\
 rewired [lmap inst $addend_gates {string cat [$inst getName] " " [[$inst getMaster] getName]}]"

proc cell_states {} {
    set states {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# EDITS
# The incremental global route starts ahead of the edits, so that it sees every new and changed net.
set before [cell_states]
remove_fillers
global_route -start_incremental

# Every net that gains or loses a pin is routed again, as is every net on a new cell.
set new_cells {}
set edited_nets {}
proc move_load {iterm net} {
    global edited_nets
    dict set edited_nets [[$iterm getNet] getName] [$iterm getNet]
    dict set edited_nets [$net getName] $net
    $iterm disconnect
    $iterm connect $net
}
proc new_cell {master name} {
    global new_cells
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    lappend new_cells $inst
    return $inst
}

proc centre_of {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] inst_x inst_y
        incr x $inst_x
        incr y $inst_y
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc place_at {inst iterms} {
    lassign [centre_of $iterms] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Addend select without chain_in_valid
set tie_cell [new_cell TIEHIx1_ASAP7_75t_R eco_chain_tie]
set tie_net [odb::dbNet_create $block eco_chain_tie_net]
[$tie_cell findITerm H] connect $tie_net
set copy_nets {}
set index 0
foreach inst $shared_gates {
    set copy [new_cell [[$inst getMaster] getName] eco_chain_select_$index]
    set copy_net [odb::dbNet_create $block eco_chain_select_${index}_net]
    set output_pin [[[[output_net $inst] getFirstOutput] getMTerm] getName]
    [$copy findITerm $output_pin] connect $copy_net
    dict set copy_nets [[output_net $inst] getName] $copy_net
    dict set copy_of [$inst getName] $copy
    $copy setLocation {*}[$inst getLocation]
    $copy setPlacementStatus PLACED
    incr index
}
proc select_input {net} {
    global valid_port_nets tie_net copy_nets
    if {[lsearch -exact $valid_port_nets [$net getName]] >= 0} {
        return $tie_net
    }
    if {[dict exists $copy_nets [$net getName]]} {
        return [dict get $copy_nets [$net getName]]
    }
    return $net
}
foreach inst $shared_gates {
    set copy [dict get $copy_of [$inst getName]]
    set free_inputs 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
            continue
        }
        set net [select_input [$iterm getNet]]
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        if {$net ne $tie_net} {
            incr free_inputs
        }
    }
    if {$free_inputs == 0} {
        error "the copy of [$inst getName] has every input tied high"
    }
}
foreach inst $addend_gates {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [select_input [$iterm getNet]] ne [$iterm getNet]} {
            move_load $iterm [select_input [$iterm getNet]]
        }
    }
}
foreach register $addend_registers {
    set data_pin [$register findITerm D]
    if {[select_input [$data_pin getNet]] ne [$data_pin getNet]} {
        move_load $data_pin [select_input [$data_pin getNet]]
    }
}
if {[llength $shared_gates] > 0} {
    place_at $tie_cell [lmap inst $shared_gates {lindex [$inst getITerms] 0}]
} else {
    place_at $tie_cell [lmap inst $addend_gates {lindex [$inst getITerms] 0}]
}

# SLEW SPLITS
# The loads over the limit move to a BUFx12f at their middle, driven from their net.
proc find_iterm {pin_name} {
    set block [ord::get_db_block]
    set inst_name [file dirname $pin_name]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "no instance for the pin $pin_name"
    }
    return [$inst findITerm [file tail $pin_name]]
}
set slew_loads {}
foreach pin_name $slew_pins {
    set iterm [find_iterm $pin_name]
    if {[$iterm isInputSignal]} {
        dict lappend slew_loads [[$iterm getNet] getName] $iterm
    }
}
set index 0
dict for {net_name loads} $slew_loads {
    set buffer [new_cell BUFx12f_ASAP7_75t_R eco_chain_slew_$index]
    set buffer_net [odb::dbNet_create $block eco_chain_slew_${index}_net]
    [$buffer findITerm A] connect [$block findNet $net_name]
    dict set edited_nets $net_name [$block findNet $net_name]
    [$buffer findITerm Y] connect $buffer_net
    foreach iterm $loads {
        move_load $iterm $buffer_net
    }
    place_at $buffer $loads
    puts "slew split of $net_name: [llength $loads] loads to [$buffer getName]"
    incr index
}

# OUTPUT SELECT
# The registered valid chooses between the sum and the word as it came in, at the output
# registers' D. This equals gating the addend at the adder, but keeps the valid off the carry path,
# which had 68 ps of setup at SS in release 1.0 and would lose about 140 ps behind the valid's
# buffering. Each output register's D becomes v ? d : (~rst & in_data), an AO32 on the flops' QN
# outputs and their inverses. The inverters and buffers stand beside their sources, so that the
# adder's start points gain no long wire.
proc registers_by_bit {pattern count} {
    set found {}
    foreach inst [insts_matching $pattern] {
        if {[is_register $inst] && [regexp {\[(\d+)\\?\]} [$inst getName] -> bit]} {
            dict set found $bit $inst
        }
    }
    if {[dict size $found] != $count} {
        error "expected $count registers matching $pattern, found [dict size $found]"
    }
    return $found
}

# in_valid's D is chain_in_valid AND ~rst, so its other input gives ~rst
set valid_gate [[[[$valid_register findITerm D] getNet] getFirstOutput] getInst]
if {![string match AND2x* [[$valid_gate getMaster] getName]]} {
    error "in_valid's D comes from [[$valid_gate getMaster] getName], not an AND2"
}
set run_net ""
foreach pin {A B} {
    set net [[$valid_gate findITerm $pin] getNet]
    if {[lsearch -exact $valid_port_nets [$net getName]] < 0} {
        lappend run_net $net
    }
}
if {[llength $run_net] != 1} {
    error "in_valid's AND2 [$valid_gate getName] has no single input apart from chain_in_valid"
}
puts "not-in-reset net [$run_net getName], from [$valid_gate getName]"

set word_registers [registers_by_bit u_chain.in_data* 32]
set out_registers [registers_by_bit chain_out_data* 32]
foreach bit [dict keys $word_registers] {
    set port_nets [lmap net [buffered_nets [$block findNet chain_in_data\[$bit\]]] {$net getName}]
    if {[lsearch -exact $port_nets [[[[dict get $word_registers $bit] findITerm D] getNet] getName]] < 0} {
        error "in_data register of bit $bit is not fed by its port through buffers alone"
    }
}

set valid_n_net [[$valid_register findITerm QN] getNet]
set valid_cell [new_cell INVx3_ASAP7_75t_L eco_chain_valid]
set valid_net [odb::dbNet_create $block eco_chain_valid_net]
[$valid_cell findITerm A] connect $valid_n_net
[$valid_cell findITerm Y] connect $valid_net
set idle_cell [new_cell BUFx4f_ASAP7_75t_L eco_chain_idle]
set idle_net [odb::dbNet_create $block eco_chain_idle_net]
[$idle_cell findITerm A] connect $valid_n_net
[$idle_cell findITerm Y] connect $idle_net
set run_cell [new_cell BUFx4f_ASAP7_75t_L eco_chain_run]
set run_buffer_net [odb::dbNet_create $block eco_chain_run_net]
[$run_cell findITerm A] connect $run_net
[$run_cell findITerm Y] connect $run_buffer_net
dict set edited_nets [$valid_n_net getName] $valid_n_net
dict set edited_nets [$run_net getName] $run_net

dict for {bit register} $out_registers {
    set data_pin [$register findITerm D]
    set sum_net [$data_pin getNet]
    set word_n_net [[[dict get $word_registers $bit] findITerm QN] getNet]
    set word_cell [new_cell INVx1_ASAP7_75t_L eco_chain_word_$bit]
    set word_net [odb::dbNet_create $block eco_chain_word_${bit}_net]
    [$word_cell findITerm A] connect $word_n_net
    [$word_cell findITerm Y] connect $word_net
    dict set edited_nets [$word_n_net getName] $word_n_net
    set select_cell [new_cell AO32x1_ASAP7_75t_L eco_chain_out_$bit]
    set select_net [odb::dbNet_create $block eco_chain_out_d_$bit]
    foreach {pin net} [list A1 $idle_net A2 $run_buffer_net A3 $word_net B1 $valid_net B2 $sum_net] {
        [$select_cell findITerm $pin] connect $net
    }
    [$select_cell findITerm Y] connect $select_net
    move_load $data_pin $select_net
    place_at $select_cell [list $data_pin]
    place_at $word_cell [list [[dict get $word_registers $bit] findITerm QN]]
}
place_at $valid_cell [list [$valid_register findITerm QN]]
place_at $idle_cell [list [$valid_register findITerm QN]]
place_at $run_cell [list [$valid_gate findITerm Y]]
puts "cells added by the patch: [llength $new_cells]"

# PLACEMENT
# Only the new cells move. Every other cell is locked while the patch is legalized.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement

# NEW NETS
# The valid, the reset and the words cross the block to the output registers, so their nets get
# buffers where slew or capacitance needs them. Released cells and nets are marked dont-touch, so
# that only the patch is buffered or sized.
set touch_marked {}
foreach inst $locked {
    if {![$inst isDoNotTouch]} {
        $inst setDoNotTouch 1
        lappend touch_marked $inst
    }
}
foreach net [$block getNets] {
    if {![string match eco_chain_* [$net getName]] && ![$net isDoNotTouch]} {
        $net setDoNotTouch 1
        lappend touch_marked $net
    }
}
estimate_parasitics -placement
repair_design
detailed_placement
foreach object $touch_marked {
    $object setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
set added 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        incr added
    }
}
puts "cells added with buffering: $added"

# ROUTING
# Every net on a new, moved or resized cell loses its detailed wires and is routed again.
proc route_changed {before} {
    global out_dir edited_nets
    set block [ord::get_db_block]
    set changed_nets $edited_nets
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed_nets [$net getName] $net
            }
        }
    }
    foreach net [dict values $changed_nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    puts "nets routed again: [dict size $changed_nets]"
    global_route -end_incremental
    detailed_route -output_drc $out_dir/drc.rpt -verbose 1
    if {![design_is_routed -verbose]} {
        write_db $out_dir/unrouted.odb
        error "detailed route left unrouted nets"
    }
}

proc extract {} {
    global out_dir platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out_dir/chain_eco.spef
    foreach corner {ss ff} {
        read_spef -corner $corner $out_dir/chain_eco.spef
    }
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
}

route_changed $before

# FILL
# The database is written ahead of extraction, which drops the router's patches.
set fill_masters {}
foreach vt {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $out_dir/chain_eco.odb

# TIMING AFTER THE PATCH
# Released cells keep their size and place, so a miss here stops the stage rather than being
# repaired on the patch. The patch's own paths (through its cells, into the addend registers and
# from the chain inputs) must keep +10 ps at SS. Elsewhere the patch changes nothing, so the rest
# of the block is held to the limit and reported.
extract
chain_report chain_after.rpt
set_case_analysis 0 [get_ports scan_en]
set setup_slack [sta::time_sta_ui [sta::worst_slack_cmd max]]
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out_dir/worst_setup.rpt
set patch_slack ""
foreach selection [list [list -through [get_cells eco_chain_*]] [list -to [get_pins u_chain.addend*/D]] \
        [list -from [get_ports {chain_in_valid chain_in_data*}]]] {
    foreach path_end [find_timing_paths {*}$selection -path_delay max -group_path_count 1 -corner ss] {
        set slack [get_property $path_end slack]
        if {$patch_slack eq "" || $slack < $patch_slack} {
            set patch_slack $slack
        }
    }
}
if {$patch_slack eq ""} {
    error "no timed path through the patch"
}
unset_case_analysis [get_ports scan_en]
set hold_slack [sta::time_sta_ui [sta::worst_slack_cmd min]]
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 > $out_dir/worst_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $out_dir/electrical.rpt
puts [format "after the patch: setup %.1f ps (patch paths %.1f ps), hold %.1f ps" $setup_slack $patch_slack $hold_slack]
if {$patch_slack < 10 || $setup_slack < 0 || $hold_slack < 5} {
    file delete $out_dir/chain_eco.odb
    error [format "the patch leaves setup %.1f ps on its paths, %.1f ps in the block and hold %.1f ps,\
 short of +10, 0 and +5" $patch_slack $setup_slack $hold_slack]
}
