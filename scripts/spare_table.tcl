source flow/clock_query.tcl

set final_db $::env(FINAL_DB)
set table_path $::env(SPARE_TABLE)
read_db $final_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CLOCK OF EACH FLIP-FLOP
# A spare flip-flop's clock is the port whose tree reaches its clock pin.
set clock_of [dict create]
foreach clock {core_clk cfg_clk mon_clk} {
    set port_net [clock_port_net $clock]
    if {$port_net eq "NULL"} {
        error "spare table: no net on port $clock"
    }
    foreach sink [tree_sinks $port_net] {
        dict set clock_of [[$sink getInst] getName] $clock
    }
}

# ROWS
set rows {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^spare_(c\d+|ff)_} $name -> cluster]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {[$inst findITerm CLK] ne "NULL"} {
        set clock [expr {[dict exists $clock_of $name] ? [dict get $clock_of $name] : "none"}]
    } else {
        set clock -
    }
    lassign [$inst getLocation] x y
    lappend rows [list $name $master [format %.3f [expr {double($x) / $dbu}]] \
        [format %.3f [expr {double($y) / $dbu}]] $clock $cluster]
}
if {[llength $rows] == 0} {
    error "spare table: no spare cells in $final_db"
}

set table [open $table_path w]
puts $table "# scripts/spare_table.tcl of [file normalize $final_db]"
puts $table "instance,cell,x_um,y_um,clock,cluster"
foreach row [lsort -dictionary -index 0 $rows] {
    puts $table [join $row ,]
}
close $table
puts "spare table: [llength $rows] spare cells in $table_path"
