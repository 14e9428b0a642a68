set stage_input place/global_place.odb
if {[info exists ::env(PLACED_DB)]} {
    set stage_input [file normalize $::env(PLACED_DB)]
}
source flow/setup.tcl
set block [ord::get_db_block]
set failures {}

# SDC MATCHES
foreach line [split $sdc_messages "\n"] {
    if {[regexp {STA-[0-9]+\].*(not found|no valid objects)} $line]} {
        lappend failures "sdc: $line"
    }
}

# UNCONSTRAINED ENDPOINTS
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_messages [string trim [utl::teeStringEnd]]
if {$setup_messages ne ""} {
    lappend failures "check_setup: [lindex [split $setup_messages "\n"] 0]"
}

# MACROS
if {[catch {check_placement -verbose} message]} {
    lappend failures "check_placement: $message"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[$inst isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro [$inst getName] is not inside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            lappend failures "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}

# SUPPLIES
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

if {[llength $failures] > 0} {
    puts "FLOW CHECKS FAILED"
    foreach failure $failures {
        puts "  $failure"
    }
    exit 1
}
puts "FLOW CHECKS PASSED"
