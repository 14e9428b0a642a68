# RELEASE 1.3, POWER RECOVERY: FLOW SETTINGS
# Release 1.3 runs release 1.1's flow scripts unchanged, so that releases 1.1 and 1.2 keep their
# stage keys. The settings that differ are set here, around the commands that the release scripts
# call, in every openroad session of the variant (flow/grade_lp/session.tcl). Each one names the
# class of the power split that it acts on; the power plan in the specification, section "Power
# recovery (release 1.3)", gives the figures and the trials that chose it.
namespace eval lp {
    variable script [expr {[info exists ::env(GRADE_SCRIPT)] ? [file tail $::env(GRADE_SCRIPT)] : ""}]
}

# BUFFERS OF THE TIMING-DRIVEN GLOBAL PLACEMENT
# Release 1.1's global placement kept the buffers of its timing-driven repair: 7,010 cells, 3.0 mW
# at SS on the workload, more than any class but the FIR's arithmetic. Its timing view at that
# point has the scan enable held and ideal clocks, and it buffered for a worst slack of -1.9 ns
# that the later steps do not see. Here the repair only weights the nets (virtual), and the
# placement's own electrical and setup repair buffer what still needs it.
rename global_placement ::lp::stock_global_placement
proc global_placement {args} {
    if {"-timing_driven" in $args && "-keep_resize_below_overflow" ni $args} {
        lappend args -keep_resize_below_overflow 0
    }
    puts "lp settings: global_placement $args"
    ::lp::stock_global_placement {*}$args
}

# SETUP REPAIR AT PLACEMENT IN THE FUNCTIONAL MODE
# Release 1.1's placement repairs setup with scan_en free. Without the placement's buffers, that
# repair spent itself on the scan-enable paths into the capture window (u_capture.window/SE) and
# made those registers SLVT and up to four times their size, which the functional mode never
# needs. The tree stage and the routing stage already repair setup with scan_en at 0, as sign-off
# times it; the placement does too here. Hold, repaired later with scan_en free, still sees the
# shift paths.
rename repair_timing ::lp::stock_repair_timing
proc repair_timing {args} {
    if {$::lp::script eq "place.tcl" && "-setup" in $args} {
        puts "lp settings: repair_timing $args, with scan_en at 0"
        set_case_analysis 0 [get_ports scan_en]
        set status [catch {::lp::stock_repair_timing {*}$args} result options]
        unset_case_analysis [get_ports scan_en]
        return -options $options $result
    }
    ::lp::stock_repair_timing {*}$args
}

# CLOCK-TREE LEAVES
# Release 1.1's tree puts 130 SLVT BUFx16f on its leaves, 1.5 mW of internal power at SS. LVT leaf
# buffers save most of that (trials c1 and t3a on release 1.1's placement). The leaf clusters stay
# at release 1.1's 30 sinks within 20 um: with 40 within 25 um, the first full build saved another
# 0.27 mW but its routed leaf nets spread the gated branches by 92 ps (skew 91.8 ps, insertion
# 356.7 ps, clock-pin slew 69 ps at TT). The root and trunk stay SLVT, since an LVT tree throughout
# would end near the 350 ps insertion limit.
rename clock_tree_synthesis ::lp::stock_clock_tree_synthesis
proc clock_tree_synthesis {args} {
    lappend args -sink_clustering_buffer BUFx12f_ASAP7_75t_L
    puts "lp settings: clock_tree_synthesis $args"
    ::lp::stock_clock_tree_synthesis {*}$args
}
