set core_reference [at_mean_arrival core_clk]

# NORTH WINDOW
set window_ports [get_ports {win_data* win_valid}]
set_input_delay {*}$core_reference -max $port_budget(window) $window_ports
set_input_delay {*}$core_reference -min 0 $window_ports

# NORTH LANE TOTAL
set total_ports [get_ports {gtot_data* gtot_valid}]
set_input_delay {*}$core_reference -max $port_budget(total) $total_ports
set_input_delay {*}$core_reference -min 0 $total_ports

# SOUTH DAC SAMPLES
set dac_ports [get_ports {dac_data* dac_valid}]
set_output_delay {*}$core_reference -max $port_budget(dac) $dac_ports
set_output_delay {*}$core_reference -min 0 $dac_ports

# GRADIENT CHAIN
set chain_in_ports [get_ports {chain_in_data* chain_in_valid}]
set_input_delay {*}$core_reference -max $port_budget(chain) $chain_in_ports
set_input_delay {*}$core_reference -min 0 $chain_in_ports

set chain_out_ports [get_ports {chain_out_data* chain_out_valid}]
set_output_delay {*}$core_reference -max $port_budget(chain) $chain_out_ports
set_output_delay {*}$core_reference -min 0 $chain_out_ports
