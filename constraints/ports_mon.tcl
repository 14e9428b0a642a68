# MONITOR STREAM
set mon_reference [at_mean_arrival mon_clk]

set monitor_ports [get_ports {mon_data* mon_valid}]
set_input_delay {*}$mon_reference -max $port_budget(monitor) $monitor_ports
set_input_delay {*}$mon_reference -min 0 $monitor_ports
