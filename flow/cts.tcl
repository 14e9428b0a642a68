set stage_input place/place.odb
source flow/setup.tcl
source flow/clock_query.tcl
set block [ord::get_db_block]
set out_dir $build_dir/cts
file mkdir $out_dir

# SRAM CLOCK PINS OFF THE TREE
# The builder would put the 17 macros on a macro tree of their own with its own latency. They are
# hung on an early branch of the core_clk root after the tree, which the skew schedule sets.
set schedule [read_schedule flow/skew_schedule.csv]
set sram_query [dict get [schedule_row $schedule sram_early] sinks]
set sram_clock_nets {}
foreach iterm [query_sinks $sram_query] {
    dict set sram_clock_nets [iterm_name $iterm] [[$iterm getNet] getName]
    $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [dict size $sram_clock_nets]"

# TREE
# An RVT tree came out at a mean of 384 ps at SS, over the 350 ps limit before any late offset,
# and an LVT one at 289 ps, so the tree uses SLVT buffers: BUFx16f at the root and on the trunk,
# BUFx12 and BUFx16f below. Clusters of up to 30 sinks within 20 um and a buffer every 100 um on
# the trunk give a mean of about 270 ps. The wires are modelled on M5 and routed on M4 to M7.
set_wire_rc -clock -layer M5

# Clock pins must see at most 60 ps at TT. The tree is held to 65 ps at SS, where slews are
# longer, and repaired against it again after the skew schedule adds its buffers.
set_max_transition 65 -clock_path [all_clocks]
set_routing_layers -signal M2-M7 -clock M4-M7
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_SL \
    -buf_list {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_size 30 \
    -sink_clustering_max_diameter 20 \
    -distance_between_buffers 100 \
    -apply_ndr none \
    -repair_clock_nets

detailed_placement
estimate_parasitics -placement
set_propagated_clock [all_clocks]

# SKEW SCHEDULE
source flow/skew_apply.tcl

# CORE AND CFG PAIR
# cfg_clk has a small tree and would run early, so its root gets delay buffers up to the mean
# latency of core_clk.
proc unscheduled_sinks {clock scheduled} {
    set pins {}
    foreach iterm [tree_sinks [clock_port_net $clock]] {
        set name [iterm_name $iterm]
        if {$name ni $scheduled} {
            lappend pins $name
        }
    }
    return $pins
}

set core_mean [group_latency [unscheduled_sinks core_clk $scheduled_pins] ss]
set cfg_loads {}
foreach iterm [[clock_port_net cfg_clk] getITerms] {
    if {[$iterm isInputSignal]} {
        lappend cfg_loads $iterm
    }
}
tune_delays [list [dict create pins [unscheduled_sinks cfg_clk $scheduled_pins] target $core_mean \
    loads $cfg_loads prefix cfg_pair]]

# EARLY STRAGGLERS
# The builder hangs a few sinks straight on trunk nets, one or two stages ahead of the rest. Each
# sink more than 35 ps ahead of the pair's mean gets its own delay buffer up to 20 ps ahead.
set stragglers {}
foreach clock {core_clk cfg_clk} {
    foreach pin [unscheduled_sinks $clock $scheduled_pins] {
        if {[clock_arrival $pin ss] < $core_mean - 35} {
            lassign [split $pin /] inst_name pin_name
            set iterm [[$block findInst $inst_name] findITerm $pin_name]
            lappend stragglers [dict create pins [list $pin] target [expr {$core_mean - 20}] loads [list $iterm] \
                prefix straggler[llength $stragglers]]
        }
    }
}
puts "early stragglers: [llength $stragglers]"
if {[llength $stragglers] > 0} {
    tune_delays $stragglers
}
repair_clock_nets
detailed_placement

# TIMING REPAIR
# The SDC is read again with the tree built, so that port budgets count from the mean arrival.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

unset_dont_use *_ASAP7_75t_SL
repair_timing -setup -repair_tns 100 -setup_margin 5
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
foreach corner {ss ff} {
    report_checks -path_delay min_max -scenes $corner -format slack_only > $out_dir/slack_$corner.rpt
}
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $out_dir/cts.odb
