# A bad input for scripts/check_spares.tcl: the database at BREAK_DB with the TIELO of cluster 0
# disconnected, written to BREAK_OUT.
read_db $::env(BREAK_DB)
set block [ord::get_db_block]
set tie [$block findInst spare_c0_tielo]
if {$tie eq "NULL"} {
    error "spare_break: no spare_c0_tielo in $::env(BREAK_DB)"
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
