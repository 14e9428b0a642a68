set stage_input cts/cts.odb
source flow/setup.tcl
set block [ord::get_db_block]
set out_dir $build_dir/route
file mkdir $out_dir

set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# GLOBAL ROUTE
# Signals on M2 to M7 and the clock on M4 to M7, with a quarter of every layer held back for the
# detailed router. Overflow after the congestion iterations stops the flow with the report.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
set_macro_extension 2
pin_access
if {[catch {global_route -congestion_iterations 100 -congestion_report_file $out_dir/congestion.rpt -verbose} message]} {
    write_db $out_dir/global_route_failed.odb
    error "global route did not converge: $message (see $out_dir/congestion.rpt)"
}

# REPAIR ON GLOBAL ROUTES
# at_mean_arrival picks its reference register from the clock arrivals when the SDC is read, so
# the SDC is read again after each new set of parasitics. Read before them, the reference sat
# 30 ps late and the flow's port paths read up to 30 ps apart from sign-off.
estimate_parasitics -global_routing
read_sdc constraints/func.sdc
report_worst_slack -max
report_worst_slack -min

# Repairs run on the global-route parasitics, and only the legalization that follows each is
# wrapped in an incremental route: repair inside an incremental route hit a usage underflow in the
# router (GRT-0229).
# SLVT is lifted for the repairs; the rest of the cell bar stays (the clock gates as instantiated).
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_design -slew_margin 15 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
read_sdc constraints/func.sdc

# Setup in the functional mode (scan_en 0), hold with scan_en free, as in the tree stage.
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100 -setup_margin 15
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15 -max_buffer_percent 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/congestion_repair.rpt
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ANTENNAS
# The platform LEF has no antenna rules, so this normally finds nothing.
repair_antennas
check_antennas -report_file $out_dir/antenna.rpt

# DETAILED ROUTE
detailed_route -output_drc $out_dir/drc.rpt -output_maze $out_dir/maze.log -verbose 1
if {![design_is_routed]} {
    error "detailed route left unrouted nets"
}

# FILL
# Fillers and decaps close every row for the deck. Each gap needs a filler of the same threshold
# flavour as its neighbours, so all three flavours are offered. They go in after routing, as they
# have no signal pins, and global_connect ties their supplies.
set fill_masters {}
foreach vt {R L SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_masters ${name}_ASAP7_75t_$vt
    }
}
filler_placement $fill_masters
global_connect
check_placement -verbose

write_db $out_dir/route.odb
