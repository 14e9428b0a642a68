# SCAN CHAINS
# Chains 0 to 5 shift on core_clk, chain 6 on cfg_clk and chain 7 on mon_clk.
foreach {clock chains} {core_clk {0 1 2 3 4 5} cfg_clk {6} mon_clk {7}} {
    set reference [at_mean_arrival $clock]
    foreach chain $chains {
        set scan_input [get_ports "scan_in\[$chain\]"]
        set_input_delay {*}$reference -max $port_budget(scan) $scan_input
        set_input_delay {*}$reference -min 0 $scan_input
        set scan_output [get_ports "scan_out\[$chain\]"]
        set_output_delay {*}$reference -max $port_budget(scan) $scan_output
        set_output_delay {*}$reference -min 0 $scan_output
    }
}

# RESETS
# In test mode each reset port drives its domain reset directly, so it is timed like data on its own clock.
foreach {port clock} {core_rst_n core_clk cfg_rst_n cfg_clk mon_rst_n mon_clk} {
    set reference [at_mean_arrival $clock]
    set_input_delay {*}$reference -max $port_budget(reset) [get_ports $port]
    set_input_delay {*}$reference -min 0 [get_ports $port]
}
