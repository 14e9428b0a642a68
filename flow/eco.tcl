set stage_input final/amxeq_slice.odb
set ::clock_tree_built 1
source flow/setup.tcl
source flow/clock_query.tcl
set block [ord::get_db_block]
set out_dir $build_dir/eco
file mkdir $out_dir

# PARASITICS OF THE ROUTED DESIGN
foreach corner {ss ff} {
    read_spef -corner $corner $build_dir/final/${design}_$corner.spef
}
set_propagated_clock [all_clocks]

# The port budgets' reference register is taken from the arrivals when the SDC is read, so it is
# read again with the routed parasitics in.
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

remove_fillers
global_route -start_incremental

# Cells as routed, to find the nets whose pins move
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REGISTERS ON TRUNK NETS
# The tree stage gives each of them a leaf buffer, so none may be left here.
set trunk [trunk_registers]
if {[llength $trunk] > 0} {
    error "registers on trunk clock nets after the tree stage: [lmap iterm $trunk {iterm_name $iterm}]"
}

# SETUP AND HOLD
# The last setup misses are fixed by sizing and threshold swaps only, SLVT allowed as in repair,
# in the functional mode (scan_en 0). Rebuffering on the routed design stopped on a net whose
# global route had lost a pin (RSZ-0074). Hold buffers go in with scan_en free.
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 15 -skip_pin_swap -skip_buffering -skip_gate_cloning -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 12
detailed_placement

# WIRES OF CHANGED NETS
# Every net on a new, moved or resized cell loses its detailed wires and is routed again.
set changed_nets {}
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

# ROUTE AND FILL
detailed_route -output_drc $out_dir/drc.rpt -verbose 1
if {![design_is_routed]} {
    error "detailed route left unrouted nets"
}
set fill_masters {}
foreach vt {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $out_dir/eco.odb
