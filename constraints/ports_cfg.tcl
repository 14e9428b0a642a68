# AXI4-LITE SLAVE
set cfg_reference [at_mean_arrival cfg_clk]

set axi_inputs [get_ports -filter "direction == input" s_axi_*]
set_input_delay {*}$cfg_reference -max $port_budget(axi) $axi_inputs
set_input_delay {*}$cfg_reference -min 0 $axi_inputs

set axi_outputs [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$cfg_reference -max $port_budget(axi) $axi_outputs
set_output_delay {*}$cfg_reference -min 0 $axi_outputs
