# ENABLE OF THE ACTIVE COEFFICIENTS' CLOCK GATE
# The gate's clock pin sits about 160 ps ahead of the mean register arrival, since it drives the 240
# active flops through a subtree of its own, and the port budget of win_valid counts from the mean.
# Its enable, rst | reload | (load_hit & win_valid), came through the shared load_apply logic near
# load_hit, 80 um from the pin. The gate gets a copy of that enable built beside it, where
# win_valid passes only its input buffer and one AO21. The copy builds its reset term from the reset
# synchronizer's function, rst = test_mode ? ~core_rst_n : ~stage2, out of the ports and the second
# stage's register, and takes load_hit and reload from their registers' QN (each register's D is its
# true next value, so QN is the complement). Sign-off's equivalence check of the routed netlist
# against the RTL covers the copy.
set block [ord::get_db_block]

proc port_net {port} {
    # the net after the port's first buffer
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
        error "port $port: expected one input buffer"
    }
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

proc register_qn {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "register $name not found"
    }
    return [[$inst findITerm QN] getNet]
}

proc add_gate {master_name name pins x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        if {$net eq "new"} {
            set net [odb::dbNet_create $block ${name}_$pin]
        }
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

proc output_of {inst} {
    return [[$inst findITerm Y] getNet]
}

# Each early gate sits at the driver of its first input, so that no register or port buffer drives a
# long wire. Only the gate's own outputs cross to the clock gate.
proc driver_location {net} {
    return [[[$net getFirstOutput] getInst] getLocation]
}

set gate [$block findInst u_coef.u_active_gate.u_icg]
set win_valid [port_net win_valid]
set test_mode [port_net test_mode]
set reset_n [port_net core_rst_n]
set stage2_n [register_qn {u_core_reset.stage2$_DFF_P_}]
set load_hit_n [register_qn {u_coef.load_hit$_SDFF_PP0_}]
set reload_n [register_qn {u_coef.reload$_SDFF_PP0_}]

set before [cell_states]
remove_fillers
global_route -start_incremental

set test_mode_n [add_gate INVx2_ASAP7_75t_SL gate_enable_tm_n [list A $test_mode Y new] \
    {*}[driver_location $test_mode]]
set stage2 [add_gate INVx2_ASAP7_75t_SL gate_enable_stage2 [list A $stage2_n Y new] \
    {*}[driver_location $stage2_n]]
set running [add_gate AO22x2_ASAP7_75t_SL gate_enable_running \
    [list A1 $test_mode A2 $reset_n B1 [output_of $test_mode_n] B2 [output_of $stage2] Y new] \
    {*}[driver_location $stage2_n]]
set load_hit [add_gate INVx2_ASAP7_75t_SL gate_enable_load_hit [list A $load_hit_n Y new] \
    {*}[driver_location $load_hit_n]]
set held [add_gate NAND2x2_ASAP7_75t_SL gate_enable_held [list A $reload_n B [output_of $running] Y new] \
    {*}[driver_location $reload_n]]
set enable [add_gate AO21x2_ASAP7_75t_SL gate_enable \
    [list A1 $win_valid A2 [output_of $load_hit] B [output_of $held] Y new] {*}[$gate getLocation]]

# The old enable net keeps its other loads, and its wire to the gate goes with the pin.
set enable_pin [$gate findITerm ENA]
set old_enable [$enable_pin getNet]
$enable_pin disconnect
$enable_pin connect [output_of $enable]
odb::dbWire_destroy [$old_enable getWire]

detailed_placement
route_changed $before

# FILL AGAIN
filler_placement $fill_masters
global_connect
check_placement -verbose
write_db $out_dir/eco.odb
