set stage_input floorplan/floorplan.odb
source flow/setup.tcl
set block [ord::get_db_block]
set out_dir $build_dir/floorplan

set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_enable [[$block findBTerm scan_en] getNet]

# SWAP
# SDFHx1 keeps the QN output of DFFHQN, so the swap changes no logic. SI is tied to scan_en,
# which is 0 in function, until the chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
    if {![string match DFFHQNx* [[$inst getMaster] getName]]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $scan_enable
    incr swapped
}

# LEFTOVER REGISTERS
set leftover {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
        lappend leftover "[$inst getName] ($master_name)"
    }
}
if {[llength $leftover] > 0} {
    error "registers without a scan twin: [join [lrange $leftover 0 9] {, }]"
}

set report [open $out_dir/scan_swap.rpt w]
puts $report "flops swapped to SDFHx1_ASAP7_75t_R: $swapped"
close $report
puts "flops swapped to SDFHx1_ASAP7_75t_R: $swapped"

write_db $out_dir/scan_swap.odb
