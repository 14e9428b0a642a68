# RESET PORTS
# The reset ports are asynchronous and reach only the first stage of their own reset synchronizer while test_mode
# is 0. Each port is referred to its own clock so that the endpoint counts as constrained in the flow, and the
# bound of one core period without clock latency keeps the port wire short. Hold has no meaning for it.
set reset_bound $clock_period(core_clk)

# The flow keeps the hold check on these ports, since in test mode they drive the domain resets directly and are
# timed in shift. Sign-off in func cuts it.
set reset_hold_checked [expr {[info exists ::flow_scan_free] && $::flow_scan_free}]

foreach {port clock} {core_rst_n core_clk cfg_rst_n cfg_clk mon_rst_n mon_clk} {
    set_input_delay {*}[at_mean_arrival $clock] 0 [get_ports $port]
}

# core_rst_n is asynchronous to core_clk, into the core reset synchronizer
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports core_rst_n] -to [get_pins u_core_reset.stage1*/D]
if {!$reset_hold_checked} {
    set_false_path -hold -from [get_ports core_rst_n] -to [get_pins u_core_reset.stage1*/D]
}

# cfg_rst_n is asynchronous to cfg_clk, into the cfg reset synchronizer
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_pins u_cfg_reset.stage1*/D]
if {!$reset_hold_checked} {
    set_false_path -hold -from [get_ports cfg_rst_n] -to [get_pins u_cfg_reset.stage1*/D]
}

# mon_rst_n is asynchronous to mon_clk, into the monitor reset synchronizer
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports mon_rst_n] -to [get_pins u_mon_reset.stage1*/D]
if {!$reset_hold_checked} {
    set_false_path -hold -from [get_ports mon_rst_n] -to [get_pins u_mon_reset.stage1*/D]
}
