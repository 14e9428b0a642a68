# A bad input for scripts/check_spares.tcl: the database at BREAK_DB with the TIELO of cluster 0
# disconnected (or, with BREAK_KIND=swap, the input of spare_c0_inv_0 moved from the cluster's
# TIEHI to its TIELO), written to BREAK_OUT.
read_db $::env(BREAK_DB)
set block [ord::get_db_block]
set tie [$block findInst spare_c0_tielo]
if {$tie eq "NULL"} {
    error "spare_break: no spare_c0_tielo in $::env(BREAK_DB)"
}

if {[info exists ::env(BREAK_KIND)] && $::env(BREAK_KIND) eq "swap"} {
    set inverter [$block findInst spare_c0_inv_0]
    set input [$inverter findITerm A]
    set lo [[$tie findITerm L] getNet]
    set hi [$input getNet]
    foreach object [list $inverter $lo $hi] {
        $object setDoNotTouch 0
    }
    $input disconnect
    $input connect $lo
    foreach object [list $inverter $lo $hi] {
        $object setDoNotTouch 1
    }
    write_db $::env(BREAK_OUT)
    puts "spare_break: spare_c0_inv_0/A moved from [$hi getName] to [$lo getName], written to $::env(BREAK_OUT)"
    exit 0
}

# A dont_touch cell or net refuses the disconnect, so both are released for it and held again.
set net [[$tie findITerm L] getNet]
$tie setDoNotTouch 0
$net setDoNotTouch 0
[$tie findITerm L] disconnect
$tie setDoNotTouch 1
$net setDoNotTouch 1
write_db $::env(BREAK_OUT)
puts "spare_break: spare_c0_tielo/L taken off [$net getName], written to $::env(BREAK_OUT)"
