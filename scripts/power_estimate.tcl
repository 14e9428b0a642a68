# FLOW ESTIMATE OF STANDARD-CELL POWER AT SS
# Power of a trial database on the workload's activity, as sign-off computes it, for trials that
# are not routed. The activity is sign-off's own (power/../activity/activity.tcl of a sign-off run
# on a netlist with the same register and gate names); pins that it does not name, such as new
# buffers, take the activity that OpenSTA propagates to them. Parasitics are the placement
# estimate unless ESTIMATE_SPEF gives extracted ones. Writes a table in the format of sign-off's
# power/instances.tsv, for scripts/power_split.py, and prints the totals.
#   ESTIMATE_DB=X.odb ESTIMATE_ACTIVITY=activity.tcl ESTIMATE_OUT=instances.tsv [ESTIMATE_SPEF=X.spef]
#     openroad -exit scripts/power_estimate.tcl
foreach name {ESTIMATE_DB ESTIMATE_ACTIVITY ESTIMATE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "power estimate: $name is not given"
        exit 1
    }
}
foreach name {ESTIMATE_DB ESTIMATE_ACTIVITY} {
    if {![file exists $::env($name)]} {
        puts "power estimate: $name names no file ($::env($name))"
        exit 1
    }
}
set stage_input [file normalize $::env(ESTIMATE_DB)]
source flow/setup.tcl
set_case_analysis 0 [get_ports scan_en]

if {[info exists ::env(ESTIMATE_SPEF)] && $::env(ESTIMATE_SPEF) ne ""} {
    read_spef -corner ss $::env(ESTIMATE_SPEF)
    set parasitics "extracted ($::env(ESTIMATE_SPEF))"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
set_propagated_clock [all_clocks]

# The activity of the cells that synthesis made (named _N_), of the registers (named after their
# RTL nets, with a $) and of the RTL's own instances (the SRAMs and clock gates). A cell that the
# flow added may carry a name that another run gave to another cell, so its pins, like every pin
# that the file leaves out, take the activity that OpenSTA propagates from the cell's inputs.
namespace eval ::so {}
set stream [open $::env(ESTIMATE_ACTIVITY)]
set read 0
while {[gets $stream line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
        incr read
    }
}
close $stream
if {$read == 0} {
    puts "power estimate: no activity in $::env(ESTIMATE_ACTIVITY)"
    exit 1
}
set applied 0
foreach inst [sta::network_leaf_instances] {
    set inst_name [get_full_name $inst]
    set cell [get_property $inst ref_name]
    if {!([string match {_*} $inst_name] || [string match {*$*} $inst_name] || [string match {fakeram*} $cell]
          || [string match {ICG*} $cell])} {
        continue
    }
    foreach pin [get_pins -quiet -of_objects $inst] {
        set name [string map {\\ {} / .} [get_full_name $pin]]
        if {[info exists ::so::activity($name)]} {
            sta::set_power_pin_activity $pin {*}$::so::activity($name)
            incr applied
        }
    }
}
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_input_port_activity $port {*}$::so::activity($name)
        incr applied
    }
}
puts "power estimate: activity of $applied pins and ports set from $read entries"

set scene [sta::find_scene ss]
set table [open $::env(ESTIMATE_OUT) w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set cells 0.0
set macros 0.0
foreach inst [sta::network_leaf_instances] {
    set cell [get_property $inst ref_name]
    set power [sta::instance_power $inst $scene]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] $cell {*}$power] \t]
    if {[string match fakeram* $cell]} {
        set macros [expr {$macros + [lindex $power 3]}]
    } else {
        set cells [expr {$cells + [lindex $power 3]}]
    }
}
close $table
puts [format "power estimate: standard cells %.3f mW, SRAM Liberty part %.3f mW at SS, parasitics %s" \
    [expr {$cells * 1e3}] [expr {$macros * 1e3}] $parasitics]
