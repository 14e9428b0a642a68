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

# REGISTERS ON TRUNK NETS
# The builder hangs a few registers straight on a trunk net among the inputs of the next
# buffers, where the far ones see the trunk's slow edge (132 ps at TT against 60 in one routed
# pass). Each gets a leaf buffer of its own beside it.
set trunk [trunk_registers]
foreach iterm $trunk {
    set name leaf_buffer[lsearch $trunk $iterm]
    set buffer [insert_ahead [list $iterm] $name BUFx4_ASAP7_75t_R]
    lassign [[$iterm getInst] getLocation] x y
    $buffer setLocation $x $y
    puts "leaf buffer $name for [iterm_name $iterm] on [[[$buffer findITerm A] getNet] getName]"
}
puts "registers on trunk nets: [llength $trunk]"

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
    loads $cfg_loads prefix cfg_pair]] SL

# EARLY LEAVES
# The builder balances gated and free branches coarsely, and its leaves spread from 35 ps ahead of
# the mean to 35 ps behind it at SS, and to 40 ps at FF. Every leaf net whose unscheduled sinks
# arrive on average more than 20 ps ahead of the pair's mean at SS or at FF gets SLVT delay
# buffers, which scale with the tree between corners, up to the mean at SS. Delay buffers tuned
# at SS alone (RVT, on cfg_clk) ran 34 ps early at FF in one routed pass.
set pair_pins [concat [unscheduled_sinks core_clk $scheduled_pins] [unscheduled_sinks cfg_clk $scheduled_pins]]
estimate_parasitics -placement
set pair_mean_ss [mean [lmap pin $pair_pins {clock_arrival $pin ss}]]
set pair_mean_ff [mean [lmap pin $pair_pins {clock_arrival $pin ff}]]
set leaves {}
foreach pin $pair_pins {
    lassign [split $pin /] inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    dict set leaves [[$iterm getNet] getName] $pin $iterm
}
set early_leaves {}
dict for {net_name pins} $leaves {
    set ss_mean [mean [lmap pin [dict keys $pins] {clock_arrival $pin ss}]]
    set ff_mean [mean [lmap pin [dict keys $pins] {clock_arrival $pin ff}]]
    if {$ss_mean < $pair_mean_ss - 20 || $ff_mean < $pair_mean_ff - 20} {
        lappend early_leaves [dict create pins [dict keys $pins] target $pair_mean_ss \
            loads [dict values $pins] prefix early_leaf[llength $early_leaves]]
    }
}
puts [format "pair mean %.1f ps at SS, %.1f ps at FF; early leaf nets: %d of %d" \
    $pair_mean_ss $pair_mean_ff [llength $early_leaves] [dict size $leaves]]
if {[llength $early_leaves] > 0} {
    tune_delays $early_leaves SL
}

# INPUT PORT REGISTERS
# Port budgets count from the mean clock arrival, so a register that takes an input port early
# loses its lead from the budget (57 ps on the gradient chain input in one routed pass). Early
# input-port registers get delay buffers on their leaf net up to the mean, one group for each net.
set early_ports {}
foreach inst [input_port_registers {win_data* win_valid gtot_data* gtot_valid chain_in_data* chain_in_valid}] {
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [is_clock_gate $inst]} {
        continue
    }
    set pin [iterm_name $iterm]
    if {$pin in $scheduled_pins || [clock_arrival $pin ss] >= $pair_mean_ss - 10} {
        continue
    }
    dict set early_ports [[$iterm getNet] getName] $pin $iterm
}
set port_groups {}
dict for {net_name pins} $early_ports {
    lappend port_groups [dict create pins [dict keys $pins] target $pair_mean_ss loads [dict values $pins] \
        prefix port[llength $port_groups]]
}
puts "early input-port registers: [llength [concat {*}[lmap pins [dict values $early_ports] {dict keys $pins}]]] on [llength $port_groups] nets"
if {[llength $port_groups] > 0} {
    tune_delays $port_groups SL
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

# SLVT is lifted for the repairs; the rest of the cell bar stays, so that the clock gates stay
# as instantiated and no barred register or latch comes in.
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
# Setup is repaired in the functional mode, where scan_en is 0, as sign-off times it. Left free,
# the scan enable's 3,800 SE pins took the repair's effort (2,296 false endpoints at the routing
# stage of one pass). Hold is repaired with it free, so that the shift paths are covered.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin 5
unset_case_analysis [get_ports scan_en]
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
